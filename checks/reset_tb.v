`timescale 1ns/1ps

module reset_tb;

  localparam CORE_RESET_CYCLES = 8;
  localparam CTRL_RESET_CYCLES = 4;
  localparam SYNC_EDGES        = 3;      // the synchronizer acts within three edges of its clock
  localparam IDLE_CYCLES       = 40;

  // PORTS
  // Handshake inputs are idle and every data input is unknown, so that no control output can take a
  // known value from the data.
  reg          clk_core = 1'b0;
  reg          clk_ctrl = 1'b0;
  reg          rst_core_n = 1'b0;
  reg          rst_ctrl_n = 1'b0;
  reg          lkup_valid = 1'b0;
  wire         lkup_ready;
  reg  [127:0] lkup_addr = {128{1'bx}};
  reg          lkup_family = 1'bx;
  reg  [15:0]  lkup_iif = {16{1'bx}};
  reg  [1:0]   lkup_mode = 2'bxx;
  reg  [15:0]  lkup_tag = {16{1'bx}};
  wire         vrd_valid;
  wire         vrd_pass;
  wire [15:0]  vrd_tag;
  reg          s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  reg  [11:0]  s_axi_awaddr = {12{1'bx}};
  reg          s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  reg  [31:0]  s_axi_wdata = {32{1'bx}};
  reg  [3:0]   s_axi_wstrb = 4'bxxxx;
  wire         s_axi_bvalid;
  reg          s_axi_bready = 1'b1;
  wire [1:0]   s_axi_bresp;
  reg          s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  reg  [11:0]  s_axi_araddr = {12{1'bx}};
  wire         s_axi_rvalid;
  reg          s_axi_rready = 1'b1;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;
  wire         irq;
  reg          scan_en = 1'b0;
  reg  [15:0]  scan_in = {16{1'bx}};
  wire [15:0]  scan_out;

  urpf dut (
    .clk_core      (clk_core),
    .clk_ctrl      (clk_ctrl),
    .rst_core_n    (rst_core_n),
    .rst_ctrl_n    (rst_ctrl_n),
    .lkup_valid    (lkup_valid),
    .lkup_ready    (lkup_ready),
    .lkup_addr     (lkup_addr),
    .lkup_family   (lkup_family),
    .lkup_iif      (lkup_iif),
    .lkup_mode     (lkup_mode),
    .lkup_tag      (lkup_tag),
    .vrd_valid     (vrd_valid),
    .vrd_pass      (vrd_pass),
    .vrd_tag       (vrd_tag),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // Both edges are made in one process, so the control clock rises in the same time step as every
  // other rising edge of the core clock.
  integer core_edges = 0;
  integer ctrl_edges = 0;

  initial begin
    forever begin
      #0.5;
      clk_core = 1'b1;
      if (core_edges % 2 == 0) begin
        clk_ctrl = 1'b1;
        ctrl_edges = ctrl_edges + 1;
      end else begin
        clk_ctrl = 1'b0;
      end
      core_edges = core_edges + 1;
      #0.5;
      clk_core = 1'b0;
    end
  end

  // CHECKS
  // Outputs are sampled a quarter cycle after each edge of the core clock. A domain is checked from
  // the point at which its synchronizer has acted, to the end of the run, and scan_out once both have.
  localparam OUTPUTS = 14;

  integer errors = 0;
  integer samples = 0;
  integer unknown_count [0:OUTPUTS-1];
  real    first_unknown [0:OUTPUTS-1];
  integer index;

  initial begin
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      unknown_count[index] = 0;
      first_unknown[index] = 0.0;
    end
  end

  function [8*16-1:0] output_name;
    input integer number;
    begin
      case (number)
        0:       output_name = "lkup_ready";
        1:       output_name = "vrd_valid";
        2:       output_name = "vrd_pass";
        3:       output_name = "vrd_tag";
        4:       output_name = "s_axi_awready";
        5:       output_name = "s_axi_wready";
        6:       output_name = "s_axi_bvalid";
        7:       output_name = "s_axi_bresp";
        8:       output_name = "s_axi_arready";
        9:       output_name = "s_axi_rvalid";
        10:      output_name = "s_axi_rresp";
        11:      output_name = "s_axi_rdata";
        12:      output_name = "irq";
        default: output_name = "scan_out";
      endcase
    end
  endfunction

  task check_known;
    input integer number;
    input         parity;
    begin
      if (parity !== 1'b0 && parity !== 1'b1) begin
        if (unknown_count[number] == 0) first_unknown[number] = $realtime;
        unknown_count[number] = unknown_count[number] + 1;
        errors = errors + 1;
      end
    end
  endtask

  always @(clk_core) begin
    #0.25;
    samples = samples + 1;
    if (core_edges >= SYNC_EDGES) begin
      check_known(0, ^lkup_ready);
      check_known(1, ^vrd_valid);
      check_known(2, ^vrd_pass);
      check_known(3, ^vrd_tag);
    end
    if (ctrl_edges >= SYNC_EDGES) begin
      check_known(4, ^s_axi_awready);
      check_known(5, ^s_axi_wready);
      check_known(6, ^s_axi_bvalid);
      check_known(7, ^s_axi_bresp);
      check_known(8, ^s_axi_arready);
      check_known(9, ^s_axi_rvalid);
      check_known(10, ^s_axi_rresp);
      check_known(11, ^s_axi_rdata);
      check_known(12, ^irq);
    end
    if (core_edges >= SYNC_EDGES && ctrl_edges >= SYNC_EDGES) begin
      check_known(13, ^scan_out);
    end
  end

  // RESET SEQUENCE
  // Both resets are low from the start, for their minimum lengths, which end together.
  real release_time = 0.0;

  initial begin
    wait (core_edges == CORE_RESET_CYCLES && ctrl_edges == CTRL_RESET_CYCLES);
    #0.25;
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    release_time = $realtime;
    repeat (IDLE_CYCLES) @(posedge clk_core);

    // CONTROL READ
    // CTRL is read once after the reset, so that a control bit that the reset misses shows on the read
    // data. Every layout reads it as 0.
    @(posedge clk_ctrl);
    #0.25;
    s_axi_araddr = 12'h004;
    s_axi_arvalid = 1'b1;
    @(posedge clk_ctrl);
    #0.25;
    while (s_axi_arready !== 1'b1) begin
      @(posedge clk_ctrl);
      #0.25;
    end
    @(posedge clk_ctrl);
    #0.25;
    s_axi_araddr = {12{1'bx}};
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1) begin
      @(posedge clk_ctrl);
      #0.25;
    end
    $display("RESET CTRL reads %h", s_axi_rdata);
    if (s_axi_rdata !== 32'd0) begin
      $display("RESET CTRL should read 0 after the reset");
      errors = errors + 1;
    end
    repeat (4) @(posedge clk_core);
    #0.75;
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      if (unknown_count[index] > 0)
        $display("RESET unknown %0s in %0d samples, first at %0.2f ns", output_name(index), unknown_count[index],
                 first_unknown[index]);
    end
    $display("RESET %0d samples, %0d unknown, released at %0.2f ns", samples, errors, release_time);
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
      $error("control outputs unknown after reset");
    end
    $finish;
  end

  initial begin
    #1000;
    $display("RESET FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
