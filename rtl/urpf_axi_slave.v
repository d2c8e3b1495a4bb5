// AXI4-Lite slave of the control registers.
module urpf_axi_slave (
  input  wire        clk,             // clk_ctrl
  input  wire        rst,

  // AXI4-LITE PORT
  input  wire        s_axi_awvalid,
  output wire        s_axi_awready,
  input  wire [11:2] s_axi_awaddr,
  input  wire        s_axi_wvalid,
  output wire        s_axi_wready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  output wire        s_axi_bvalid,
  input  wire        s_axi_bready,
  output wire [1:0]  s_axi_bresp,
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,
  input  wire [11:2] s_axi_araddr,
  output wire        s_axi_rvalid,
  input  wire        s_axi_rready,
  output wire [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,

  // REGISTER FILE
  output wire        write_accept,    // write taken at this edge
  output wire [11:2] write_address,
  output wire [31:0] write_data,
  output wire [3:0]  write_strobe,
  input  wire        write_error,     // outcome, one cycle after write_accept
  output wire        read_accept,     // read taken at this edge
  output wire [11:2] read_address,
  input  wire [31:0] read_data,       // one cycle after read_accept
  input  wire        read_error
);

  localparam [1:0] OKAY   = 2'b00;
  localparam [1:0] SLVERR = 2'b10;

  reg        awready_q;              // also stands for wready
  reg        write_step_q;           // register file acts on the write
  reg        bvalid_q;
  reg [1:0]  bresp_q;
  reg        arready_q;
  reg        read_step_q;            // register file drives the read data
  reg        rvalid_q;
  reg [31:0] rdata_q;
  reg [1:0]  rresp_q;

  // Every output is gated by the reset. No handshake is then offered from the edge at which the reset rises.
  assign s_axi_awready = awready_q & ~rst;
  assign s_axi_wready  = awready_q & ~rst;
  assign s_axi_bvalid  = bvalid_q & ~rst;
  assign s_axi_bresp   = bresp_q & {2{~rst}};
  assign s_axi_arready = arready_q & ~rst;
  assign s_axi_rvalid  = rvalid_q & ~rst;
  assign s_axi_rdata   = rdata_q & {32{~rst}};
  assign s_axi_rresp   = rresp_q & {2{~rst}};

  // WRITE CHANNELS
  // The ready pair rises only after both valids are seen, which takes address and data together.
  assign write_accept  = s_axi_awready & s_axi_awvalid & s_axi_wvalid;
  assign write_address = s_axi_awaddr;
  assign write_data    = s_axi_wdata;
  assign write_strobe  = s_axi_wstrb;

  wire write_idle = ~awready_q & ~write_step_q & (~bvalid_q | s_axi_bready);

  always @(posedge clk) begin
    if (rst) begin
      awready_q    <= 1'b0;
      write_step_q <= 1'b0;
      bvalid_q     <= 1'b0;
      bresp_q      <= OKAY;
    end else begin
      awready_q    <= write_idle & s_axi_awvalid & s_axi_wvalid;
      write_step_q <= write_accept;
      if (write_step_q) begin
        bvalid_q <= 1'b1;
        bresp_q  <= write_error ? SLVERR : OKAY;
      end else if (s_axi_bready) begin
        bvalid_q <= 1'b0;
        bresp_q  <= OKAY;
      end
    end
  end

  // READ CHANNELS
  assign read_accept  = s_axi_arready & s_axi_arvalid;
  assign read_address = s_axi_araddr;

  wire read_idle = ~arready_q & ~read_step_q & (~rvalid_q | s_axi_rready);

  always @(posedge clk) begin
    if (rst) begin
      arready_q   <= 1'b0;
      read_step_q <= 1'b0;
      rvalid_q    <= 1'b0;
      rdata_q     <= 32'd0;
      rresp_q     <= OKAY;
    end else begin
      arready_q   <= read_idle & s_axi_arvalid;
      read_step_q <= read_accept;
      if (read_step_q) begin
        rvalid_q <= 1'b1;
        rdata_q  <= read_data;
        rresp_q  <= read_error ? SLVERR : OKAY;
      end else if (s_axi_rready) begin
        rvalid_q <= 1'b0;
        rdata_q  <= 32'd0;
        rresp_q  <= OKAY;
      end
    end
  end

endmodule
