// Direct-pointing table read and entry select.
module urpf_dp_stage (
  input  wire          clk,             // clk_core
  input  wire          rst,
  input  wire          test_enable,     // scan_en

  // FROM THE INGRESS REGISTER
  input  wire          valid_in,
  input  wire          token_in,
  input  wire [1:0]    mode_in,
  input  wire [15:0]   iif_in,
  input  wire [15:0]   tag_in,
  input  wire [128:63] key_in,

  // WRITE BUS
  input  wire [3:0]    wr_target,
  input  wire [10:0]   wr_addr,
  input  wire [38:0]   wr_data,

  // TO LEVEL 1
  output wire          valid_out,
  output wire          token_out,
  output wire [1:0]    mode_out,
  output wire [15:0]   iif_out,
  output wire [15:0]   tag_out,
  output wire [54:0]   key_out,         // {family, key[116:63]}
  output wire          walk_out,        // entry points to a level-1 node
  output wire [11:0]   result_out       // leaf value, or the node index in bits 7:0
);

  localparam [3:0] TARGET = 4'd0;

  // MACRO ACCESS
  wire        write   = token_in & (wr_target == TARGET);
  wire        enable  = (valid_in & (mode_in != 2'd0)) | write;
  wire [10:0] address = write ? wr_addr : key_in[128:118];

  wire        pointer0;
  wire        pointer1;
  wire [11:0] value0;
  wire [11:0] value1;
  wire [5:0]  unused_entry0;
  wire [5:0]  unused_entry1;
  wire        unused_spare;

  urpf_ram_2048x39 u_ram (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (enable),
    .we          (write),
    .addr        (address),
    .wdata       (wr_data),
    .rdata       ({unused_spare, pointer1, unused_entry1, value1, pointer0, unused_entry0, value0})
  );

  // READ STAGE
  reg        read_valid;
  reg        read_token;
  reg [1:0]  read_mode;
  reg [15:0] read_iif;
  reg [15:0] read_tag;
  reg        read_select;               // key bit 117 picks the entry within the word
  reg [54:0] read_key;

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
    read_mode   <= mode_in;
    read_iif    <= iif_in;
    read_tag    <= tag_in;
    read_select <= key_in[117];
    read_key    <= {key_in[128], key_in[116:63]};
  end

  // ENTRY SELECT
  // The entry drives the level-1 address pins directly, and level 1 registers it.
  wire pointer = read_select ? pointer1 : pointer0;

  assign valid_out  = read_valid;
  assign token_out  = read_token;
  assign mode_out   = read_mode;
  assign iif_out    = read_iif;
  assign tag_out    = read_tag;
  assign key_out    = read_key;
  assign walk_out   = read_valid & (read_mode != 2'd0) & pointer;
  assign result_out = read_select ? value1 : value0;

endmodule
