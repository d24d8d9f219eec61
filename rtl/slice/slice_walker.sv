module slice_walker (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,

  input  logic        head_valid,
  input  logic        head_marker,
  input  logic        head_unicast,
  input  logic [4:0]  head_count,
  input  logic [9:0]  head_first,
  input  logic [13:0] head_handle,
  input  logic [13:0] head_length,
  input  logic [2:0]  head_class,
  input  logic [9:0]  head_group,
  output logic        pop,
  output logic        pop_walk,

  input  logic        credit_ok,
  output logic        issue,
  output logic        copy_load,
  output logic [61:0] copy_word,

  input  logic        access_write,
  input  logic [8:0]  access_word,
  input  logic [63:0] access_data,
  output logic        ring_write,
  output logic        ring_read,
  output logic [63:0] ring_word,

  output logic        ram0_enable,
  output logic        ram1_enable,
  output logic        ram_write,
  output logic [7:0]  ram_address,
  output logic [63:0] ram_write_data,
  input  logic [63:0] ram0_read_data,
  input  logic [63:0] ram1_read_data
);

  logic        idle;
  logic        start;
  logic        marker_access;
  logic        unicast;
  logic        node_read;
  logic [9:0]  base;
  logic [9:0]  node_index;
  logic [4:0]  remaining_next;
  logic [63:0] word;
  logic [31:0] node;

  logic [4:0]  remaining;
  logic        follow;
  logic [9:0]  pointer;
  logic        issued;
  logic        issued_last;

  logic        walk_clock;
  logic        walk_unicast;
  logic [3:0]  walk_port;
  logic [13:0] walk_handle;
  logic [13:0] walk_length;
  logic [2:0]  walk_class;
  logic [9:0]  walk_group;

  // next walk or marker from the queue
  assign idle = remaining == 5'd0;
  assign pop = idle & head_valid;
  assign start = pop & ~head_marker;
  assign marker_access = pop & head_marker;
  assign pop_walk = start;

  // one copy a cycle while a credit is free
  assign issue = credit_ok & (~idle | start);
  assign unicast = idle ? head_unicast : walk_unicast;
  assign node_read = issue & ~unicast;
  assign remaining_next = (idle ? (start ? head_count : 5'd0) : remaining) - {4'd0, issue};

  // node pointer loop, from the word read last cycle to the next address
  assign word = pointer[9] ? ram1_read_data : ram0_read_data;
  assign node = pointer[0] ? word[63:32] : word[31:0];
  assign base = idle ? (head_marker ? {access_word, 1'b0} : head_first) : pointer;
  assign node_index = follow ? node[29:20] : base;

  assign ram0_enable = (node_read | marker_access) & ~node_index[9];
  assign ram1_enable = (node_read | marker_access) & node_index[9];
  assign ram_write = marker_access & access_write & core_reset_n;
  assign ram_address = node_index[8:1];
  assign ram_write_data = access_data;

  // walk state
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      remaining <= 5'd0;
      follow <= 1'b0;
      issued <= 1'b0;
      issued_last <= 1'b0;
      ring_read <= 1'b0;
    end else begin
      remaining <= remaining_next;
      follow <= node_read & (remaining_next != 5'd0);
      issued <= issue;
      issued_last <= issue & (remaining_next == 5'd0);
      ring_read <= marker_access & ~access_write;
    end
  end

  // the last index read, held while the walk waits for a credit
  always_ff @(posedge clk) begin
    pointer <= node_index;
  end

  // descriptor fields of the walk
  erc_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (walk_clock)
  );

  always_ff @(posedge walk_clock) begin
    walk_unicast <= head_unicast;
    walk_port <= head_first[3:0];
    walk_handle <= head_handle;
    walk_length <= head_length;
    walk_class <= head_class;
    walk_group <= head_group;
  end

  // copy of the node read last cycle
  assign copy_load = issued;
  assign copy_word[3:0] = walk_unicast ? walk_port : node[3:0];
  assign copy_word[17:4] = walk_handle;
  assign copy_word[31:18] = walk_length;
  assign copy_word[34:32] = walk_class;
  assign copy_word[50:35] = walk_unicast ? 16'd0 : node[19:4];
  assign copy_word[60:51] = walk_group;
  assign copy_word[61] = issued_last;

  // ring access at a marker
  assign ring_write = marker_access & access_write;
  assign ring_word = word;

`ifndef SYNTHESIS
  // read timing checks
  logic        reset_seen;
  logic        node_taken;
  logic [63:0] memory_word;
  logic [31:0] memory_node;

  // The checks start at the first edge with the reset asserted. Before it,
  // a run from a random start holds values that no reset has cleared.
  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign node_taken = follow | (copy_load & ~walk_unicast) | ring_read;
  assign memory_word = pointer[9] ? ram1_read_data : ram0_read_data;
  assign memory_node = pointer[0] ? memory_word[63:32] : memory_word[31:0];

  assert property (@(posedge clk) disable iff (!core_reset_n || !reset_seen)
    node_taken |-> (pointer[9] ? $past(ram1_enable) : $past(ram0_enable)) && !$past(ram_write)
      && $past(ram_address) == pointer[8:1])
    else $error("node %0d taken without its read at the last edge", pointer);

  assert property (@(posedge clk) disable iff (!core_reset_n || !reset_seen)
    follow |=> pointer === $past(memory_node[29:20]))
    else $error("next node index is not the SRAM's output of the cycle after its read");

  assert property (@(posedge clk) disable iff (!core_reset_n || !reset_seen)
    copy_load && !walk_unicast
      |-> {copy_word[50:35], copy_word[3:0]} === {memory_node[19:4], memory_node[3:0]})
    else $error("copy of node %0d is not the SRAM's output of the cycle after its read", pointer);

  assert property (@(posedge clk) disable iff (!core_reset_n || !reset_seen)
    ring_read |-> ring_word === memory_word)
    else $error("ring word is not the node SRAM's output of the cycle after its read");
`endif

endmodule
