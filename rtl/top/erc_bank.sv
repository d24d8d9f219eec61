module erc_bank #(
  parameter int CACHE_DEPTH = 27
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             inc_valid,
  input  logic [13:0]      inc_handle,
  input  logic [6:0]       inc_count,
  output logic             inc_credit,
  input  logic [2:0]       stage_valid,
  input  logic [2:0][11:0] stage_key,

  input  logic [3:0]       dec_valid,
  input  logic [3:0][13:0] dec_handle,
  output logic [2:0]       dec_credit,

  output logic             free_valid,
  output logic [13:0]      free_handle,

  output logic             sweep_done,
  output logic [7:0]       underflow_add,
  output logic [7:0]       overflow_add,
  output logic [5:0]       occupancy
);

  localparam int QUEUE_DEPTH = 8;

  if (CACHE_DEPTH < 8 || CACHE_DEPTH > 32) begin : g_depth_check
    $error("erc_bank: CACHE_DEPTH %0d is outside 8 to 32", CACHE_DEPTH);
  end

  logic                   sweep_active;
  logic [6:0]             sweep_address;
  logic [1:0]             bank_number;

  logic [3:0]             read_request;
  logic [3:0][6:0]        read_word;
  logic [3:0]             issue;
  logic [3:0][9:0]        issue_key;
  logic [3:0][9:0]        issue_delta;
  logic [3:0]             issue_has_inc;
  logic [CACHE_DEPTH-1:0] entry_valid;
  logic [2:0]             allocations;
  logic [3:0]             lane_leader;
  logic [4:0]             match_leader;
  logic [3:0]             lane_valid;
  logic [3:0][13:0]       lane_handle;
  logic [3:0][11:0]       lane_key;
  logic                   match_inc_valid;
  logic [11:0]            match_inc_key;
  logic [4:0]             coming_valid;
  logic [4:0][11:0]       coming_key;

  logic [3:0]             in_flight;
  logic [2:0]             flight_count;
  logic [3:0]             queue_count;
  logic [3:0]             queue_room;
  logic [3:0]             free_push;
  logic [3:0]             free_live;
  logic [3:0][11:0]       free_key;
  logic [11:0]            queue_key;

  logic [3:0]              result_valid;
  logic [3:0][10:0]        result_sum;
  logic [3:0][7:0]         underflow;
  logic [3:0][7:0]         overflow;
  logic [9:0]              underflow_total;
  logic [9:0]              overflow_total;

  // counter sweep after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
      sweep_done <= 1'b0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 7'd1;
      if (sweep_address == 7'd127) begin
        sweep_active <= 1'b0;
        sweep_done <= 1'b1;
      end
    end
  end

  // lane registers beside the bank, one per transmit-done link
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_handle <= dec_handle;
  end

  for (genvar i = 0; i < 4; i++) begin : g_lane_key
    assign lane_key[i] = lane_handle[i][13:2];
  end

  // every update carries the bank's own number in handle[1:0], so the freed
  // handles take it from there
  always_ff @(posedge clk) begin
    if (inc_valid) begin
      bank_number <= inc_handle[1:0];
    end else if (lane_valid[0]) begin
      bank_number <= lane_handle[0][1:0];
    end else if (lane_valid[1]) begin
      bank_number <= lane_handle[1][1:0];
    end else if (lane_valid[2]) begin
      bank_number <= lane_handle[2][1:0];
    end else if (lane_valid[3]) begin
      bank_number <= lane_handle[3][1:0];
    end
  end

  erc_bank_cache #(
    .CACHE_DEPTH (CACHE_DEPTH)
  ) u_cache (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .inc_valid         (inc_valid),
    .inc_key           (inc_handle[13:2]),
    .inc_count         (inc_count),
    .lane_valid        (lane_valid),
    .lane_key          (lane_key),
    .queue_room        (queue_room),
    .read_request      (read_request),
    .read_word         (read_word),
    .issue             (issue),
    .issue_key         (issue_key),
    .issue_delta       (issue_delta),
    .issue_has_inc     (issue_has_inc),
    .entry_valid       (entry_valid),
    .allocations       (allocations),
    .lane_leader       (lane_leader),
    .match_leader      (match_leader),
    .match_inc_valid   (match_inc_valid),
    .match_inc_key     (match_inc_key)
  );

  erc_bank_flow #(
    .CACHE_DEPTH (CACHE_DEPTH)
  ) u_flow (
    .clk               (clk),
    .reset_n           (reset_n),
    .entry_valid       (entry_valid),
    .allocations       (allocations),
    .issue             (issue),
    .lane_leader       (lane_leader),
    .match_leader      (match_leader),
    .inc_valid         (inc_valid),
    .sweep_done        (sweep_done),
    .inc_credit        (inc_credit),
    .dec_credit        (dec_credit),
    .occupancy         (occupancy)
  );

  // Increments still on their way to the cache: stages 3 to 5 of the count
  // merge's handle line, the increment register and the match register. With
  // the bank idle, in an RMW's pending cycle they hold the descriptors
  // accepted at the transfer edge of its last transmit-done or up to four
  // edges before.
  assign coming_valid = {match_inc_valid, inc_valid, stage_valid};
  assign coming_key = {match_inc_key, inc_handle[13:2], stage_key};

  for (genvar s = 0; s < 4; s++) begin : g_sram
    erc_bank_rmw #(
      .FILE (s)
    ) u_rmw (
      .clk           (clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .read_request  (read_request[s]),
      .read_word     (read_word[s]),
      .issue         (issue[s]),
      .issue_key     (issue_key[s]),
      .issue_delta   (issue_delta[s]),
      .issue_has_inc (issue_has_inc[s]),
      .coming_valid  (coming_valid),
      .coming_key    (coming_key),
      .sweep_active  (sweep_active),
      .sweep_address (sweep_address),
      .in_flight     (in_flight[s]),
      .free_push     (free_push[s]),
      .free_live     (free_live[s]),
      .free_key      (free_key[s]),
      .result_valid  (result_valid[s]),
      .result_sum    (result_sum[s])
    );
  end

  // places left for RMWs issued now, after the queued handles and every RMW
  // in flight. An empty queue keeps one place back, so that the next cycle
  // has a place too and the cache drains in every cycle.
  always_comb begin
    flight_count = '0;
    for (int s = 0; s < 4; s++) begin
      flight_count = flight_count + 3'(in_flight[s]);
    end
  end

  assign queue_room = 4'(QUEUE_DEPTH) - queue_count - 4'(flight_count) - 4'(queue_count == '0);

  erc_bank_free_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_free_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .push       (free_push),
    .push_live  (free_live),
    .push_key   (free_key),
    .count      (queue_count),
    .free_valid (free_valid),
    .free_key   (queue_key)
  );

  assign free_handle = {queue_key, bank_number};

  // error amounts, each saturated at 255
  for (genvar s = 0; s < 4; s++) begin : g_excess
    logic signed [11:0] below;
    logic signed [11:0] beyond;

    assign below = -12'($signed(result_sum[s]));
    assign beyond = 12'($signed(result_sum[s])) - 12'sd255;
    assign underflow[s] = !result_valid[s] || below <= 12'sd0 ? 8'd0 : below > 12'sd255 ? 8'hff : below[7:0];
    assign overflow[s] = !result_valid[s] || beyond <= 12'sd0 ? 8'd0 : beyond > 12'sd255 ? 8'hff : beyond[7:0];
  end

  always_comb begin
    underflow_total = '0;
    overflow_total = '0;
    for (int s = 0; s < 4; s++) begin
      underflow_total = underflow_total + 10'(underflow[s]);
      overflow_total = overflow_total + 10'(overflow[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      underflow_add <= '0;
      overflow_add <= '0;
    end else begin
      underflow_add <= underflow_total > 10'd255 ? 8'hff : underflow_total[7:0];
      overflow_add <= overflow_total > 10'd255 ? 8'hff : overflow_total[7:0];
    end
  end

endmodule
