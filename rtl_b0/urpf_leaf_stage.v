// Leaf table read and slot select.
module urpf_leaf_stage (
  input  wire        clk,               // clk_core
  input  wire        rst,

  // FROM LEVEL 9
  input  wire        valid_in,
  input  wire        token_in,
  input  wire [1:0]  mode_in,
  input  wire [15:0] iif_in,
  input  wire [15:0] tag_in,
  input  wire        in_trie_in,        // result is a leaf index, else the DP leaf value
  input  wire [11:0] result_in,

  // WRITE BUS
  input  wire [3:0]  wr_target,
  input  wire [9:0]  wr_addr,           // bank in bits 9:8
  input  wire [63:0] wr_data,

  // TO THE SET STAGE
  output wire        valid_out,
  output wire        token_out,
  output wire [1:0]  mode_out,
  output wire [15:0] iif_out,
  output wire [15:0] tag_out,
  output wire [11:0] value_out
);

  localparam [3:0] TARGET = 4'd10;

  // MACRO ACCESS
  // Leaf i lies in bank i[11:10], word i[9:2], and only that bank is enabled.
  wire       read    = valid_in & in_trie_in;
  wire       write   = token_in & (wr_target == TARGET);
  wire [7:0] address = write ? wr_addr[7:0] : result_in[9:2];

  wire [3:0] bank_read;
  wire [3:0] bank_write;

  assign bank_read[0]  = read & (result_in[11:10] == 2'd0);
  assign bank_read[1]  = read & (result_in[11:10] == 2'd1);
  assign bank_read[2]  = read & (result_in[11:10] == 2'd2);
  assign bank_read[3]  = read & (result_in[11:10] == 2'd3);
  assign bank_write[0] = write & (wr_addr[9:8] == 2'd0);
  assign bank_write[1] = write & (wr_addr[9:8] == 2'd1);
  assign bank_write[2] = write & (wr_addr[9:8] == 2'd2);
  assign bank_write[3] = write & (wr_addr[9:8] == 2'd3);

  wire [63:0] word0;
  wire [63:0] word1;
  wire [63:0] word2;
  wire [63:0] word3;

  urpf_ram_256x64 u_bank0 (
    .clk          (clk),
    .clock_enable (read | write),
    .ce           (bank_read[0] | bank_write[0]),
    .we           (bank_write[0]),
    .addr         (address),
    .wdata        (wr_data),
    .rdata        (word0)
  );

  urpf_ram_256x64 u_bank1 (
    .clk          (clk),
    .clock_enable (read | write),
    .ce           (bank_read[1] | bank_write[1]),
    .we           (bank_write[1]),
    .addr         (address),
    .wdata        (wr_data),
    .rdata        (word1)
  );

  urpf_ram_256x64 u_bank2 (
    .clk          (clk),
    .clock_enable (read | write),
    .ce           (bank_read[2] | bank_write[2]),
    .we           (bank_write[2]),
    .addr         (address),
    .wdata        (wr_data),
    .rdata        (word2)
  );

  urpf_ram_256x64 u_bank3 (
    .clk          (clk),
    .clock_enable (read | write),
    .ce           (bank_read[3] | bank_write[3]),
    .we           (bank_write[3]),
    .addr         (address),
    .wdata        (wr_data),
    .rdata        (word3)
  );

  // READ STAGE
  reg        read_valid;
  reg        read_token;
  reg [1:0]  read_mode;
  reg [15:0] read_iif;
  reg [15:0] read_tag;
  reg        read_in_trie;
  reg [11:0] read_result;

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
  reg [63:0] word;

  always @(*) begin
    case (read_result[11:10])
      2'd0:    word = word0;
      2'd1:    word = word1;
      2'd2:    word = word2;
      default: word = word3;
    endcase
  end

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
    value      <= read_in_trie ? leaf : read_result;
  end

  assign valid_out = value_valid;
  assign token_out = value_token;
  assign mode_out  = value_mode;
  assign iif_out   = value_iif;
  assign tag_out   = value_tag;
  assign value_out = value;

endmodule
