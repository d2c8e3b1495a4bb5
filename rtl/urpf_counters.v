// Event counters of the lookup pipeline and the update unit.
module urpf_counters (
  input  wire        clk,             // clk_core
  input  wire        rst,
  input  wire        test_enable,     // scan_en, for the clock gates

  input  wire        ev_lookup,
  input  wire        ev_pass,
  input  wire        ev_fail,
  input  wire        ev_null,
  input  wire        ev_empty,
  input  wire        ev_write,

  output wire [47:0] count_lookup,
  output wire [47:0] count_pass,
  output wire [47:0] count_fail,
  output wire [47:0] count_null,
  output wire [47:0] count_empty,
  output wire [47:0] count_write
);

  // EVENT REGISTERS
  reg ev_lookup_q;
  reg ev_pass_q;
  reg ev_fail_q;
  reg ev_null_q;
  reg ev_empty_q;
  reg ev_write_q;

  always @(posedge clk) begin
    if (rst) begin
      ev_lookup_q <= 1'b0;
      ev_pass_q   <= 1'b0;
      ev_fail_q   <= 1'b0;
      ev_null_q   <= 1'b0;
      ev_empty_q  <= 1'b0;
      ev_write_q  <= 1'b0;
    end else begin
      ev_lookup_q <= ev_lookup;
      ev_pass_q   <= ev_pass;
      ev_fail_q   <= ev_fail;
      ev_null_q   <= ev_null;
      ev_empty_q  <= ev_empty;
      ev_write_q  <= ev_write;
    end
  end

  wire [5:0]  events = {ev_write_q, ev_empty_q, ev_null_q, ev_fail_q, ev_pass_q, ev_lookup_q};
  wire [47:0] counts [0:5];

  // COUNTERS
  // The high word is clocked only on a carry out of the low word, and during reset so that it clears.
  genvar n;
  generate
    for (n = 0; n < 6; n = n + 1) begin : g_counter
      reg  [31:0] low_q;
      reg  [15:0] high_q;
      wire        carry = events[n] & (&low_q);
      wire        high_clk;

      always @(posedge clk) begin
        if (rst)
          low_q <= 32'd0;
        else if (events[n])
          low_q <= low_q + 32'd1;
      end

      urpf_clock_gate u_high_gate (
        .clk         (clk),
        .enable      (rst | carry),
        .test_enable (test_enable),
        .gclk        (high_clk)
      );

      always @(posedge high_clk) begin
        if (rst)
          high_q <= 16'd0;
        else
          high_q <= high_q + 16'd1;
      end

      assign counts[n] = {high_q, low_q};
    end
  endgenerate

  assign count_lookup = counts[0];
  assign count_pass   = counts[1];
  assign count_fail   = counts[2];
  assign count_null   = counts[3];
  assign count_empty  = counts[4];
  assign count_write  = counts[5];

endmodule
