module slice_head_lookup (
  input  logic        clk,
  input  logic        core_reset_n,

  input  logic        desc_valid,
  input  logic        desc_multicast,
  input  logic        desc_unicast_here,
  input  logic [13:0] desc_handle,
  input  logic [9:0]  desc_group,
  input  logic [3:0]  desc_port,
  input  logic [13:0] desc_length,
  input  logic [2:0]  desc_class,

  input  logic        head_access,
  input  logic        node_marker,
  input  logic        access_write,
  input  logic [8:0]  access_word,
  input  logic [63:0] access_data,

  output logic        ram0_enable,
  output logic        ram1_enable,
  output logic        ram_write,
  output logic [7:0]  ram_address,
  output logic [63:0] ram_write_data,
  input  logic [63:0] ram0_read_data,
  input  logic [63:0] ram1_read_data,

  output logic        ring_read,
  output logic [63:0] ring_word,

  output logic        count_valid,
  output logic [4:0]  count,

  output logic        queue_write,
  output logic        queue_marker,
  output logic        queue_unicast,
  output logic [4:0]  queue_count,
  output logic [9:0]  queue_first,
  output logic [13:0] queue_handle,
  output logic [13:0] queue_length,
  output logic [2:0]  queue_class,
  output logic [9:0]  queue_group,
  output logic        no_copy
);

  logic        ram_select;
  logic        head_read;

  logic        stage1_valid;
  logic        stage1_multicast;
  logic        stage1_unicast;
  logic        stage1_marker;
  logic        stage1_select;
  logic [13:0] stage1_handle;
  logic [9:0]  stage1_group;
  logic [3:0]  stage1_port;
  logic [13:0] stage1_length;
  logic [2:0]  stage1_class;

  logic [63:0] word;
  logic [31:0] entry;

  logic        stage2_valid;
  logic        stage2_multicast;
  logic        stage2_unicast;
  logic        stage2_marker;
  logic [4:0]  stage2_count;
  logic [9:0]  stage2_first;
  logic [13:0] stage2_handle;
  logic [9:0]  stage2_group;
  logic [3:0]  stage2_port;
  logic [13:0] stage2_length;
  logic [2:0]  stage2_class;

  logic        has_copy;

  // head table access, a descriptor or a ring slot
  assign head_read = desc_multicast;
  assign ram_select = head_access ? access_word[8] : desc_group[9];
  assign ram0_enable = (head_read | head_access) & ~ram_select;
  assign ram1_enable = (head_read | head_access) & ram_select;
  assign ram_write = head_access & access_write & core_reset_n;
  assign ram_address = head_access ? access_word[7:0] : desc_group[8:1];
  assign ram_write_data = access_data;

  // stage 1, table read
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      stage1_valid <= 1'b0;
      stage1_multicast <= 1'b0;
      stage1_unicast <= 1'b0;
      stage1_marker <= 1'b0;
      ring_read <= 1'b0;
    end else begin
      stage1_valid <= desc_valid;
      stage1_multicast <= head_read;
      stage1_unicast <= desc_unicast_here;
      stage1_marker <= node_marker;
      ring_read <= head_access & ~access_write;
    end
  end

  always_ff @(posedge clk) begin
    stage1_select <= ram_select;
    stage1_handle <= desc_handle;
    stage1_group <= desc_group;
    stage1_port <= desc_port;
    stage1_length <= desc_length;
    stage1_class <= desc_class;
  end

  assign word = stage1_select ? ram1_read_data : ram0_read_data;
  assign entry = stage1_group[0] ? word[63:32] : word[31:0];
  assign ring_word = word;

  // stage 2, head entry
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      stage2_valid <= 1'b0;
      stage2_multicast <= 1'b0;
      stage2_unicast <= 1'b0;
      stage2_marker <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_multicast <= stage1_multicast;
      stage2_unicast <= stage1_unicast;
      stage2_marker <= stage1_marker;
    end
  end

  // the memory output is taken only after a read of this descriptor
  always_ff @(posedge clk) begin
    if (stage1_multicast) begin
      stage2_count <= entry[4:0];
      stage2_first <= entry[14:5];
    end
  end

  always_ff @(posedge clk) begin
    stage2_handle <= stage1_handle;
    stage2_group <= stage1_group;
    stage2_port <= stage1_port;
    stage2_length <= stage1_length;
    stage2_class <= stage1_class;
  end

  // count report, third edge after the ingress register
  assign has_copy = stage2_multicast ? (stage2_count != 5'd0) : stage2_unicast;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      count_valid <= 1'b0;
      count <= 5'd0;
    end else begin
      count_valid <= stage2_valid;
      count <= stage2_multicast ? stage2_count : {4'd0, stage2_unicast};
    end
  end

  // walk queue entry
  assign queue_write = has_copy | stage2_marker;
  assign queue_marker = stage2_marker;
  assign queue_unicast = ~stage2_multicast;
  assign queue_count = stage2_multicast ? stage2_count : 5'd1;
  assign queue_first = stage2_multicast ? stage2_first : {6'd0, stage2_port};
  assign queue_handle = stage2_handle;
  assign queue_length = stage2_length;
  assign queue_class = stage2_class;
  assign queue_group = stage2_group;

  assign no_copy = stage2_valid & ~has_copy;

`ifndef SYNTHESIS
  // read timing checks
  logic        reset_seen;
  logic [63:0] memory_word;

  // The checks start at the first edge with the reset asserted. Before it,
  // a run from a random start holds values that no reset has cleared.
  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  assign memory_word = stage1_select ? ram1_read_data : ram0_read_data;

  assert property (@(posedge clk) disable iff (!core_reset_n || !reset_seen)
    stage1_multicast || ring_read
      |-> (stage1_select ? $past(ram1_enable) : $past(ram0_enable)) && !$past(ram_write))
    else $error("head word taken without a read of its SRAM at the last edge");

  assert property (@(posedge clk) disable iff (!core_reset_n || !reset_seen)
    stage1_multicast |-> $past(ram_address) == stage1_group[8:1])
    else $error("head entry of group %0d taken after a read of another word", stage1_group);

  assert property (@(posedge clk) disable iff (!core_reset_n || !reset_seen)
    stage1_multicast
      |=> {stage2_first, stage2_count} === $past(stage1_group[0] ? memory_word[46:32] : memory_word[14:0]))
    else $error("head entry loaded is not the SRAM's output of the cycle after its read");

  assert property (@(posedge clk) disable iff (!core_reset_n || !reset_seen)
    ring_read |-> ring_word === memory_word)
    else $error("ring word is not the head SRAM's output of the cycle after its read");
`endif

endmodule
