module erc_ring_top (
  input  logic            ring_clk,
  input  logic            ring_reset_n,
  input  logic            clk,
  input  logic            core_reset_n,
  input  logic            scan_en,
  input  logic            test_mode,

  input  logic            ring_in_valid,
  input  logic [15:0]     ring_in_data,
  output logic            ring_out_valid,
  output logic [15:0]     ring_out_data,

  input  logic [3:0][7:0] underflow_add,
  input  logic [3:0][7:0] overflow_add,
  input  logic [3:0]      stall,
  input  logic [3:0][5:0] occupancy
);

  localparam logic [2:0] NODE = 3'd4;
  localparam logic [1:0] SPACE_REGISTERS = 2'd2;
  localparam logic [1:0] SPACE_ABORTED = 2'd3;

  typedef enum logic [1:0] {
    RING_PASS,
    RING_TAKE,
    RING_REQUEST,
    RING_ANSWER
  } ring_state_t;

  ring_state_t state;

  logic        idle_seen;
  logic        flit_valid;
  logic [2:0]  flit_index;
  logic [2:0]  answer_index;
  logic        request_here;
  logic        header_here;
  logic        in_request;
  logic        last_flit;

  logic        head_write;
  logic [1:0]  head_space;
  logic [8:0]  head_address;
  logic [15:0] answer_header;

  logic [63:0] answer_data;
  logic [63:0] answer_data_next;
  logic        answer_data_load;
  logic        data_clk;

  logic        request;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic [15:0] read_data;
  logic        core_running;
  logic        core_running_late;
  logic        abort;

  // flits count only after an idle cycle at the last reset edge or later, so a packet
  // cut by the end of the reset is dropped whole
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      idle_seen <= ~ring_in_valid;
    end else if (!ring_in_valid) begin
      idle_seen <= 1'b1;
    end
  end

  assign flit_valid = ring_in_valid & idle_seen;

  // position of the incoming flit in its packet
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      flit_index <= '0;
    end else if (!flit_valid || flit_index == 3'd4) begin
      flit_index <= '0;
    end else begin
      flit_index <= flit_index + 1'b1;
    end
  end

  assign request_here = flit_valid & (flit_index == 3'd0) & ~ring_in_data[15];
  assign header_here = request_here & (ring_in_data[14:12] == NODE);
  assign last_flit = flit_valid & (flit_index == 3'd4);

  // this is the last node, so a request that it does not serve leaves the ring here
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      in_request <= 1'b0;
    end else if (request_here) begin
      in_request <= 1'b1;
    end else if (!flit_valid || last_flit) begin
      in_request <= 1'b0;
    end
  end

  // core reset and acknowledge, synchronized
  erc_reset_sync u_core_reset_sync (
    .clk         (ring_clk),
    .reset_in_n  (core_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (core_running)
  );

  erc_sync u_acknowledge_sync (
    .clk       (ring_clk),
    .reset_n   (ring_reset_n),
    .test_mode (test_mode),
    .d         (acknowledge),
    .q         (acknowledge_seen)
  );

  // an acknowledge set just before the core reset can reach this side one cycle after the reset does,
  // so the reset is looked at one cycle late and an acknowledged access still completes.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      core_running_late <= 1'b0;
    end else begin
      core_running_late <= core_running;
    end
  end

  assign abort = ~core_running_late & ~acknowledge_seen;

  // request state
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      state <= RING_PASS;
      request <= 1'b0;
      answer_index <= '0;
    end else begin
      case (state)
        RING_PASS: begin
          if (header_here) begin
            state <= RING_TAKE;
          end
        end
        RING_TAKE: begin
          if (!flit_valid) begin
            state <= RING_PASS;
          end else if (last_flit) begin
            state <= (head_space == SPACE_REGISTERS) ? RING_REQUEST : RING_ANSWER;
          end
        end
        RING_REQUEST: begin
          if (request) begin
            if (acknowledge_seen || abort) begin
              request <= 1'b0;
              state <= RING_ANSWER;
            end
          end else if (abort) begin
            state <= RING_ANSWER;
          end else if (!acknowledge_seen) begin
            request <= 1'b1;
          end
        end
        default: begin
          answer_index <= (answer_index == 3'd4) ? '0 : answer_index + 1'b1;
          if (answer_index == 3'd4) begin
            state <= RING_PASS;
          end
        end
      endcase
    end
  end

  // header of the request, turned into the answer's
  always_ff @(posedge ring_clk) begin
    if (state == RING_PASS && header_here) begin
      head_write <= ring_in_data[11];
      head_space <= ring_in_data[10:9];
      head_address <= ring_in_data[8:0];
    end else if (state == RING_REQUEST && abort) begin
      head_space <= SPACE_ABORTED;
    end
  end

  assign answer_header = {1'b1, NODE, head_write, head_space, head_address};

  // data flits in and out of one shift register
  always_comb begin
    answer_data_load = 1'b0;
    answer_data_next = {16'b0, answer_data[63:16]};
    case (state)
      RING_TAKE: begin
        answer_data_load = flit_valid;
        if (last_flit && head_space != SPACE_REGISTERS) begin
          answer_data_next = '0;
        end else begin
          answer_data_next = {ring_in_data, answer_data[63:16]};
        end
      end
      RING_REQUEST: begin
        answer_data_load = abort | (request & acknowledge_seen & ~head_write);
        answer_data_next = abort ? '0 : {48'b0, read_data};
      end
      RING_ANSWER: begin
        answer_data_load = answer_index != 3'd0;
      end
      default: begin
        answer_data_load = 1'b0;
      end
    endcase
  end

  erc_clock_gate u_data_gate (
    .clk         (ring_clk),
    .enable      (answer_data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    answer_data <= answer_data_next;
  end

  // ring output register
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
    end else if (state == RING_ANSWER) begin
      ring_out_valid <= 1'b1;
    end else begin
      ring_out_valid <= flit_valid & ~request_here & ~in_request;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (state == RING_ANSWER) begin
      ring_out_data <= (answer_index == 3'd0) ? answer_header : answer_data[15:0];
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // register side on clk
  erc_ring_top_core u_core (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .ring_reset_n    (ring_reset_n),
    .test_mode       (test_mode),
    .request         (request),
    .request_address (head_address),
    .request_write   (head_write),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .underflow_add   (underflow_add),
    .overflow_add    (overflow_add),
    .stall           (stall),
    .occupancy       (occupancy)
  );

endmodule
