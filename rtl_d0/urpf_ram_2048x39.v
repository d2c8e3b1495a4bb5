// Wrapper of the 2048x39 SRAM macro, whose clock stops in idle cycles.
module urpf_ram_2048x39 (
  input  wire        clk,
  input  wire        test_enable,       // scan_en
  input  wire        ce,
  input  wire        we,
  input  wire [10:0] addr,
  input  wire [38:0] wdata,
  output wire [38:0] rdata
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
  fakeram7_2048x39 u_macro (
    .clk     (macro_clk),
    .ce_in   (~test_enable),
    .we_in   (we & ~test_enable),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
