// Lookup ingress register and write slot arbiter.
module urpf_ingress (
  input  wire          clk,             // clk_core
  input  wire          rst,
  input  wire          enable,          // CTRL.enable from clk_ctrl

  // LOOKUP REQUEST
  input  wire          lkup_valid,
  output wire          lkup_ready,
  input  wire [127:63] lkup_addr,       // lower bits lie past level 9
  input  wire          lkup_family,
  input  wire [15:0]   lkup_iif,
  input  wire [1:0]    lkup_mode,
  input  wire [15:0]   lkup_tag,

  // WRITE SLOTS
  input  wire          slot_req,
  output wire          slot_grant,      // the token is taken at the end of this cycle

  // TO THE DP STAGE
  output wire          valid_out,
  output wire          token_out,
  output wire [1:0]    mode_out,        // off while the block is disabled
  output wire [15:0]   iif_out,
  output wire [15:0]   tag_out,
  output wire [128:63] key_out          // {family, address}
);

  // SLOT ARBITER
  // The grant lasts one cycle, and the update unit drops its request at the edge that takes the
  // token, so every request gets exactly one slot.
  reg grant_q;

  always @(posedge clk) begin
    if (rst)
      grant_q <= 1'b0;
    else
      grant_q <= slot_req & ~grant_q;
  end

  assign slot_grant = grant_q;
  assign lkup_ready = ~grant_q & ~rst;

  // INGRESS REGISTER
  // IPv4 lookups end at level 4 at the latest, so only the three address bits below bit 96
  // that level 4 reads need clearing.
  reg          ingress_valid;
  reg          ingress_token;
  reg [1:0]    ingress_mode;
  reg [15:0]   ingress_iif;
  reg [15:0]   ingress_tag;
  reg [128:63] ingress_key;

  always @(posedge clk) begin
    if (rst) begin
      ingress_valid <= 1'b0;
      ingress_token <= 1'b0;
    end else begin
      ingress_valid <= lkup_valid & lkup_ready;
      ingress_token <= grant_q;
    end
  end

  always @(posedge clk) begin
    ingress_mode <= enable ? lkup_mode : 2'd0;
    ingress_iif  <= lkup_iif;
    ingress_tag  <= lkup_tag;
    ingress_key  <= {lkup_family, lkup_addr[127:96], lkup_addr[95:93] & {3{lkup_family}}, lkup_addr[92:63]};
  end

  assign valid_out = ingress_valid;
  assign token_out = ingress_token;
  assign mode_out  = ingress_mode;
  assign iif_out   = ingress_iif;
  assign tag_out   = ingress_tag;
  assign key_out   = ingress_key;

endmodule
