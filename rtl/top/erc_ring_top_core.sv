module erc_ring_top_core (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            ring_reset_n,
  input  logic            test_mode,

  input  logic            request,
  input  logic [8:0]      request_address,
  input  logic            request_write,
  output logic            acknowledge,
  output logic [15:0]     read_data,

  input  logic [3:0][7:0] underflow_add,
  input  logic [3:0][7:0] overflow_add,
  input  logic [3:0]      stall,
  input  logic [3:0][5:0] occupancy
);

  logic ring_running;
  logic request_sync;
  logic request_seen;
  logic request_rise;
  logic performing;

  logic [8:0] address;
  logic       write;
  logic       register_hit;
  logic [3:0] register_index;
  logic [15:0] register_value;

  logic [3:0][7:0] underflow_step;
  logic [3:0][7:0] overflow_step;
  logic [3:0]      stall_step;
  logic [3:0][5:0] occupancy_seen;

  logic [15:0] underflow_count [4];
  logic [15:0] overflow_count [4];
  logic [15:0] stall_count [4];
  logic [11:0] clear;

  // ring reset and request, synchronized
  erc_reset_sync u_ring_reset_sync (
    .clk         (clk),
    .reset_in_n  (ring_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (ring_running)
  );

  erc_sync u_request_sync (
    .clk       (clk),
    .reset_n   (ring_running),
    .test_mode (test_mode),
    .d         (request),
    .q         (request_sync)
  );

  // this side runs on the ring's reset, because a core reset must not clear the acknowledge
  always_ff @(posedge clk) begin
    if (!ring_running) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  assign request_rise = request_sync & ~request_seen;

  // operand copy
  always_ff @(posedge clk) begin
    if (request_rise) begin
      address <= request_address;
      write <= request_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      performing <= 1'b0;
    end else begin
      performing <= request_rise;
    end
  end

  // register select
  assign register_hit = address[8:4] == '0;
  assign register_index = address[3:0];

  always_comb begin
    register_value = '0;
    if (register_hit) begin
      case (register_index[3:2])
        2'd0: register_value = underflow_count[register_index[1:0]];
        2'd1: register_value = overflow_count[register_index[1:0]];
        2'd2: register_value = stall_count[register_index[1:0]];
        default: register_value = 16'(occupancy_seen[register_index[1:0]]);
      endcase
    end
  end

  // a write clears its counter one cycle after the acknowledge, from a registered decode
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear <= '0;
    end else begin
      for (int r = 0; r < 12; r++) begin
        clear[r] <= performing & write & register_hit & (register_index == 4'(r));
      end
    end
  end

  // acknowledge and read data, cleared by the falling request
  always_ff @(posedge clk) begin
    if (!ring_running) begin
      acknowledge <= 1'b0;
      read_data <= '0;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
      read_data <= '0;
    end else if (performing) begin
      acknowledge <= 1'b1;
      read_data <= register_value;
    end
  end

  // bank status
  // The step registers carry no reset, so the wires from the banks end at a bare
  // flop. Their sources are registers that the core reset clears at the same edge
  // as this side, and the counters stay cleared until the zeros have arrived.
  always_ff @(posedge clk) begin
    underflow_step <= underflow_add;
    overflow_step <= overflow_add;
    stall_step <= stall;
  end

  always_ff @(posedge clk) begin
    occupancy_seen <= occupancy;
  end

  // saturating counters, the high byte chosen by the carry of the low one
  function automatic logic [15:0] count_up(input logic [15:0] count, input logic [7:0] step);
    logic [8:0] low;
    logic [7:0] high;
    low = {1'b0, count[7:0]} + {1'b0, step};
    high = count[15:8] + 8'd1;
    if (!low[8]) begin
      return {count[15:8], low[7:0]};
    end else if (&count[15:8]) begin
      return 16'hffff;
    end else begin
      return {high, low[7:0]};
    end
  endfunction

  // a clear restarts the count from the events of its own cycle, so none is lost.
  for (genvar b = 0; b < 4; b++) begin : g_count
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        underflow_count[b] <= '0;
        overflow_count[b] <= '0;
        stall_count[b] <= '0;
      end else begin
        underflow_count[b] <= clear[b] ? 16'(underflow_step[b]) : count_up(underflow_count[b], underflow_step[b]);
        overflow_count[b] <= clear[4 + b] ? 16'(overflow_step[b]) : count_up(overflow_count[b], overflow_step[b]);
        stall_count[b] <= clear[8 + b] ? 16'(stall_step[b]) : count_up(stall_count[b], 8'(stall_step[b]));
      end
    end
  end

endmodule
