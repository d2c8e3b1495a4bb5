// Wrapper of the 256x128 SRAM macro, whose clock stops in idle cycles.
module urpf_ram_256x128 (
  input  wire         clk,
  input  wire         test_enable,       // scan_en
  input  wire         ce,
  input  wire         we,
  input  wire [7:0]   addr,
  input  wire [127:0] wdata,
  output wire [127:0] rdata
);

  wire macro_clk;

  // The macro's clock pin draws power on every edge even with ce_in low, so idle cycles get no edge.
  urpf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gclk        (macro_clk)
  );

  // Shift mode opens the gate, so the enables are held low there and the macro keeps its contents.
  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (~test_enable),
    .we_in   (we & ~test_enable),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
