// Verdict, output registers and counter events.
module urpf_verdict (
  input  wire        clk,               // clk_core
  input  wire        rst,

  // FROM THE SET STAGE
  input  wire        valid_in,
  input  wire [1:0]  mode_in,
  input  wire [15:0] tag_in,
  input  wire        route_in,
  input  wire        null_route_in,
  input  wire [3:0]  match_in,
  input  wire        empty_in,

  // VERDICT PORT
  output wire        vrd_valid,
  output wire        vrd_pass,
  output wire [15:0] vrd_tag,

  // COUNTER EVENTS
  output wire        ev_lookup,
  output wire        ev_pass,
  output wire        ev_fail,
  output wire        ev_null,
  output wire        ev_empty
);

  localparam [1:0] MODE_OFF      = 2'd0;
  localparam [1:0] MODE_STRICT   = 2'd1;
  localparam [1:0] MODE_FEASIBLE = 2'd2;
  localparam [1:0] MODE_LOOSE    = 2'd3;

  // VERDICT
  // A match is only raised for a set that was read, so set 0 and no route fail strict and
  // feasible lookups without a term of their own.
  wire pass = (mode_in == MODE_OFF)
            | ((mode_in == MODE_STRICT) & match_in[0])
            | ((mode_in == MODE_FEASIBLE) & (|match_in))
            | ((mode_in == MODE_LOOSE) & route_in);

  // OUTPUT REGISTERS
  reg        out_valid;
  reg        out_pass;
  reg [15:0] out_tag;
  reg        out_null_route;
  reg        out_empty;

  always @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= valid_in;
  end

  always @(posedge clk) begin
    out_pass       <= pass;
    out_tag        <= tag_in;
    out_null_route <= null_route_in;
    out_empty      <= empty_in;
  end

  // The outputs drop with the synchronized reset, one edge before out_valid clears.
  assign vrd_valid = out_valid & ~rst;
  assign vrd_pass  = out_pass & vrd_valid;
  assign vrd_tag   = out_tag & {16{vrd_valid}};

  assign ev_lookup = out_valid;
  assign ev_pass   = out_valid & out_pass;
  assign ev_fail   = out_valid & ~out_pass;
  assign ev_null   = out_valid & out_null_route;
  assign ev_empty  = out_valid & out_empty;

endmodule
