// Leaf table read and slot select.
module urpf_leaf_stage #(
  parameter  LEAVES     = 8192,
  localparam INDEX_BITS = $clog2(LEAVES),
  localparam BANKS      = LEAVES / 1024             // four or eight banks of 1,024 leaves
) (
  input  wire                  clk,                 // clk_core
  input  wire                  rst,
  input  wire                  test_enable,         // scan_en

  // FROM LEVEL 9
  input  wire                  valid_in,
  input  wire                  token_in,
  input  wire [1:0]            mode_in,
  input  wire [15:0]           iif_in,
  input  wire [15:0]           tag_in,
  input  wire                  in_trie_in,          // result is a leaf index, else the DP leaf value
  input  wire [INDEX_BITS-1:0] result_in,

  // WRITE BUS
  input  wire [3:0]            wr_target,
  input  wire [INDEX_BITS-3:0] wr_addr,             // bank from bit 8 up
  input  wire [63:0]           wr_data,

  // TO THE SET STAGE
  output wire                  valid_out,
  output wire                  token_out,
  output wire [1:0]            mode_out,
  output wire [15:0]           iif_out,
  output wire [15:0]           tag_out,
  output wire [11:0]           value_out
);

  localparam [3:0] TARGET = 4'd10;

  // MACRO ACCESS
  // Leaf i lies in bank i[12:10] (i[11:10] with four banks), word i[9:2], and only that bank is enabled.
  wire       read    = valid_in & in_trie_in;
  wire       write   = token_in & (wr_target == TARGET);
  wire [7:0] address = write ? wr_addr[7:0] : result_in[9:2];

  wire [BANKS-1:0] bank_read;
  wire [BANKS-1:0] bank_write;

  genvar bank;

  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : decode
      localparam [INDEX_BITS-11:0] NUMBER = bank;

      assign bank_read[bank]  = read & (result_in[INDEX_BITS-1:10] == NUMBER);
      assign bank_write[bank] = write & (wr_addr[INDEX_BITS-3:8] == NUMBER);
    end
  endgenerate

  // BANKS
  // The bank select comes from the top of level 9's sum, late in the cycle, so every bank's clock
  // gate takes any access to the stage and ce keeps the bank's own enable.
  wire                stage_access = read | write;
  wire [64*BANKS-1:0] words;

  urpf_ram_256x64 u_bank0 (
    .clk          (clk),
    .test_enable  (test_enable),
    .clock_enable (stage_access),
    .ce           (bank_read[0] | bank_write[0]),
    .we           (bank_write[0]),
    .addr         (address),
    .wdata        (wr_data),
    .rdata        (words[0 +: 64])
  );

  urpf_ram_256x64 u_bank1 (
    .clk          (clk),
    .test_enable  (test_enable),
    .clock_enable (stage_access),
    .ce           (bank_read[1] | bank_write[1]),
    .we           (bank_write[1]),
    .addr         (address),
    .wdata        (wr_data),
    .rdata        (words[64 +: 64])
  );

  urpf_ram_256x64 u_bank2 (
    .clk          (clk),
    .test_enable  (test_enable),
    .clock_enable (stage_access),
    .ce           (bank_read[2] | bank_write[2]),
    .we           (bank_write[2]),
    .addr         (address),
    .wdata        (wr_data),
    .rdata        (words[128 +: 64])
  );

  urpf_ram_256x64 u_bank3 (
    .clk          (clk),
    .test_enable  (test_enable),
    .clock_enable (stage_access),
    .ce           (bank_read[3] | bank_write[3]),
    .we           (bank_write[3]),
    .addr         (address),
    .wdata        (wr_data),
    .rdata        (words[192 +: 64])
  );

  generate
    if (BANKS == 8) begin : upper_banks
      urpf_ram_256x64 u_bank4 (
        .clk          (clk),
        .test_enable  (test_enable),
        .clock_enable (stage_access),
        .ce           (bank_read[4] | bank_write[4]),
        .we           (bank_write[4]),
        .addr         (address),
        .wdata        (wr_data),
        .rdata        (words[256 +: 64])
      );

      urpf_ram_256x64 u_bank5 (
        .clk          (clk),
        .test_enable  (test_enable),
        .clock_enable (stage_access),
        .ce           (bank_read[5] | bank_write[5]),
        .we           (bank_write[5]),
        .addr         (address),
        .wdata        (wr_data),
        .rdata        (words[320 +: 64])
      );

      urpf_ram_256x64 u_bank6 (
        .clk          (clk),
        .test_enable  (test_enable),
        .clock_enable (stage_access),
        .ce           (bank_read[6] | bank_write[6]),
        .we           (bank_write[6]),
        .addr         (address),
        .wdata        (wr_data),
        .rdata        (words[384 +: 64])
      );

      urpf_ram_256x64 u_bank7 (
        .clk          (clk),
        .test_enable  (test_enable),
        .clock_enable (stage_access),
        .ce           (bank_read[7] | bank_write[7]),
        .we           (bank_write[7]),
        .addr         (address),
        .wdata        (wr_data),
        .rdata        (words[448 +: 64])
      );
    end
  endgenerate

  // READ STAGE
  reg                  read_valid;
  reg                  read_token;
  reg [1:0]            read_mode;
  reg [15:0]           read_iif;
  reg [15:0]           read_tag;
  reg                  read_in_trie;
  reg [INDEX_BITS-1:0] read_result;

  always @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_token <= 1'b0;
    end else begin
      read_valid <= valid_in;
      read_token <= token_in;
    end
  end

  always @(posedge clk) begin
    read_mode    <= mode_in;
    read_iif     <= iif_in;
    read_tag     <= tag_in;
    read_in_trie <= in_trie_in;
    read_result  <= result_in;
  end

  // SLOT SELECT
  // A leaf takes the low 12 bits of its 16-bit slot.
  wire [63:0] word = words[64*read_result[INDEX_BITS-1:10] +: 64];

  wire [11:0] leaf = word[16*read_result[1:0] +: 12];

  // VALUE STAGE
  reg        value_valid;
  reg        value_token;
  reg [1:0]  value_mode;
  reg [15:0] value_iif;
  reg [15:0] value_tag;
  reg [11:0] value;

  always @(posedge clk) begin
    if (rst) begin
      value_valid <= 1'b0;
      value_token <= 1'b0;
    end else begin
      value_valid <= read_valid;
      value_token <= read_token;
    end
  end

  always @(posedge clk) begin
    value_mode <= read_mode;
    value_iif  <= read_iif;
    value_tag  <= read_tag;
    value      <= read_in_trie ? leaf : read_result[11:0];
  end

  assign valid_out = value_valid;
  assign token_out = value_token;
  assign mode_out  = value_mode;
  assign iif_out   = value_iif;
  assign tag_out   = value_tag;
  assign value_out = value;

endmodule
