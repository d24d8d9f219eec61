module slice_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        core_reset_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  slice_id,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        request,
  output logic        request_write,
  output logic        request_node,
  output logic [8:0]  request_word,
  output logic [63:0] request_data,
  input  logic        acknowledge,
  input  logic        acknowledge_abort,
  input  logic [63:0] acknowledge_data
);

  typedef enum logic [2:0] {
    Idle,
    Receive,
    Arm,
    Wait,
    Send
  } state_t;

  logic        core_up;
  logic        acknowledge_seen;
  logic        in_valid;
  logic [15:0] in_data;
  logic        idle_seen;
  logic        flit_valid;
  logic [2:0]  flit;
  logic        header;
  logic        mine;
  logic        take;
  state_t      state;
  logic [2:0]  send_flit;
  logic        write;
  logic [1:0]  space;
  logic [8:0]  address;
  logic [63:0] data;
  logic [3:0]  chunk_clock;
  logic        reply_local;
  logic        reply_abort;
  logic        reply_read;
  logic        reply_load;
  logic [63:0] reply_data;
  logic [15:0] response_flit;

  // the core's reset and acknowledge, on ring_clk
  // a request that arrives while the core is in reset is answered as aborted
  // here, without a handshake
  erc_reset_sync u_core_reset_sync (
    .clk         (ring_clk),
    .reset_in_n  (core_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (core_up)
  );

  erc_sync u_acknowledge_sync (
    .clk       (ring_clk),
    .reset_n   (ring_reset_n),
    .test_mode (test_mode),
    .d         (acknowledge),
    .q         (acknowledge_seen)
  );

  // input register
  always_ff @(posedge ring_clk) begin
    in_valid <= ring_in_valid;
    in_data <= ring_in_data;
  end

  // flits count only after the input register, which also samples during the reset,
  // has held an idle cycle, so a packet cut by the end of the reset is dropped whole
  // instead of its tail being taken for a header
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      idle_seen <= 1'b0;
    end else if (!in_valid) begin
      idle_seen <= 1'b1;
    end
  end

  assign flit_valid = in_valid & idle_seen;

  // flit position within a packet
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      flit <= 3'd0;
    end else if (!flit_valid || flit == 3'd4) begin
      flit <= 3'd0;
    end else begin
      flit <= flit + 3'd1;
    end
  end

  // a request that finds the node busy passes on unanswered
  assign header = flit_valid & (flit == 3'd0);
  assign mine = header & ~in_data[15] & (in_data[14:12] == {1'b0, slice_id}) & (state == Idle);
  assign take = mine | (flit_valid & (state == Receive));

  // request state
  assign reply_local = (state == Receive) & flit_valid & (flit == 3'd4) & space[1];
  assign reply_abort = ((state == Arm) & ~core_up) | ((state == Wait) & acknowledge_seen & acknowledge_abort);
  assign reply_read = (state == Wait) & acknowledge_seen & ~acknowledge_abort & ~write;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      state <= Idle;
      request <= 1'b0;
      send_flit <= 3'd0;
    end else begin
      unique case (state)
        Idle: begin
          if (mine) begin
            state <= Receive;
          end
        end
        Receive: begin
          if (flit_valid && flit == 3'd4) begin
            state <= space[1] ? Send : Arm;
          end
        end
        Arm: begin
          if (!core_up) begin
            state <= Send;
          end else if (!acknowledge_seen) begin
            state <= Wait;
            request <= 1'b1;
          end
        end
        Wait: begin
          if (acknowledge_seen) begin
            state <= Send;
            request <= 1'b0;
          end
        end
        Send: begin
          if (send_flit == 3'd4) begin
            state <= Idle;
            send_flit <= 3'd0;
          end else begin
            send_flit <= send_flit + 3'd1;
          end
        end
      endcase
    end
  end

  // header fields, with space 3 marking an aborted access
  always_ff @(posedge ring_clk) begin
    if (mine) begin
      write <= in_data[11];
      space <= in_data[10:9];
      address <= in_data[8:0];
    end else if (reply_abort) begin
      space <= 2'd3;
    end
  end

  // data register, loaded by flits and by the reply
  assign reply_load = reply_local | reply_abort | reply_read;
  assign reply_data = reply_read ? acknowledge_data : 64'd0;

  for (genvar i = 0; i < 4; i++) begin : g_chunk
    erc_clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (reply_load | ((state == Receive) & flit_valid & (flit == i + 1))),
      .test_enable (scan_en),
      .gated_clk   (chunk_clock[i])
    );

    logic [15:0] chunk;

    always_ff @(posedge chunk_clock[i]) begin
      if (reply_load) begin
        chunk <= reply_data[16*i +: 16];
      end else begin
        chunk <= in_data;
      end
    end

    assign data[16*i +: 16] = chunk;
  end

  assign request_write = write;
  assign request_node = space[0];
  assign request_word = address;
  assign request_data = data;

  // output register, forwarding what is not ours or sending the response
  always_comb begin
    case (send_flit)
      3'd0: response_flit = {1'b1, 1'b0, slice_id, write, space, address};
      3'd1: response_flit = data[15:0];
      3'd2: response_flit = data[31:16];
      3'd3: response_flit = data[47:32];
      default: response_flit = data[63:48];
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= (state == Send) | (flit_valid & ~take);
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= (state == Send) ? response_flit : in_data;
  end

endmodule
