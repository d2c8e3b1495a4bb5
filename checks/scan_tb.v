`timescale 1ns/1ps

module scan_tb;

  localparam PORTS    = 16;
  localparam PERIOD   = 10.0;            // scan shift, 100 MHz
  localparam PATTERN  = 96;              // random bits behind the leading one
  localparam MAX_SPAN = 2048;            // longest chain that can be measured

  // SETTINGS
  // +chains=N checks scan_in[N-1:0] to scan_out[N-1:0], +chain_limit=L is the longest allowed chain,
  // and +scan_flops=F is the number of scan flops in the netlist, which the chains must hold between them.
  integer chains = 0;
  integer chain_limit = 0;
  integer scan_flops = -1;
  integer flush = 0;
  integer cycles = 0;

  // PORTS
  reg              clk = 1'b0;
  reg              scan_en = 1'b1;
  reg  [PORTS-1:0] scan_in = {PORTS{1'b0}};
  wire [PORTS-1:0] scan_out;
  wire             lkup_ready;
  wire             vrd_valid;
  wire             vrd_pass;
  wire [15:0]      vrd_tag;
  wire             s_axi_awready;
  wire             s_axi_wready;
  wire             s_axi_bvalid;
  wire [1:0]       s_axi_bresp;
  wire             s_axi_arready;
  wire             s_axi_rvalid;
  wire [31:0]      s_axi_rdata;
  wire [1:0]       s_axi_rresp;
  wire             irq;

  // Both clock ports take the same shift clock. The functional inputs are held at 0 and the resets
  // released, since the chains must shift whatever state the logic is in.
  urpf dut (
    .clk_core      (clk),
    .clk_ctrl      (clk),
    .rst_core_n    (1'b1),
    .rst_ctrl_n    (1'b1),
    .lkup_valid    (1'b0),
    .lkup_ready    (lkup_ready),
    .lkup_addr     (128'd0),
    .lkup_family   (1'b0),
    .lkup_iif      (16'd0),
    .lkup_mode     (2'd0),
    .lkup_tag      (16'd0),
    .vrd_valid     (vrd_valid),
    .vrd_pass      (vrd_pass),
    .vrd_tag       (vrd_tag),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // STIMULUS AND RESPONSE
  // Cycle t drives applied[t] before rising edge t and records seen[t] just before it. Every chain
  // first shifts zeros for the flush, then a one and its own random pattern, then zeros again.
  // A chain of L flops gives seen[t] = applied[t - L], inverted when L is odd, since every
  // scan flop gives out its complement.
  reg [PORTS-1:0] applied [0:2*MAX_SPAN+PATTERN+1];
  reg [PORTS-1:0] seen    [0:2*MAX_SPAN+PATTERN+1];
  integer t;
  integer chain;
  integer seed = 1;

  initial begin
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > PORTS) begin
      $display("SCAN FAIL: +chains=N (1 to %0d) is needed", PORTS);
      $error("no chain count");
      $finish;
    end
    if (!$value$plusargs("chain_limit=%d", chain_limit) || chain_limit < 1 || 2 * chain_limit > MAX_SPAN) begin
      $display("SCAN FAIL: +chain_limit=L (1 to %0d) is needed", MAX_SPAN / 2);
      $error("no chain limit");
      $finish;
    end
    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops < 0) begin
      $display("SCAN FAIL: +scan_flops=F is needed");
      $error("no flop count");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    // Twice the limit, so that a chain that is too long is still measured.
    flush = 2 * chain_limit;
    cycles = 2 * flush + PATTERN + 2;
    for (t = 0; t < cycles; t = t + 1) begin
      applied[t] = {PORTS{1'b0}};
      if (t == flush) begin
        applied[t] = {PORTS{1'b1}};
      end else if (t > flush && t <= flush + PATTERN) begin
        for (chain = 0; chain < PORTS; chain = chain + 1) begin
          applied[t][chain] = $random(seed);
        end
      end
    end

    for (t = 0; t < cycles; t = t + 1) begin
      #(PERIOD / 2);
      clk = 1'b0;
      scan_in = applied[t];
      #(PERIOD / 2 - 0.1);
      seen[t] = scan_out;
      #0.1;
      clk = 1'b1;
    end
    check_chains;
    $finish;
  end

  // CHECKS
  integer errors = 0;
  integer total_length = 0;
  integer longest = 0;
  integer length;
  integer flushed;
  integer mismatches;
  integer first_mismatch;
  reg     expected;

  task check_chains;
    begin
      for (chain = 0; chain < chains; chain = chain + 1) begin
        length = -1;
        flushed = seen[flush][chain];

        // Length: the cycle at which the leading one comes out
        if (seen[flush][chain] === 1'bx || seen[flush][chain] === 1'bz) begin
          $display("SCAN chain %0d FAIL: scan_out is unknown after a flush of %0d cycles (broken, or longer than that)",
                   chain, flush);
          errors = errors + 1;
        end else begin
          for (t = flush; t < cycles && length < 0; t = t + 1) begin
            if (seen[t][chain] !== flushed[0]) begin
              length = t - flush;
            end
          end
          if (length < 0) begin
            $display("SCAN chain %0d FAIL: scan_out stays at %b, the pattern never comes out", chain, flushed[0]);
            errors = errors + 1;
          end
        end

        // Pattern, inverted by an odd number of flops
        if (length >= 0) begin
          mismatches = 0;
          first_mismatch = -1;
          for (t = flush; t < cycles; t = t + 1) begin
            expected = applied[t - length][chain] ^ length[0];
            if (seen[t][chain] !== expected) begin
              mismatches = mismatches + 1;
              if (first_mismatch < 0) first_mismatch = t;
            end
          end
          if (length == 0) begin
            $display("SCAN chain %0d FAIL: scan_in reaches scan_out through no flop", chain);
            errors = errors + 1;
          end else if (mismatches > 0) begin
            $display("SCAN chain %0d FAIL: %0d flops, %0d of %0d bits wrong, first %b at cycle %0d where %b was due",
                     chain, length, mismatches, cycles - flush, seen[first_mismatch][chain], first_mismatch,
                     applied[first_mismatch - length][chain] ^ length[0]);
            errors = errors + 1;
          end else if (length > chain_limit) begin
            $display("SCAN chain %0d FAIL: %0d flops, over the limit of %0d", chain, length, chain_limit);
            errors = errors + 1;
          end else begin
            $display("SCAN chain %0d pass: %0d flops", chain, length);
          end
          total_length = total_length + length;
          if (length > longest) longest = length;
        end
      end

      // Every scan flop of the netlist belongs to exactly one chain
      if (errors == 0 && total_length != scan_flops) begin
        $display("SCAN FAIL: the chains hold %0d flops and the netlist %0d scan flops", total_length, scan_flops);
        errors = errors + 1;
      end

      $display("SCAN %0d chains, %0d flops, longest %0d, limit %0d", chains, total_length, longest, chain_limit);
      if (errors == 0) begin
        $display("SCAN PASS");
      end else begin
        $display("SCAN FAIL");
        $error("scan shift failed");
      end
    end
  endtask

endmodule
