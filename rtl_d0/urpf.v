// Unicast RPF check engine, top level.
module urpf #(
  parameter  DEEP_NODES = 256,                // nodes at each of levels 5 to 9, 64 or 256
  parameter  LEAVES     = 8192,               // 4,096 or 8,192
  localparam DEEP_BITS  = $clog2(DEEP_NODES),
  localparam INDEX_BITS = $clog2(LEAVES)
) (
  input  wire          clk_core,
  input  wire          clk_ctrl,
  input  wire          rst_core_n,
  input  wire          rst_ctrl_n,

  // LOOKUP REQUEST
  input  wire          lkup_valid,
  output wire          lkup_ready,
  input  wire [127:0]  lkup_addr,
  input  wire          lkup_family,
  input  wire [15:0]   lkup_iif,
  input  wire [1:0]    lkup_mode,
  input  wire [15:0]   lkup_tag,

  // VERDICT
  output wire          vrd_valid,
  output wire          vrd_pass,
  output wire [15:0]   vrd_tag,

  // AXI4-LITE
  input  wire          s_axi_awvalid,
  output wire          s_axi_awready,
  input  wire [11:0]   s_axi_awaddr,
  input  wire          s_axi_wvalid,
  output wire          s_axi_wready,
  input  wire [31:0]   s_axi_wdata,
  input  wire [3:0]    s_axi_wstrb,
  output wire          s_axi_bvalid,
  input  wire          s_axi_bready,
  output wire [1:0]    s_axi_bresp,
  input  wire          s_axi_arvalid,
  output wire          s_axi_arready,
  input  wire [11:0]   s_axi_araddr,
  output wire          s_axi_rvalid,
  input  wire          s_axi_rready,
  output wire [31:0]   s_axi_rdata,
  output wire [1:0]    s_axi_rresp,
  output wire          irq,

  // SCAN
  input  wire          scan_en,
  input  wire [15:0]   scan_in,
  output wire [15:0]   scan_out
);

  // The chains are stitched in the layout, which connects scan_in and scan_out.
  assign scan_out = 16'd0;

  // RESET SYNCHRONIZERS
  wire core_rst;
  wire ctrl_rst;

  urpf_reset_sync u_rst_core (
    .clk      (clk_core),
    .rst_n_in (rst_core_n),
    .rst      (core_rst)
  );

  urpf_reset_sync u_rst_ctrl (
    .clk      (clk_ctrl),
    .rst_n_in (rst_ctrl_n),
    .rst      (ctrl_rst)
  );

  // CONTROL TO CORE
  wire         enable;
  wire         cmd_req;
  wire [1:0]   cmd_kind;
  wire [3:0]   node_level;
  wire [7:0]   node_index;
  wire [63:0]  child_vec;
  wire [15:0]  child_base;
  wire [15:0]  leaf_base;
  wire [767:0] leaves;
  wire [10:0]  dp_addr;
  wire [18:0]  dp_entry0;
  wire [18:0]  dp_entry1;
  wire [8:0]   set_addr;
  wire [63:0]  set_slots;
  wire         cmd_done;
  wire         cmd_error;

  // WRITE BUS
  wire         slot_req;
  wire         slot_grant;
  wire [3:0]   wr_target;
  wire [10:0]  wr_addr_q;
  wire [159:0] wr_data_q;

  // COUNTERS
  wire         ev_lookup;
  wire         ev_pass;
  wire         ev_fail;
  wire         ev_null;
  wire         ev_empty;
  wire         ev_write;
  wire [47:0]  count_lookup;
  wire [47:0]  count_pass;
  wire [47:0]  count_fail;
  wire [47:0]  count_null;
  wire [47:0]  count_empty;
  wire [47:0]  count_write;

  // INGRESS
  wire          ingress_valid;
  wire          ingress_token;
  wire [1:0]    ingress_mode;
  wire [15:0]   ingress_iif;
  wire [15:0]   ingress_tag;
  wire [128:63] ingress_key;

  urpf_ingress u_ingress (
    .clk         (clk_core),
    .rst         (core_rst),
    .enable      (enable),
    .lkup_valid  (lkup_valid),
    .lkup_ready  (lkup_ready),
    .lkup_addr   (lkup_addr[127:63]),
    .lkup_family (lkup_family),
    .lkup_iif    (lkup_iif),
    .lkup_mode   (lkup_mode),
    .lkup_tag    (lkup_tag),
    .slot_req    (slot_req),
    .slot_grant  (slot_grant),
    .valid_out   (ingress_valid),
    .token_out   (ingress_token),
    .mode_out    (ingress_mode),
    .iif_out     (ingress_iif),
    .tag_out     (ingress_tag),
    .key_out     (ingress_key)
  );

  // DP TABLE
  wire        dp_valid;
  wire        dp_token;
  wire [1:0]  dp_mode;
  wire [15:0] dp_iif;
  wire [15:0] dp_tag;
  wire [54:0] dp_key;
  wire        dp_walk;
  wire [11:0] dp_result;
  wire [INDEX_BITS-1:0] dp_index = {{(INDEX_BITS-12){1'b0}}, dp_result};

  urpf_dp_stage u_dp (
    .clk         (clk_core),
    .rst         (core_rst),
    .test_enable (scan_en),
    .valid_in    (ingress_valid),
    .token_in    (ingress_token),
    .mode_in     (ingress_mode),
    .iif_in      (ingress_iif),
    .tag_in      (ingress_tag),
    .key_in      (ingress_key),
    .wr_target   (wr_target),
    .wr_addr     (wr_addr_q),
    .wr_data     (wr_data_q[38:0]),
    .valid_out   (dp_valid),
    .token_out   (dp_token),
    .mode_out    (dp_mode),
    .iif_out     (dp_iif),
    .tag_out     (dp_tag),
    .key_out     (dp_key),
    .walk_out    (dp_walk),
    .result_out  (dp_result)
  );

  // TRIE LEVELS
  // Level 9 is the last, so its key and walk outputs are left open.
  wire        level1_valid;
  wire        level1_token;
  wire [1:0]  level1_mode;
  wire [15:0] level1_iif;
  wire [15:0] level1_tag;
  wire [48:0] level1_key;
  wire        level1_in_trie;
  wire        level1_walk;
  wire [INDEX_BITS-1:0] level1_result;

  wire        level2_valid;
  wire        level2_token;
  wire [1:0]  level2_mode;
  wire [15:0] level2_iif;
  wire [15:0] level2_tag;
  wire [42:0] level2_key;
  wire        level2_in_trie;
  wire        level2_walk;
  wire [INDEX_BITS-1:0] level2_result;

  wire        level3_valid;
  wire        level3_token;
  wire [1:0]  level3_mode;
  wire [15:0] level3_iif;
  wire [15:0] level3_tag;
  wire [36:0] level3_key;
  wire        level3_in_trie;
  wire        level3_walk;
  wire [INDEX_BITS-1:0] level3_result;

  wire        level4_valid;
  wire        level4_token;
  wire [1:0]  level4_mode;
  wire [15:0] level4_iif;
  wire [15:0] level4_tag;
  wire [29:0] level4_key;
  wire        level4_in_trie;
  wire        level4_walk;
  wire [INDEX_BITS-1:0] level4_result;

  wire        level5_valid;
  wire        level5_token;
  wire [1:0]  level5_mode;
  wire [15:0] level5_iif;
  wire [15:0] level5_tag;
  wire [23:0] level5_key;
  wire        level5_in_trie;
  wire        level5_walk;
  wire [INDEX_BITS-1:0] level5_result;

  wire        level6_valid;
  wire        level6_token;
  wire [1:0]  level6_mode;
  wire [15:0] level6_iif;
  wire [15:0] level6_tag;
  wire [17:0] level6_key;
  wire        level6_in_trie;
  wire        level6_walk;
  wire [INDEX_BITS-1:0] level6_result;

  wire        level7_valid;
  wire        level7_token;
  wire [1:0]  level7_mode;
  wire [15:0] level7_iif;
  wire [15:0] level7_tag;
  wire [11:0] level7_key;
  wire        level7_in_trie;
  wire        level7_walk;
  wire [INDEX_BITS-1:0] level7_result;

  wire        level8_valid;
  wire        level8_token;
  wire [1:0]  level8_mode;
  wire [15:0] level8_iif;
  wire [15:0] level8_tag;
  wire [5:0] level8_key;
  wire        level8_in_trie;
  wire        level8_walk;
  wire [INDEX_BITS-1:0] level8_result;

  wire        level9_valid;
  wire        level9_token;
  wire [1:0]  level9_mode;
  wire [15:0] level9_iif;
  wire [15:0] level9_tag;
  wire        level9_in_trie;
  wire [INDEX_BITS-1:0] level9_result;

  urpf_level #(
    .LEVEL      (1),
    .DEEP_NODES (DEEP_NODES),
    .LEAVES     (LEAVES)
  ) u_level1 (
    .clk         (clk_core),
    .rst         (core_rst),
    .test_enable (scan_en),
    .valid_in    (dp_valid),
    .token_in    (dp_token),
    .mode_in     (dp_mode),
    .iif_in      (dp_iif),
    .tag_in      (dp_tag),
    .key_in      (dp_key),
    .in_trie_in  (1'b0),
    .walk_in     (dp_walk),
    .result_in   (dp_index),
    .wr_target   (wr_target),
    .wr_addr     (wr_addr_q[7:0]),
    .wr_data     (wr_data_q),
    .valid_out   (level1_valid),
    .token_out   (level1_token),
    .mode_out    (level1_mode),
    .iif_out     (level1_iif),
    .tag_out     (level1_tag),
    .key_out     (level1_key),
    .in_trie_out (level1_in_trie),
    .walk_out    (level1_walk),
    .result_out  (level1_result)
  );

  urpf_level #(
    .LEVEL      (2),
    .DEEP_NODES (DEEP_NODES),
    .LEAVES     (LEAVES)
  ) u_level2 (
    .clk         (clk_core),
    .rst         (core_rst),
    .test_enable (scan_en),
    .valid_in    (level1_valid),
    .token_in    (level1_token),
    .mode_in     (level1_mode),
    .iif_in      (level1_iif),
    .tag_in      (level1_tag),
    .key_in      (level1_key),
    .in_trie_in  (level1_in_trie),
    .walk_in     (level1_walk),
    .result_in   (level1_result),
    .wr_target   (wr_target),
    .wr_addr     (wr_addr_q[7:0]),
    .wr_data     (wr_data_q),
    .valid_out   (level2_valid),
    .token_out   (level2_token),
    .mode_out    (level2_mode),
    .iif_out     (level2_iif),
    .tag_out     (level2_tag),
    .key_out     (level2_key),
    .in_trie_out (level2_in_trie),
    .walk_out    (level2_walk),
    .result_out  (level2_result)
  );

  urpf_level #(
    .LEVEL      (3),
    .DEEP_NODES (DEEP_NODES),
    .LEAVES     (LEAVES)
  ) u_level3 (
    .clk         (clk_core),
    .rst         (core_rst),
    .test_enable (scan_en),
    .valid_in    (level2_valid),
    .token_in    (level2_token),
    .mode_in     (level2_mode),
    .iif_in      (level2_iif),
    .tag_in      (level2_tag),
    .key_in      (level2_key),
    .in_trie_in  (level2_in_trie),
    .walk_in     (level2_walk),
    .result_in   (level2_result),
    .wr_target   (wr_target),
    .wr_addr     (wr_addr_q[7:0]),
    .wr_data     (wr_data_q),
    .valid_out   (level3_valid),
    .token_out   (level3_token),
    .mode_out    (level3_mode),
    .iif_out     (level3_iif),
    .tag_out     (level3_tag),
    .key_out     (level3_key),
    .in_trie_out (level3_in_trie),
    .walk_out    (level3_walk),
    .result_out  (level3_result)
  );

  urpf_level #(
    .LEVEL      (4),
    .DEEP_NODES (DEEP_NODES),
    .LEAVES     (LEAVES)
  ) u_level4 (
    .clk         (clk_core),
    .rst         (core_rst),
    .test_enable (scan_en),
    .valid_in    (level3_valid),
    .token_in    (level3_token),
    .mode_in     (level3_mode),
    .iif_in      (level3_iif),
    .tag_in      (level3_tag),
    .key_in      (level3_key),
    .in_trie_in  (level3_in_trie),
    .walk_in     (level3_walk),
    .result_in   (level3_result),
    .wr_target   (wr_target),
    .wr_addr     (wr_addr_q[7:0]),
    .wr_data     (wr_data_q),
    .valid_out   (level4_valid),
    .token_out   (level4_token),
    .mode_out    (level4_mode),
    .iif_out     (level4_iif),
    .tag_out     (level4_tag),
    .key_out     (level4_key),
    .in_trie_out (level4_in_trie),
    .walk_out    (level4_walk),
    .result_out  (level4_result)
  );

  urpf_level #(
    .LEVEL      (5),
    .DEEP_NODES (DEEP_NODES),
    .LEAVES     (LEAVES)
  ) u_level5 (
    .clk         (clk_core),
    .rst         (core_rst),
    .test_enable (scan_en),
    .valid_in    (level4_valid),
    .token_in    (level4_token),
    .mode_in     (level4_mode),
    .iif_in      (level4_iif),
    .tag_in      (level4_tag),
    .key_in      (level4_key),
    .in_trie_in  (level4_in_trie),
    .walk_in     (level4_walk),
    .result_in   (level4_result),
    .wr_target   (wr_target),
    .wr_addr     (wr_addr_q[DEEP_BITS-1:0]),
    .wr_data     (wr_data_q),
    .valid_out   (level5_valid),
    .token_out   (level5_token),
    .mode_out    (level5_mode),
    .iif_out     (level5_iif),
    .tag_out     (level5_tag),
    .key_out     (level5_key),
    .in_trie_out (level5_in_trie),
    .walk_out    (level5_walk),
    .result_out  (level5_result)
  );

  urpf_level #(
    .LEVEL      (6),
    .DEEP_NODES (DEEP_NODES),
    .LEAVES     (LEAVES)
  ) u_level6 (
    .clk         (clk_core),
    .rst         (core_rst),
    .test_enable (scan_en),
    .valid_in    (level5_valid),
    .token_in    (level5_token),
    .mode_in     (level5_mode),
    .iif_in      (level5_iif),
    .tag_in      (level5_tag),
    .key_in      (level5_key),
    .in_trie_in  (level5_in_trie),
    .walk_in     (level5_walk),
    .result_in   (level5_result),
    .wr_target   (wr_target),
    .wr_addr     (wr_addr_q[DEEP_BITS-1:0]),
    .wr_data     (wr_data_q),
    .valid_out   (level6_valid),
    .token_out   (level6_token),
    .mode_out    (level6_mode),
    .iif_out     (level6_iif),
    .tag_out     (level6_tag),
    .key_out     (level6_key),
    .in_trie_out (level6_in_trie),
    .walk_out    (level6_walk),
    .result_out  (level6_result)
  );

  urpf_level #(
    .LEVEL      (7),
    .DEEP_NODES (DEEP_NODES),
    .LEAVES     (LEAVES)
  ) u_level7 (
    .clk         (clk_core),
    .rst         (core_rst),
    .test_enable (scan_en),
    .valid_in    (level6_valid),
    .token_in    (level6_token),
    .mode_in     (level6_mode),
    .iif_in      (level6_iif),
    .tag_in      (level6_tag),
    .key_in      (level6_key),
    .in_trie_in  (level6_in_trie),
    .walk_in     (level6_walk),
    .result_in   (level6_result),
    .wr_target   (wr_target),
    .wr_addr     (wr_addr_q[DEEP_BITS-1:0]),
    .wr_data     (wr_data_q),
    .valid_out   (level7_valid),
    .token_out   (level7_token),
    .mode_out    (level7_mode),
    .iif_out     (level7_iif),
    .tag_out     (level7_tag),
    .key_out     (level7_key),
    .in_trie_out (level7_in_trie),
    .walk_out    (level7_walk),
    .result_out  (level7_result)
  );

  urpf_level #(
    .LEVEL      (8),
    .DEEP_NODES (DEEP_NODES),
    .LEAVES     (LEAVES)
  ) u_level8 (
    .clk         (clk_core),
    .rst         (core_rst),
    .test_enable (scan_en),
    .valid_in    (level7_valid),
    .token_in    (level7_token),
    .mode_in     (level7_mode),
    .iif_in      (level7_iif),
    .tag_in      (level7_tag),
    .key_in      (level7_key),
    .in_trie_in  (level7_in_trie),
    .walk_in     (level7_walk),
    .result_in   (level7_result),
    .wr_target   (wr_target),
    .wr_addr     (wr_addr_q[DEEP_BITS-1:0]),
    .wr_data     (wr_data_q),
    .valid_out   (level8_valid),
    .token_out   (level8_token),
    .mode_out    (level8_mode),
    .iif_out     (level8_iif),
    .tag_out     (level8_tag),
    .key_out     (level8_key),
    .in_trie_out (level8_in_trie),
    .walk_out    (level8_walk),
    .result_out  (level8_result)
  );

  urpf_level #(
    .LEVEL      (9),
    .DEEP_NODES (DEEP_NODES),
    .LEAVES     (LEAVES)
  ) u_level9 (
    .clk         (clk_core),
    .rst         (core_rst),
    .test_enable (scan_en),
    .valid_in    (level8_valid),
    .token_in    (level8_token),
    .mode_in     (level8_mode),
    .iif_in      (level8_iif),
    .tag_in      (level8_tag),
    .key_in      (level8_key),
    .in_trie_in  (level8_in_trie),
    .walk_in     (level8_walk),
    .result_in   (level8_result),
    .wr_target   (wr_target),
    .wr_addr     (wr_addr_q[DEEP_BITS-1:0]),
    .wr_data     (wr_data_q),
    .valid_out   (level9_valid),
    .token_out   (level9_token),
    .mode_out    (level9_mode),
    .iif_out     (level9_iif),
    .tag_out     (level9_tag),
    .key_out     (),
    .in_trie_out (level9_in_trie),
    .walk_out    (),
    .result_out  (level9_result)
  );

  // LEAF TABLE
  wire        leaf_valid;
  wire        leaf_token;
  wire [1:0]  leaf_mode;
  wire [15:0] leaf_iif;
  wire [15:0] leaf_tag;
  wire [11:0] leaf_value;

  urpf_leaf_stage #(
    .LEAVES (LEAVES)
  ) u_leaf (
    .clk         (clk_core),
    .rst         (core_rst),
    .test_enable (scan_en),
    .valid_in    (level9_valid),
    .token_in    (level9_token),
    .mode_in     (level9_mode),
    .iif_in      (level9_iif),
    .tag_in      (level9_tag),
    .in_trie_in  (level9_in_trie),
    .result_in   (level9_result),
    .wr_target   (wr_target),
    .wr_addr     (wr_addr_q[INDEX_BITS-3:0]),
    .wr_data     (wr_data_q[63:0]),
    .valid_out   (leaf_valid),
    .token_out   (leaf_token),
    .mode_out    (leaf_mode),
    .iif_out     (leaf_iif),
    .tag_out     (leaf_tag),
    .value_out   (leaf_value)
  );

  // SET TABLE
  wire        set_valid;
  wire [1:0]  set_mode;
  wire [15:0] set_tag;
  wire        set_route;
  wire        set_null_route;
  wire [3:0]  set_match;
  wire        set_empty;

  urpf_set_stage u_set (
    .clk            (clk_core),
    .rst            (core_rst),
    .test_enable    (scan_en),
    .valid_in       (leaf_valid),
    .token_in       (leaf_token),
    .mode_in        (leaf_mode),
    .iif_in         (leaf_iif),
    .tag_in         (leaf_tag),
    .value_in       (leaf_value),
    .wr_target      (wr_target),
    .wr_addr        (wr_addr_q[8:0]),
    .wr_data        (wr_data_q[63:0]),
    .valid_out      (set_valid),
    .mode_out       (set_mode),
    .tag_out        (set_tag),
    .route_out      (set_route),
    .null_route_out (set_null_route),
    .match_out      (set_match),
    .empty_out      (set_empty)
  );

  // VERDICT
  urpf_verdict u_verdict (
    .clk           (clk_core),
    .rst           (core_rst),
    .valid_in      (set_valid),
    .mode_in       (set_mode),
    .tag_in        (set_tag),
    .route_in      (set_route),
    .null_route_in (set_null_route),
    .match_in      (set_match),
    .empty_in      (set_empty),
    .vrd_valid     (vrd_valid),
    .vrd_pass      (vrd_pass),
    .vrd_tag       (vrd_tag),
    .ev_lookup     (ev_lookup),
    .ev_pass       (ev_pass),
    .ev_fail       (ev_fail),
    .ev_null       (ev_null),
    .ev_empty      (ev_empty)
  );

  // UPDATE UNIT
  urpf_update #(
    .LEAVES (LEAVES)
  ) u_update (
    .clk        (clk_core),
    .rst        (core_rst),
    .cmd_req    (cmd_req),
    .cmd_kind   (cmd_kind),
    .node_level (node_level),
    .node_index (node_index),
    .child_vec  (child_vec),
    .child_base (child_base),
    .leaf_base  (leaf_base),
    .leaves     (leaves),
    .dp_addr    (dp_addr),
    .dp_entry0  (dp_entry0),
    .dp_entry1  (dp_entry1),
    .set_addr   (set_addr),
    .set_slots  (set_slots),
    .cmd_done   (cmd_done),
    .cmd_error  (cmd_error),
    .slot_req   (slot_req),
    .slot_grant (slot_grant),
    .wr_target  (wr_target),
    .wr_addr_q  (wr_addr_q),
    .wr_data_q  (wr_data_q),
    .ev_write   (ev_write)
  );

  // COUNTERS
  wire        empty_seen;
  wire        empty_seen_clear;

  urpf_counters u_counters (
    .clk          (clk_core),
    .rst          (core_rst),
    .test_enable  (scan_en),
    .ev_lookup    (ev_lookup),
    .ev_pass      (ev_pass),
    .ev_fail      (ev_fail),
    .ev_null      (ev_null),
    .ev_empty     (ev_empty),
    .ev_write     (ev_write),
    .count_lookup (count_lookup),
    .count_pass   (count_pass),
    .count_fail   (count_fail),
    .count_null   (count_null),
    .count_empty  (count_empty),
    .count_write  (count_write),
    .empty_seen       (empty_seen),
    .empty_seen_clear (empty_seen_clear)
  );

  // AXI4-LITE SLAVE
  wire        write_accept;
  wire [11:2] write_address;
  wire [31:0] write_data;
  wire [3:0]  write_strobe;
  wire        write_error;
  wire        read_accept;
  wire [11:2] read_address;
  wire [31:0] read_data;
  wire        read_error;

  urpf_axi_slave u_axi (
    .clk           (clk_ctrl),
    .rst           (ctrl_rst),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr[11:2]),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr[11:2]),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .write_accept  (write_accept),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_error   (write_error),
    .read_accept   (read_accept),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  // REGISTER FILE
  urpf_regfile #(
    .DEEP_TABLES (DEEP_NODES == 256)
  ) u_regs (
    .clk           (clk_ctrl),
    .rst           (ctrl_rst),
    .test_enable   (scan_en),
    .write_accept  (write_accept),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_error   (write_error),
    .read_accept   (read_accept),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_error    (read_error),
    .irq           (irq),
    .empty_seen_clear (empty_seen_clear),
    .enable        (enable),
    .cmd_req       (cmd_req),
    .cmd_kind      (cmd_kind),
    .node_level    (node_level),
    .node_index    (node_index),
    .child_vec     (child_vec),
    .child_base    (child_base),
    .leaf_base     (leaf_base),
    .leaves        (leaves),
    .dp_addr       (dp_addr),
    .dp_entry0     (dp_entry0),
    .dp_entry1     (dp_entry1),
    .set_addr      (set_addr),
    .set_slots     (set_slots),
    .cmd_done      (cmd_done),
    .cmd_error     (cmd_error),
    .core_rst      (core_rst),
    .count_lookup  (count_lookup),
    .count_pass    (count_pass),
    .count_fail    (count_fail),
    .count_null    (count_null),
    .count_empty   (count_empty),
    .count_write   (count_write),
    .empty_seen    (empty_seen)
  );

endmodule
