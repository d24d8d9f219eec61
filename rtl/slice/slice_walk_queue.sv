module slice_walk_queue (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,

  input  logic        write,
  input  logic        write_marker,
  input  logic        write_unicast,
  input  logic [4:0]  write_count,
  input  logic [9:0]  write_first,
  input  logic [13:0] write_handle,
  input  logic [13:0] write_length,
  input  logic [2:0]  write_class,
  input  logic [9:0]  write_group,

  output logic        head_valid,
  output logic        head_marker,
  output logic        head_unicast,
  output logic [4:0]  head_count,
  output logic [9:0]  head_first,
  output logic [13:0] head_handle,
  output logic [13:0] head_length,
  output logic [2:0]  head_class,
  output logic [9:0]  head_group,

  input  logic        pop,
  input  logic        pop_walk,
  input  logic        no_copy,
  output logic        walk_credit
);

  localparam int Width = 58;

  logic [Width-1:0] write_word;
  logic [Width-1:0] head_word;
  logic [Width-1:0] entries [16];
  logic [15:0]      entry_clock;
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [4:0]       used;
  logic [3:0]       pending_credits;
  logic             credit_out;

  assign write_word = {write_marker, write_unicast, write_count, write_first, write_handle, write_length, write_class, write_group};

  // entries, each behind its own clock gate
  for (genvar i = 0; i < 16; i++) begin : g_entry
    erc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write & (write_pointer == i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    logic [Width-1:0] entry;

    always_ff @(posedge entry_clock[i]) begin
      entry <= write_word;
    end

    assign entries[i] = entry;
  end

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      used <= 5'd0;
    end else begin
      write_pointer <= write_pointer + {3'd0, write};
      read_pointer <= read_pointer + {3'd0, pop};
      used <= used + {4'd0, write} - {4'd0, pop};
    end
  end

  assign head_valid = used != 5'd0;
  assign head_word = entries[read_pointer];
  assign {head_marker, head_unicast, head_count, head_first, head_handle, head_length, head_class, head_group} = head_word;

  // credit return, one a cycle
  // a popped walk and a descriptor without copies can free a credit in the
  // same cycle, so returns that wait are counted
  assign credit_out = (pending_credits != 4'd0) | pop_walk | no_copy;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      pending_credits <= 4'd0;
      walk_credit <= 1'b0;
    end else begin
      pending_credits <= pending_credits + {3'd0, pop_walk} + {3'd0, no_copy} - {3'd0, credit_out};
      walk_credit <= credit_out;
    end
  end

endmodule
