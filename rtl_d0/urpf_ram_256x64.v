// Wrapper of the 256x64 SRAM macro, whose clock stops in cycles with no access to its stage.
module urpf_ram_256x64 (
  input  wire        clk,
  input  wire        test_enable,       // scan_en
  input  wire        clock_enable,      // any access to the stage this cycle
  input  wire        ce,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [63:0] wdata,
  output wire [63:0] rdata
);

  wire macro_clk;

  // The macro's clock pin draws power on every edge even with ce_in low, so idle cycles get no edge. The bank
  // select reaches ce late in the cycle, so the gate takes the stage's access instead, and ce_in stays exact.
  urpf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gclk        (macro_clk)
  );

  // Shift mode opens the gate, so the enables are held low there and the macro keeps its contents.
  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce & ~test_enable),
    .we_in   (we & ~test_enable),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
