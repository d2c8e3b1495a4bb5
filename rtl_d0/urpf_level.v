// One trie level: node read, masked population count and the index for the stage after it.
module urpf_level #(
  parameter  LEVEL      = 1,
  parameter  DEEP_NODES = 256,                                         // nodes at levels 5 to 9
  parameter  LEAVES     = 8192,
  localparam NODE_BITS  = (LEVEL <= 4) ? 8 : $clog2(DEEP_NODES),
  localparam INDEX_BITS = $clog2(LEAVES),                              // leaf index, widest result
  localparam HAS_FAMILY = (LEVEL <= 4) ? 1 : 0,                        // family rides on the key up to level 4
  localparam KEY_WIDTH  = 6 * (10 - LEVEL) + HAS_FAMILY,               // this level's bits and all later ones
  localparam REST_WIDTH = 6 * (9 - LEVEL) + ((LEVEL <= 3) ? 1 : 0),    // what is left for later levels
  localparam OUT_WIDTH  = (LEVEL < 9) ? REST_WIDTH : 1
) (
  input  wire                  clk,             // clk_core
  input  wire                  rst,
  input  wire                  test_enable,     // scan_en

  // FROM THE STAGE BEFORE
  input  wire                  valid_in,
  input  wire                  token_in,
  input  wire [1:0]            mode_in,
  input  wire [15:0]           iif_in,
  input  wire [15:0]           tag_in,
  input  wire [KEY_WIDTH-1:0]  key_in,
  input  wire                  in_trie_in,      // lookup has read a level before
  input  wire                  walk_in,         // lookup reads this level
  input  wire [INDEX_BITS-1:0] result_in,       // node index while walking, else the result so far

  // WRITE BUS
  input  wire [3:0]            wr_target,
  input  wire [NODE_BITS-1:0]  wr_addr,
  input  wire [159:0]          wr_data,

  // TO THE STAGE AFTER
  output wire                  valid_out,
  output wire                  token_out,
  output wire [1:0]            mode_out,
  output wire [15:0]           iif_out,
  output wire [15:0]           tag_out,
  output wire [OUT_WIDTH-1:0]  key_out,         // unused after level 9
  output wire                  in_trie_out,
  output wire                  walk_out,        // lookup reads the next level
  output wire [INDEX_BITS-1:0] result_out
);

  localparam [3:0] TARGET = LEVEL;

  // MACRO ACCESS
  wire                 write   = token_in & (wr_target == TARGET);
  wire                 enable  = walk_in | write;
  wire [NODE_BITS-1:0] address = write ? wr_addr : result_in[NODE_BITS-1:0];

  wire [63:0] child_vec;
  wire [63:0] leaf_vec;
  wire [INDEX_BITS-1:0]  child_base;
  wire [INDEX_BITS-1:0]  leaf_base;
  wire [15-INDEX_BITS:0] unused_child_base;   // indices wrap at the leaf count
  wire [15-INDEX_BITS:0] unused_leaf_base;

  generate
    if (LEVEL <= 4) begin : memory
      urpf_ram_256x128 u_node_ram (
        .clk         (clk),
        .test_enable (test_enable),
        .ce          (enable),
        .we          (write),
        .addr        (address),
        .wdata       (wr_data[127:0]),
        .rdata       ({leaf_vec, child_vec})
      );

      urpf_ram_256x32 u_base_ram (
        .clk         (clk),
        .test_enable (test_enable),
        .ce          (enable),
        .we          (write),
        .addr        (address),
        .wdata       (wr_data[159:128]),
        .rdata       ({unused_leaf_base, leaf_base, unused_child_base, child_base})
      );
    end else if (DEEP_NODES == 256) begin : memory
      wire [95:0] unused_word;

      urpf_ram_256x256 u_node_ram (
        .clk         (clk),
        .test_enable (test_enable),
        .ce          (enable),
        .we          (write),
        .addr        (address),
        .wdata       ({96'd0, wr_data}),
        .rdata       ({unused_word, unused_leaf_base, leaf_base, unused_child_base, child_base, leaf_vec, child_vec})
      );
    end else begin : memory
      wire [95:0] unused_word;

      urpf_ram_64x256 u_node_ram (
        .clk         (clk),
        .test_enable (test_enable),
        .ce          (enable),
        .we          (write),
        .addr        (address),
        .wdata       ({96'd0, wr_data}),
        .rdata       ({unused_word, unused_leaf_base, leaf_base, unused_child_base, child_base, leaf_vec, child_vec})
      );
    end
  endgenerate

  // MASK DECODE
  // The bit position b is decoded one cycle ahead of the read into group and bit fields, so that
  // the read cycle only combines registered terms. A lookup that does not read this level gets
  // empty group fields, so it counts nothing and carries its result through the base. Group 7 and
  // bit 7 of a group never lie wholly below b, so they have no below field.
  wire [5:0] position = key_in[6*(10-LEVEL)-1 -: 6];
  wire [6:0] group_below;
  wire [7:0] group_at;
  wire [6:0] bit_below;

  genvar field;

  generate
    for (field = 0; field < 8; field = field + 1) begin : decode
      localparam [2:0] NUMBER = field;

      assign group_at[field] = walk_in & (NUMBER == position[5:3]);

      if (field < 7) begin : below_field
        assign group_below[field] = walk_in & (NUMBER < position[5:3]);
        assign bit_below[field]   = NUMBER < position[2:0];
      end
    end
  endgenerate

  reg [6:0] read_group_below;                 // whole group below b
  reg [7:0] read_group_at;                    // group that holds b
  reg [6:0] read_bit_below;                   // bits below b within its group

  always @(posedge clk) begin
    if (rst) begin
      read_group_below <= 7'd0;
      read_group_at    <= 8'd0;
    end else begin
      read_group_below <= group_below;
      read_group_at    <= group_at;
    end
  end

  always @(posedge clk) begin
    read_bit_below <= bit_below;
  end

  // READ STAGE
  reg                  read_valid;
  reg                  read_token;
  reg                  read_walk;
  reg                  read_in_trie;
  reg [1:0]            read_mode;
  reg [15:0]           read_iif;
  reg [15:0]           read_tag;
  reg [INDEX_BITS-1:0] read_result;

  always @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_token <= 1'b0;
      read_walk  <= 1'b0;
    end else begin
      read_valid <= valid_in;
      read_token <= token_in;
      read_walk  <= walk_in;
    end
  end

  always @(posedge clk) begin
    read_in_trie <= in_trie_in | walk_in;
    read_mode    <= mode_in;
    read_iif     <= iif_in;
    read_tag     <= tag_in;
    read_result  <= result_in;
  end

  // MASK
  wire [7:0]  group_below_all = {1'b0, read_group_below};
  wire [7:0]  bit_below_all   = {1'b0, read_bit_below};
  wire [63:0] below;

  genvar bit_index;

  generate
    for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin : mask
      assign below[bit_index] = group_below_all[bit_index/8] | (read_group_at[bit_index/8] & bit_below_all[bit_index%8]);
    end
  endgenerate

  // CHILD SELECT
  // The child bit is never taken at the lookup's last level (9, or 4 for IPv4), where a set child
  // bit is read as a leaf.
  wire child;

  generate
    if (LEVEL == 9) begin : leaf_only
      assign child = 1'b0;
    end else begin : child_select
      wire       ipv4_end;
      wire [7:0] bit_at;
      wire [63:0] at;
      reg  [7:0] read_bit_at;                 // b within its group

      if (LEVEL == 4) begin : family_end
        assign ipv4_end = ~key_in[KEY_WIDTH-1];
      end else begin : no_family_end
        assign ipv4_end = 1'b0;
      end

      for (field = 0; field < 8; field = field + 1) begin : decode
        localparam [2:0] NUMBER = field;

        assign bit_at[field] = (NUMBER == position[2:0]) & ~ipv4_end;
      end

      always @(posedge clk) begin
        read_bit_at <= bit_at;
      end

      for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin : select
        assign at[bit_index] = read_group_at[bit_index/8] & read_bit_at[bit_index%8];
      end

      assign child = |(child_vec & at);
    end
  endgenerate

  // PARTIAL COUNTS
  // Both vectors are counted while the child bit is still being found, and the bit then picks one
  // set of counts, which keeps the child bit's fanout off the path through the counts.
  function [3:0] count8;
    input [7:0] bits;
    reg   [1:0] pair0;
    reg   [1:0] pair1;
    reg   [1:0] pair2;
    reg   [1:0] pair3;
    begin
      pair0  = {1'b0, bits[0]} + {1'b0, bits[1]};
      pair1  = {1'b0, bits[2]} + {1'b0, bits[3]};
      pair2  = {1'b0, bits[4]} + {1'b0, bits[5]};
      pair3  = {1'b0, bits[6]} + {1'b0, bits[7]};
      count8 = ({2'd0, pair0} + {2'd0, pair1}) + ({2'd0, pair2} + {2'd0, pair3});
    end
  endfunction

  wire [63:0] child_counted = child_vec & below;
  wire [63:0] leaf_counted  = leaf_vec & below;
  wire [31:0] child_partial;
  wire [31:0] leaf_partial;

  genvar group;

  generate
    for (group = 0; group < 8; group = group + 1) begin : partial_count
      assign child_partial[4*group +: 4] = count8(child_counted[8*group +: 8]);
      assign leaf_partial[4*group +: 4]  = count8(leaf_counted[8*group +: 8]);
    end
  endgenerate

  // Synthesis shares one set of counters between the two vectors when the pick is a plain mux, which puts
  // the child bit ahead of the counts. The pick is written as gates to keep the counts apart.
  wire [31:0] partial = (child_partial & {32{child}}) | (leaf_partial & {32{~child}});
  wire [INDEX_BITS-1:0] base = ~read_walk ? read_result : child ? child_base : leaf_base;

  // COUNT STAGE
  reg                  count_valid;
  reg                  count_token;
  reg                  count_descend;         // lookup reads the next level
  reg                  count_in_trie;
  reg [1:0]            count_mode;
  reg [15:0]           count_iif;
  reg [15:0]           count_tag;
  reg [31:0]           count_partial;
  reg [INDEX_BITS-1:0] count_base;

  always @(posedge clk) begin
    if (rst) begin
      count_valid   <= 1'b0;
      count_token   <= 1'b0;
      count_descend <= 1'b0;
    end else begin
      count_valid   <= read_valid;
      count_token   <= read_token;
      count_descend <= child;
    end
  end

  always @(posedge clk) begin
    count_in_trie <= read_in_trie;
    count_mode    <= read_mode;
    count_iif     <= read_iif;
    count_tag     <= read_tag;
    count_partial <= partial;
    count_base    <= base;
  end

  // KEY PIPELINE
  generate
    if (LEVEL < 9) begin : key_pipe
      wire [REST_WIDTH-1:0] rest;
      reg  [REST_WIDTH-1:0] read_key;
      reg  [REST_WIDTH-1:0] count_key;

      if (LEVEL <= 3) begin : with_family
        assign rest = {key_in[KEY_WIDTH-1], key_in[REST_WIDTH-2:0]};
      end else begin : without_family
        assign rest = key_in[REST_WIDTH-1:0];
      end

      always @(posedge clk) begin
        read_key  <= rest;
        count_key <= read_key;
      end

      assign key_out = count_key;
    end else begin : key_end
      assign key_out = 1'b0;
    end
  endgenerate

  // NEXT INDEX
  // The sum is as wide as a leaf index, because node and leaf indices wrap at the table sizes. The
  // next level's address pins take the low bits straight from the adder.
  wire [4:0]  pair0 = {1'b0, count_partial[3:0]}   + {1'b0, count_partial[7:4]};
  wire [4:0]  pair1 = {1'b0, count_partial[11:8]}  + {1'b0, count_partial[15:12]};
  wire [4:0]  pair2 = {1'b0, count_partial[19:16]} + {1'b0, count_partial[23:20]};
  wire [4:0]  pair3 = {1'b0, count_partial[27:24]} + {1'b0, count_partial[31:28]};
  wire [6:0]  count = ({2'd0, pair0} + {2'd0, pair1}) + ({2'd0, pair2} + {2'd0, pair3});
  wire [INDEX_BITS-1:0] sum = count_base + {{(INDEX_BITS-7){1'b0}}, count};

  assign valid_out   = count_valid;
  assign token_out   = count_token;
  assign mode_out    = count_mode;
  assign iif_out     = count_iif;
  assign tag_out     = count_tag;
  assign in_trie_out = count_in_trie;
  assign walk_out    = count_descend;
  assign result_out  = sum;

endmodule
