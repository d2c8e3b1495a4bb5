// Behavioural model of the 2048x39 single-port SRAM macro.
module fakeram7_2048x39 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [10:0] addr_in,
  input  wire [38:0] wd_in,
  output reg  [38:0] rd_out
);

  reg [38:0] mem [0:2047];

  integer word;

  // READ
  // Read data is defined only after a read cycle, so it goes unknown after a write or an idle cycle.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0)
      rd_out <= mem[addr_in];
    else
      rd_out <= {39{1'bx}};
  end

  // WRITE
  // A write stores the word as given. An unknown enable spoils the addressed word, and an unknown
  // address spoils every word, because the write may have hit any of them.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (^addr_in === 1'bx) begin
        for (word = 0; word < 2048; word = word + 1)
          mem[word] <= {39{1'bx}};
      end else if (ce_in === 1'b1 && we_in === 1'b1) begin
        mem[addr_in] <= wd_in;
      end else begin
        mem[addr_in] <= {39{1'bx}};
      end
    end
  end

  // IDLE WINDOW
  // The testbench holds scan_en high between the times that these plusargs give, so an enable that is not
  // low at a clock edge in that window is an error. Without them nothing is checked.
`ifndef SYNTHESIS
  integer idle_from_ns;
  integer idle_to_ns;

  initial begin
    if (!$value$plusargs("macro_idle_from_ns=%d", idle_from_ns)) idle_from_ns = -1;
    if (!$value$plusargs("macro_idle_to_ns=%d", idle_to_ns)) idle_to_ns = -1;
  end

  always @(posedge clk) begin
    if (idle_from_ns >= 0 && $realtime > idle_from_ns * 1.0ns && $realtime < idle_to_ns * 1.0ns &&
        (ce_in !== 1'b0 || we_in !== 1'b0))
      $error("ce_in %b we_in %b in the idle window", ce_in, we_in);
  end
`endif

endmodule
