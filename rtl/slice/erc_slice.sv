module erc_slice (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        core_reset_n,
  input  logic        ring_reset_n,
  input  logic [1:0]  slice_id,

  input  logic        in_desc_valid,
  input  logic [47:0] in_desc_data,
  input  logic        in_slot,
  input  logic [1:0]  in_slot_slice,

  output logic        copy_valid,
  output logic [61:0] copy_data,
  input  logic        copy_credit,

  output logic        count_valid,
  output logic [4:0]  count,
  output logic        slot_req,
  output logic        walk_credit,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // descriptor at the ingress register
  logic        desc_valid;
  logic        desc_multicast;
  logic        desc_unicast_here;
  logic [13:0] desc_handle;
  logic [9:0]  desc_group;
  logic [3:0]  desc_port;
  logic [13:0] desc_length;
  logic [2:0]  desc_class;
  logic        slot_here;

  // walk queue input and head
  logic        queue_write;
  logic        queue_marker;
  logic        queue_unicast;
  logic [4:0]  queue_count;
  logic [9:0]  queue_first;
  logic [13:0] queue_handle;
  logic [13:0] queue_length;
  logic [2:0]  queue_class;
  logic [9:0]  queue_group;
  logic        no_copy;
  logic        head_valid;
  logic        head_marker;
  logic        head_unicast;
  logic [4:0]  head_count;
  logic [9:0]  head_first;
  logic [13:0] head_handle;
  logic [13:0] head_length;
  logic [2:0]  head_class;
  logic [9:0]  head_group;
  logic        pop;
  logic        pop_walk;

  // copies
  logic        credit_ok;
  logic        issue;
  logic        copy_load;
  logic [61:0] copy_word;

  // ring accesses
  logic        request;
  logic        request_write;
  logic        request_node;
  logic [8:0]  request_word;
  logic [63:0] request_data;
  logic        acknowledge;
  logic        acknowledge_abort;
  logic [63:0] acknowledge_data;
  logic        head_access;
  logic        node_marker;
  logic        access_write;
  logic [8:0]  access_word;
  logic [63:0] access_data;
  logic        head_ring_read;
  logic [63:0] head_ring_word;
  logic        node_ring_write;
  logic        node_ring_read;
  logic [63:0] node_ring_word;

  // table memories
  logic        head_ram0_enable;
  logic        head_ram1_enable;
  logic        head_ram_write;
  logic [7:0]  head_ram_address;
  logic [63:0] head_ram_write_data;
  logic [63:0] head_ram0_read_data;
  logic [63:0] head_ram1_read_data;
  logic        node_ram0_enable;
  logic        node_ram1_enable;
  logic        node_ram_write;
  logic [7:0]  node_ram_address;
  logic [63:0] node_ram_write_data;
  logic [63:0] node_ram0_read_data;
  logic [63:0] node_ram1_read_data;

  // chains are stitched in the layout
  assign scan_out = 4'd0;

  slice_ingress u_ingress (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .slice_id          (slice_id),
    .in_desc_valid     (in_desc_valid),
    .in_desc_data      (in_desc_data),
    .in_slot           (in_slot),
    .in_slot_slice     (in_slot_slice),
    .desc_valid        (desc_valid),
    .desc_multicast    (desc_multicast),
    .desc_unicast_here (desc_unicast_here),
    .desc_handle       (desc_handle),
    .desc_group        (desc_group),
    .desc_port         (desc_port),
    .desc_length       (desc_length),
    .desc_class        (desc_class),
    .slot_here         (slot_here)
  );

  slice_head_lookup u_head_lookup (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .desc_valid        (desc_valid),
    .desc_multicast    (desc_multicast),
    .desc_unicast_here (desc_unicast_here),
    .desc_handle       (desc_handle),
    .desc_group        (desc_group),
    .desc_port         (desc_port),
    .desc_length       (desc_length),
    .desc_class        (desc_class),
    .head_access       (head_access),
    .node_marker       (node_marker),
    .access_write      (access_write),
    .access_word       (access_word),
    .access_data       (access_data),
    .ram0_enable       (head_ram0_enable),
    .ram1_enable       (head_ram1_enable),
    .ram_write         (head_ram_write),
    .ram_address       (head_ram_address),
    .ram_write_data    (head_ram_write_data),
    .ram0_read_data    (head_ram0_read_data),
    .ram1_read_data    (head_ram1_read_data),
    .ring_read         (head_ring_read),
    .ring_word         (head_ring_word),
    .count_valid       (count_valid),
    .count             (count),
    .queue_write       (queue_write),
    .queue_marker      (queue_marker),
    .queue_unicast     (queue_unicast),
    .queue_count       (queue_count),
    .queue_first       (queue_first),
    .queue_handle      (queue_handle),
    .queue_length      (queue_length),
    .queue_class       (queue_class),
    .queue_group       (queue_group),
    .no_copy           (no_copy)
  );

  slice_walk_queue u_walk_queue (
    .clk           (clk),
    .core_reset_n  (core_reset_n),
    .scan_en       (scan_en),
    .write         (queue_write),
    .write_marker  (queue_marker),
    .write_unicast (queue_unicast),
    .write_count   (queue_count),
    .write_first   (queue_first),
    .write_handle  (queue_handle),
    .write_length  (queue_length),
    .write_class   (queue_class),
    .write_group   (queue_group),
    .head_valid    (head_valid),
    .head_marker   (head_marker),
    .head_unicast  (head_unicast),
    .head_count    (head_count),
    .head_first    (head_first),
    .head_handle   (head_handle),
    .head_length   (head_length),
    .head_class    (head_class),
    .head_group    (head_group),
    .pop           (pop),
    .pop_walk      (pop_walk),
    .no_copy       (no_copy),
    .walk_credit   (walk_credit)
  );

  slice_walker u_walker (
    .clk            (clk),
    .core_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_marker    (head_marker),
    .head_unicast   (head_unicast),
    .head_count     (head_count),
    .head_first     (head_first),
    .head_handle    (head_handle),
    .head_length    (head_length),
    .head_class     (head_class),
    .head_group     (head_group),
    .pop            (pop),
    .pop_walk       (pop_walk),
    .credit_ok      (credit_ok),
    .issue          (issue),
    .copy_load      (copy_load),
    .copy_word      (copy_word),
    .access_write   (access_write),
    .access_word    (access_word),
    .access_data    (access_data),
    .ring_write     (node_ring_write),
    .ring_read      (node_ring_read),
    .ring_word      (node_ring_word),
    .ram0_enable    (node_ram0_enable),
    .ram1_enable    (node_ram1_enable),
    .ram_write      (node_ram_write),
    .ram_address    (node_ram_address),
    .ram_write_data (node_ram_write_data),
    .ram0_read_data (node_ram0_read_data),
    .ram1_read_data (node_ram1_read_data)
  );

  slice_copy_port u_copy_port (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .issue        (issue),
    .credit_ok    (credit_ok),
    .copy_load    (copy_load),
    .copy_word    (copy_word),
    .copy_valid   (copy_valid),
    .copy_data    (copy_data),
    .copy_credit  (copy_credit)
  );

  slice_table_access u_table_access (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .ring_reset_n      (ring_reset_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .request           (request),
    .request_write     (request_write),
    .request_node      (request_node),
    .request_word      (request_word),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .acknowledge_abort (acknowledge_abort),
    .acknowledge_data  (acknowledge_data),
    .slot_req          (slot_req),
    .slot_here         (slot_here),
    .head_access       (head_access),
    .node_marker       (node_marker),
    .access_write      (access_write),
    .access_word       (access_word),
    .access_data       (access_data),
    .head_read         (head_ring_read),
    .head_word         (head_ring_word),
    .node_write        (node_ring_write),
    .node_read         (node_ring_read),
    .node_word         (node_ring_word)
  );

  slice_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_reset_n      (ring_reset_n),
    .core_reset_n      (core_reset_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .slice_id          (slice_id),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .request           (request),
    .request_write     (request_write),
    .request_node      (request_node),
    .request_word      (request_word),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .acknowledge_abort (acknowledge_abort),
    .acknowledge_data  (acknowledge_data)
  );

  // group head table, west stack
  erc_sram_256x64 u_head_ram0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (head_ram0_enable),
    .write      (head_ram_write),
    .address    (head_ram_address),
    .write_data (head_ram_write_data),
    .read_data  (head_ram0_read_data)
  );

  erc_sram_256x64 u_head_ram1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (head_ram1_enable),
    .write      (head_ram_write),
    .address    (head_ram_address),
    .write_data (head_ram_write_data),
    .read_data  (head_ram1_read_data)
  );

  // node table, east stack
  erc_sram_256x64 u_node_ram0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (node_ram0_enable),
    .write      (node_ram_write),
    .address    (node_ram_address),
    .write_data (node_ram_write_data),
    .read_data  (node_ram0_read_data)
  );

  erc_sram_256x64 u_node_ram1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (node_ram1_enable),
    .write      (node_ram_write),
    .address    (node_ram_address),
    .write_data (node_ram_write_data),
    .read_data  (node_ram1_read_data)
  );

endmodule
