module erc_top #(
  parameter int CACHE_DEPTH = 19
) (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,

  input  logic        desc_valid,
  input  logic [47:0] desc_data,
  output logic        desc_ready,

  output logic        free0_valid,
  output logic [13:0] free0_handle,
  output logic        free1_valid,
  output logic [13:0] free1_handle,
  output logic        free2_valid,
  output logic [13:0] free2_handle,
  output logic        free3_valid,
  output logic [13:0] free3_handle,

  output logic        copy0_valid,
  output logic [61:0] copy0_data,
  input  logic        copy0_credit,
  output logic        copy1_valid,
  output logic [61:0] copy1_data,
  input  logic        copy1_credit,
  output logic        copy2_valid,
  output logic [61:0] copy2_data,
  input  logic        copy2_credit,
  output logic        copy3_valid,
  output logic [61:0] copy3_data,
  input  logic        copy3_credit,

  input  logic        txd0_valid,
  input  logic [13:0] txd0_handle,
  output logic        txd0_ready,
  input  logic        txd1_valid,
  input  logic [13:0] txd1_handle,
  output logic        txd1_ready,
  input  logic        txd2_valid,
  input  logic [13:0] txd2_handle,
  output logic        txd2_ready,
  input  logic        txd3_valid,
  input  logic [13:0] txd3_handle,
  output logic        txd3_ready,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  localparam int SKID_DEPTH = 2;

  logic core_reset_sync_n;
  logic ring_reset_sync_n;

  logic [3:0] slice_core_reset_n;
  logic [3:0] slice_ring_reset_n;
  logic [3:0] bank_reset_n;
  logic       ingress_reset_n;
  logic       merge_reset_n;
  logic       txd_reset_n;
  logic       free_reset_n;
  logic       copy_reset_n;
  logic       station_reset_n;
  logic       status_reset_n;
  logic       status_ring_reset_n;

  logic        in_desc_valid;
  logic [47:0] in_desc_data;
  logic        in_slot;
  logic [1:0]  in_slot_slice;
  logic [51:0] broadcast;
  logic [51:0] broadcast_far;

  logic [3:0]        slice_desc_valid;
  logic [3:0][47:0]  slice_desc_data;
  logic [3:0]        slice_slot;
  logic [3:0][1:0]   slice_slot_slice;
  logic [3:0]        slice_copy_valid;
  logic [3:0][61:0]  slice_copy_data;
  logic [3:0]        slice_copy_credit;
  logic [3:0]        slice_count_valid;
  logic [3:0][4:0]   slice_count;
  logic [3:0]        slice_slot_req;
  logic [3:0]        slice_walk_credit;
  logic [4:0]        ring_valid;
  logic [4:0][15:0]  ring_data;

  logic [3:0] walk_credit;
  logic [3:0] slot_req;
  logic [3:0] far_credit;

  logic [3:0]        copy_in_valid;
  logic [3:0][61:0]  copy_in_data;
  logic [3:0]        copy_port_valid;
  logic [3:0][61:0]  copy_port_data;
  logic [3:0]        copy_port_credit;
  logic [3:0]        copy_credit;
  logic              credits_open;

  logic [3:0]        inc_valid;
  logic [3:0][13:0]  inc_handle;
  logic [3:0][6:0]   inc_count;
  logic [3:0]        inc_credit;
  logic [3:0][2:0]   stage_valid;
  logic [2:0][11:0]  stage_key;

  logic [3:0]        txd_valid;
  logic [3:0][13:0]  txd_handle;
  logic [3:0]        txd_ready;
  logic [3:0][3:0]   dec_valid;
  logic [3:0][13:0]  dec_handle;

  logic [3:0][2:0]   dec_credit;
  logic [3:0]        dec_stall;
  logic [3:0]        sweep_done;
  logic [3:0]        bank_free_valid;
  logic [3:0][13:0]  bank_free_handle;
  logic [59:0]       free_station_out;
  logic [3:0]        free_valid;
  logic [3:0][13:0]  free_handle;
  logic [3:0][7:0]   underflow_add;
  logic [3:0][7:0]   overflow_add;
  logic [3:0][5:0]   occupancy;

  // reset synchronizers
  erc_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_sync_n)
  );

  erc_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (ring_reset_sync_n)
  );

  // one register per destination, so every unit and slice leaves reset at the same edge
  always_ff @(posedge clk) begin
    slice_core_reset_n <= {4{core_reset_sync_n}};
    bank_reset_n <= {4{core_reset_sync_n}};
    ingress_reset_n <= core_reset_sync_n;
    merge_reset_n <= core_reset_sync_n;
    txd_reset_n <= core_reset_sync_n;
    free_reset_n <= core_reset_sync_n;
    copy_reset_n <= core_reset_sync_n;
    station_reset_n <= core_reset_sync_n;
    status_reset_n <= core_reset_sync_n;
  end

  always_ff @(posedge ring_clk) begin
    slice_ring_reset_n <= {4{ring_reset_sync_n}};
    status_ring_reset_n <= ring_reset_sync_n;
  end

  // descriptor ingress and broadcast
  erc_ingress #(
    .CACHE_DEPTH (CACHE_DEPTH)
  ) u_ingress (
    .clk           (clk),
    .reset_n       (ingress_reset_n),
    .scan_en       (scan_en),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
    .in_desc_valid (in_desc_valid),
    .in_desc_data  (in_desc_data),
    .in_slot       (in_slot),
    .in_slot_slice (in_slot_slice),
    .walk_credit   (walk_credit),
    .slot_req      (slot_req),
    .inc_credit    (inc_credit),
    .sweep_done    (sweep_done)
  );

  assign broadcast = {in_desc_data, in_slot_slice, in_slot, in_desc_valid};

  erc_station #(
    .WIDTH      (52),
    .RESET_BITS (2)
  ) u_broadcast_station (
    .clk      (clk),
    .reset_n  (station_reset_n),
    .in_data  (broadcast),
    .out_data (broadcast_far)
  );

  for (genvar k = 0; k < 4; k++) begin : g_broadcast
    if (k < 2) begin : g_near
      assign slice_desc_valid[k] = in_desc_valid;
      assign slice_slot[k] = in_slot;
      assign slice_slot_slice[k] = in_slot_slice;
      assign slice_desc_data[k] = in_desc_data;
    end else begin : g_far
      assign slice_desc_valid[k] = broadcast_far[0];
      assign slice_slot[k] = broadcast_far[1];
      assign slice_slot_slice[k] = broadcast_far[3:2];
      assign slice_desc_data[k] = broadcast_far[51:4];
    end
  end

  // walk credits and slot requests, slices 2 and 3 through a station
  erc_station #(
    .WIDTH      (4),
    .RESET_BITS (4)
  ) u_credit_station (
    .clk      (clk),
    .reset_n  (station_reset_n),
    .in_data  ({slice_slot_req[3:2], slice_walk_credit[3:2]}),
    .out_data (far_credit)
  );

  assign walk_credit = {far_credit[1:0], slice_walk_credit[1:0]};
  assign slot_req = {far_credit[3:2], slice_slot_req[1:0]};

  // slices, west to east
  assign ring_valid[0] = ring_in_valid;
  assign ring_data[0] = ring_in_data;

  erc_slice u_slice0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .core_reset_n   (slice_core_reset_n[0]),
    .ring_reset_n   (slice_ring_reset_n[0]),
    .slice_id       (2'd0),
    .in_desc_valid  (slice_desc_valid[0]),
    .in_desc_data   (slice_desc_data[0]),
    .in_slot        (slice_slot[0]),
    .in_slot_slice  (slice_slot_slice[0]),
    .copy_valid     (slice_copy_valid[0]),
    .copy_data      (slice_copy_data[0]),
    .copy_credit    (slice_copy_credit[0]),
    .count_valid    (slice_count_valid[0]),
    .count          (slice_count[0]),
    .slot_req       (slice_slot_req[0]),
    .walk_credit    (slice_walk_credit[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  erc_slice u_slice1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .core_reset_n   (slice_core_reset_n[1]),
    .ring_reset_n   (slice_ring_reset_n[1]),
    .slice_id       (2'd1),
    .in_desc_valid  (slice_desc_valid[1]),
    .in_desc_data   (slice_desc_data[1]),
    .in_slot        (slice_slot[1]),
    .in_slot_slice  (slice_slot_slice[1]),
    .copy_valid     (slice_copy_valid[1]),
    .copy_data      (slice_copy_data[1]),
    .copy_credit    (slice_copy_credit[1]),
    .count_valid    (slice_count_valid[1]),
    .count          (slice_count[1]),
    .slot_req       (slice_slot_req[1]),
    .walk_credit    (slice_walk_credit[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  erc_slice u_slice2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .core_reset_n   (slice_core_reset_n[2]),
    .ring_reset_n   (slice_ring_reset_n[2]),
    .slice_id       (2'd2),
    .in_desc_valid  (slice_desc_valid[2]),
    .in_desc_data   (slice_desc_data[2]),
    .in_slot        (slice_slot[2]),
    .in_slot_slice  (slice_slot_slice[2]),
    .copy_valid     (slice_copy_valid[2]),
    .copy_data      (slice_copy_data[2]),
    .copy_credit    (slice_copy_credit[2]),
    .count_valid    (slice_count_valid[2]),
    .count          (slice_count[2]),
    .slot_req       (slice_slot_req[2]),
    .walk_credit    (slice_walk_credit[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  erc_slice u_slice3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .core_reset_n   (slice_core_reset_n[3]),
    .ring_reset_n   (slice_ring_reset_n[3]),
    .slice_id       (2'd3),
    .in_desc_valid  (slice_desc_valid[3]),
    .in_desc_data   (slice_desc_data[3]),
    .in_slot        (slice_slot[3]),
    .in_slot_slice  (slice_slot_slice[3]),
    .copy_valid     (slice_copy_valid[3]),
    .copy_data      (slice_copy_data[3]),
    .copy_credit    (slice_copy_credit[3]),
    .count_valid    (slice_count_valid[3]),
    .count          (slice_count[3]),
    .slot_req       (slice_slot_req[3]),
    .walk_credit    (slice_walk_credit[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[19:16] = '0;

  // copy links, with one station for slices 0 and 1 that also carries their credits
  for (genvar k = 0; k < 4; k++) begin : g_copy
    if (k < 2) begin : g_near
      logic [63:0] station_out;

      erc_station #(
        .WIDTH      (64),
        .RESET_BITS (2)
      ) u_copy_station (
        .clk      (clk),
        .reset_n  (station_reset_n),
        .in_data  ({slice_copy_data[k], slice_copy_valid[k], copy_port_credit[k]}),
        .out_data (station_out)
      );

      assign slice_copy_credit[k] = station_out[0];
      assign copy_in_valid[k] = station_out[1];
      assign copy_in_data[k] = station_out[63:2];
    end else begin : g_far
      assign slice_copy_credit[k] = copy_port_credit[k];
      assign copy_in_valid[k] = slice_copy_valid[k];
      assign copy_in_data[k] = slice_copy_data[k];
    end
  end

  // credits are dropped until the counter sweep is over
  always_ff @(posedge clk) begin
    if (!copy_reset_n) begin
      credits_open <= 1'b0;
    end else begin
      credits_open <= &sweep_done;
    end
  end

  assign copy_credit = {copy3_credit, copy2_credit, copy1_credit, copy0_credit};

  // east copy port registers
  for (genvar k = 0; k < 4; k++) begin : g_copy_port
    logic copy_clk;

    always_ff @(posedge clk) begin
      if (!copy_reset_n) begin
        copy_port_valid[k] <= 1'b0;
        copy_port_credit[k] <= 1'b0;
      end else begin
        copy_port_valid[k] <= copy_in_valid[k];
        copy_port_credit[k] <= copy_credit[k] & credits_open;
      end
    end

    erc_clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (copy_in_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy_port_data[k] <= copy_in_data[k];
    end
  end

  assign copy0_valid = copy_port_valid[0];
  assign copy0_data = copy_port_data[0];
  assign copy1_valid = copy_port_valid[1];
  assign copy1_data = copy_port_data[1];
  assign copy2_valid = copy_port_valid[2];
  assign copy2_data = copy_port_data[2];
  assign copy3_valid = copy_port_valid[3];
  assign copy3_data = copy_port_data[3];

  // count merge
  erc_count_merge u_count_merge (
    .clk         (clk),
    .reset_n     (merge_reset_n),
    .desc_valid  (in_desc_valid),
    .desc_handle (in_desc_data[13:0]),
    .count_valid (slice_count_valid),
    .count       (slice_count),
    .inc_valid   (inc_valid),
    .inc_handle  (inc_handle),
    .inc_count   (inc_count),
    .stage_valid (stage_valid),
    .stage_key   (stage_key)
  );

  // transmit-done links
  assign txd_valid = {txd3_valid, txd2_valid, txd1_valid, txd0_valid};
  assign txd_handle = {txd3_handle, txd2_handle, txd1_handle, txd0_handle};
  assign txd0_ready = txd_ready[0];
  assign txd1_ready = txd_ready[1];
  assign txd2_ready = txd_ready[2];
  assign txd3_ready = txd_ready[3];

  erc_txd_port #(
    .SKID_DEPTH (SKID_DEPTH)
  ) u_txd_port (
    .clk        (clk),
    .reset_n    (txd_reset_n),
    .txd_valid  (txd_valid),
    .txd_handle (txd_handle),
    .txd_ready  (txd_ready),
    .dec_credit (dec_credit),
    .sweep_done (sweep_done),
    .dec_valid  (dec_valid),
    .dec_handle (dec_handle),
    .dec_stall  (dec_stall)
  );

  // counter banks
  erc_bank #(
    .CACHE_DEPTH (CACHE_DEPTH)
  ) u_bank0 (
    .clk           (clk),
    .reset_n       (bank_reset_n[0]),
    .scan_en       (scan_en),
    .inc_valid     (inc_valid[0]),
    .inc_handle    (inc_handle[0]),
    .inc_count     (inc_count[0]),
    .inc_credit    (inc_credit[0]),
    .stage_valid   (stage_valid[0]),
    .stage_key     (stage_key),
    .dec_valid     (dec_valid[0]),
    .dec_handle    (dec_handle),
    .dec_credit    (dec_credit[0]),
    .free_valid    (bank_free_valid[0]),
    .free_handle   (bank_free_handle[0]),
    .sweep_done    (sweep_done[0]),
    .underflow_add (underflow_add[0]),
    .overflow_add  (overflow_add[0]),
    .occupancy     (occupancy[0])
  );

  erc_bank #(
    .CACHE_DEPTH (CACHE_DEPTH)
  ) u_bank1 (
    .clk           (clk),
    .reset_n       (bank_reset_n[1]),
    .scan_en       (scan_en),
    .inc_valid     (inc_valid[1]),
    .inc_handle    (inc_handle[1]),
    .inc_count     (inc_count[1]),
    .inc_credit    (inc_credit[1]),
    .stage_valid   (stage_valid[1]),
    .stage_key     (stage_key),
    .dec_valid     (dec_valid[1]),
    .dec_handle    (dec_handle),
    .dec_credit    (dec_credit[1]),
    .free_valid    (bank_free_valid[1]),
    .free_handle   (bank_free_handle[1]),
    .sweep_done    (sweep_done[1]),
    .underflow_add (underflow_add[1]),
    .overflow_add  (overflow_add[1]),
    .occupancy     (occupancy[1])
  );

  erc_bank #(
    .CACHE_DEPTH (CACHE_DEPTH)
  ) u_bank2 (
    .clk           (clk),
    .reset_n       (bank_reset_n[2]),
    .scan_en       (scan_en),
    .inc_valid     (inc_valid[2]),
    .inc_handle    (inc_handle[2]),
    .inc_count     (inc_count[2]),
    .inc_credit    (inc_credit[2]),
    .stage_valid   (stage_valid[2]),
    .stage_key     (stage_key),
    .dec_valid     (dec_valid[2]),
    .dec_handle    (dec_handle),
    .dec_credit    (dec_credit[2]),
    .free_valid    (bank_free_valid[2]),
    .free_handle   (bank_free_handle[2]),
    .sweep_done    (sweep_done[2]),
    .underflow_add (underflow_add[2]),
    .overflow_add  (overflow_add[2]),
    .occupancy     (occupancy[2])
  );

  erc_bank #(
    .CACHE_DEPTH (CACHE_DEPTH)
  ) u_bank3 (
    .clk           (clk),
    .reset_n       (bank_reset_n[3]),
    .scan_en       (scan_en),
    .inc_valid     (inc_valid[3]),
    .inc_handle    (inc_handle[3]),
    .inc_count     (inc_count[3]),
    .inc_credit    (inc_credit[3]),
    .stage_valid   (stage_valid[3]),
    .stage_key     (stage_key),
    .dec_valid     (dec_valid[3]),
    .dec_handle    (dec_handle),
    .dec_credit    (dec_credit[3]),
    .free_valid    (bank_free_valid[3]),
    .free_handle   (bank_free_handle[3]),
    .sweep_done    (sweep_done[3]),
    .underflow_add (underflow_add[3]),
    .overflow_add  (overflow_add[3]),
    .occupancy     (occupancy[3])
  );

  // freed handles, one station on the way west
  erc_station #(
    .WIDTH      (60),
    .RESET_BITS (4)
  ) u_free_station (
    .clk      (clk),
    .reset_n  (station_reset_n),
    .in_data  ({bank_free_handle, bank_free_valid}),
    .out_data (free_station_out)
  );

  assign free_valid = free_station_out[3:0];
  assign free_handle = free_station_out[59:4];

  erc_free_port u_free_port (
    .clk         (clk),
    .reset_n     (free_reset_n),
    .free_valid  (free_valid),
    .free_handle (free_handle),
    .port_valid  ({free3_valid, free2_valid, free1_valid, free0_valid}),
    .port_handle ({free3_handle, free2_handle, free1_handle, free0_handle})
  );

  // ring node 4 and the status registers
  erc_ring_top u_ring_top (
    .ring_clk       (ring_clk),
    .ring_reset_n   (status_ring_reset_n),
    .clk            (clk),
    .core_reset_n   (status_reset_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .underflow_add  (underflow_add),
    .overflow_add   (overflow_add),
    .stall          (dec_stall),
    .occupancy      (occupancy)
  );

endmodule
