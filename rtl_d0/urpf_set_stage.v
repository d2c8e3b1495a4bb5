// Interface set read and match against the ingress interface.
module urpf_set_stage (
  input  wire        clk,               // clk_core
  input  wire        rst,
  input  wire        test_enable,       // scan_en

  // FROM THE LEAF STAGE
  input  wire        valid_in,
  input  wire        token_in,
  input  wire [1:0]  mode_in,
  input  wire [15:0] iif_in,
  input  wire [15:0] tag_in,
  input  wire [11:0] value_in,          // leaf value: set index, or no route from 512 up

  // WRITE BUS
  input  wire [3:0]  wr_target,
  input  wire [8:0]  wr_addr,           // bank in bit 8
  input  wire [63:0] wr_data,

  // TO THE VERDICT
  output wire        valid_out,
  output wire [1:0]  mode_out,
  output wire [15:0] tag_out,
  output wire        route_out,
  output wire        null_route_out,    // checking lookup on set 0
  output wire [3:0]  match_out,         // slot k is not empty and equals the iif
  output wire        empty_out          // checking lookup on another set with all slots empty
);

  localparam [3:0] TARGET = 4'd11;

  // MACRO ACCESS
  // Set s lies in bank s[8], word s[7:0]. Set 0 decides the verdict by its index alone, so it
  // is never read.
  wire       active   = mode_in != 2'd0;
  wire       route    = value_in[11:9] == 3'd0;
  wire       null_set = value_in[8:0] == 9'd0;
  wire       read     = valid_in & active & route & ~null_set;
  wire       write    = token_in & (wr_target == TARGET);
  wire       stage_access = (valid_in & active) | write;   // holds every read and write of both banks
  wire [7:0] address  = write ? wr_addr[7:0] : value_in[7:0];

  wire       read0  = read & ~value_in[8];
  wire       read1  = read & value_in[8];
  wire       write0 = write & ~wr_addr[8];
  wire       write1 = write & wr_addr[8];

  wire [63:0] word0;
  wire [63:0] word1;

  urpf_ram_256x64 u_bank0 (
    .clk          (clk),
    .test_enable  (test_enable),
    .clock_enable (stage_access),
    .ce           (read0 | write0),
    .we           (write0),
    .addr         (address),
    .wdata        (wr_data),
    .rdata        (word0)
  );

  urpf_ram_256x64 u_bank1 (
    .clk          (clk),
    .test_enable  (test_enable),
    .clock_enable (stage_access),
    .ce           (read1 | write1),
    .we           (write1),
    .addr         (address),
    .wdata        (wr_data),
    .rdata        (word1)
  );

  // READ STAGE
  reg        read_valid;
  reg [1:0]  read_mode;
  reg [15:0] read_tag;
  reg [15:0] read_iif;
  reg        read_route;
  reg        read_null_route;
  reg        read_bank;
  reg        read_set;                  // set word is valid in this cycle
  reg        read_compare;              // set is read and the iif can match

  always @(posedge clk) begin
    if (rst)
      read_valid <= 1'b0;
    else
      read_valid <= valid_in;
  end

  always @(posedge clk) begin
    read_mode       <= mode_in;
    read_tag        <= tag_in;
    read_iif        <= iif_in;
    read_route      <= route;
    read_null_route <= active & route & null_set;
    read_bank       <= value_in[8];
    read_set        <= read;
    read_compare    <= read & (iif_in != 16'd0);
  end

  // MATCH
  wire [63:0] word = read_bank ? word1 : word0;
  wire [3:0]  match;

  assign match[0] = read_compare & (word[15:0] == read_iif);
  assign match[1] = read_compare & (word[31:16] == read_iif);
  assign match[2] = read_compare & (word[47:32] == read_iif);
  assign match[3] = read_compare & (word[63:48] == read_iif);

  wire empty = read_set & (word == 64'd0);

  // CHECK STAGE
  reg        check_valid;
  reg [1:0]  check_mode;
  reg [15:0] check_tag;
  reg        check_route;
  reg        check_null_route;
  reg [3:0]  check_match;
  reg        check_empty;

  always @(posedge clk) begin
    if (rst)
      check_valid <= 1'b0;
    else
      check_valid <= read_valid;
  end

  always @(posedge clk) begin
    check_mode       <= read_mode;
    check_tag        <= read_tag;
    check_route      <= read_route;
    check_null_route <= read_null_route;
    check_match      <= match;
    check_empty      <= empty;
  end

  assign valid_out      = check_valid;
  assign mode_out       = check_mode;
  assign tag_out        = check_tag;
  assign route_out      = check_route;
  assign null_route_out = check_null_route;
  assign match_out      = check_match;
  assign empty_out      = check_empty;

endmodule
