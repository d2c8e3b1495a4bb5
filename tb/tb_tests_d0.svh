// D0 TABLES
localparam bit [10:0] UPPER_WORD = 11'h556;      // level-1 node 6, level-2 nodes 64 to 127
localparam bit [10:0] LIMIT_WORD = 11'h4E7;      // level-1 node 210
localparam int        LIMIT_ROOT = 210;          // levels 1 to 3, and 210 to 212 at level 4
localparam bit [63:0] LIMIT_VECTOR = 64'h0000_0100_0000_0400;
localparam bit [10:0] SWEEP_WORD = 11'h5E9;      // level-1 node 250
localparam int        SWEEP_ROOT = 250;          // levels 1 to 3, and 250 to 252 at level 4
localparam int        SWEEP_WRITER = 240;        // level-1 nodes 240 to 247, one leaf block in each bank

int        limit_nodes [6] = '{0, 63, 64, 191, 192, 255};
bit [11:0] sweep_leaves [64];

// Interface and mode for a lookup, from the set that it reaches: mostly one that passes
function void aim(ref lookup_t l);
  verdict_t v;
  int pick;
  v = tables[0].lookup(l.addr, l.family, 16'd0, 2'd1, 1'b1);
  pick = test_random(8);
  if (v.leaf >= 512 || v.leaf == 0) begin
    l.iif = test_random(9);
    l.mode = 2'(1 + test_random(3));
  end else if (pick < 4) begin
    l.iif = tables[0].slot[v.leaf[8:0]][0];
    l.mode = 2'd1;
  end else if (pick < 6) begin
    l.iif = tables[0].slot[v.leaf[8:0]][test_random(4)];
    l.mode = 2'd2;
  end else begin
    l.iif = test_random(9);
    l.mode = 2'(1 + test_random(3));
  end
endfunction

function void push_aimed(bit [10:0] word, int bits [$]);
  lookup_t l;
  l = path_lookup(word, test_random(2), bits, 16'd0, 2'd1);
  aim(l);
  push_lookup(l);
endfunction

// UPPER LEAF TABLE
// Level-1 node 6 fans out to level-2 nodes 64 to 127, whose blocks fill leaf words 1,024 to 2,047
task upper_leaf_table();
  bit [11:0] leaves [64];
  for (int i = 0; i < 64 + unroll_guard; i++) leaves[i] = 12'd3;
  node_command(1, 6, '1, 16'd64, 16'd3, leaves);
  dp_command(UPPER_WORD, 19'h40006, 19'h40006);
  for (int n = 0; n < 64 + unroll_guard; n++) begin
    push_path(UPPER_WORD, n[0], '{n, 0}, 16'(1 + test_random(8)), 2'(1 + test_random(3)));
    push_path(UPPER_WORD, n[1], '{n, 63}, 16'(1 + test_random(8)), 2'(1 + test_random(3)));
    push_path(UPPER_WORD, n[2], '{n, test_random(64)}, 16'(1 + test_random(8)), 2'(1 + test_random(3)));
  end
  wait_lookups_drained();
endtask

// A five-run block from leaf 4,092 crosses from bank 3 to bank 4, and is written
task block_across_banks(bit [11:0] leaves [64]);
  node_command(2, 5, 64'd0, 16'd0, 16'd4092, leaves);
  for (int b = 0; b < 64 + unroll_guard; b++) push_path(11'h555, 1'b0, '{5, b}, 16'(b % 9), 2'(1 + b % 3));
  wait_lookups_drained();
endtask

// DEEP LIMITS
// Levels 5 to 9 hold nodes 0, 63, 64, 191, 192 and 255, which share their low six bits in pairs. Child bits
// 10 and 40 lead from node 255 to nodes 255 and 0, so that the child index wraps at 256, from node 0 to 63
// and 64, from node 63 to 191 and 192, and from the others to 255 and 0. Level-4 nodes 210 to 212 lead to
// each pair, node 210 with a wrap. Every node has a leaf block of its own, spread over the leaf banks.
function int limit_base(int node);
  case (node)
    0:       return 63;
    63:      return 191;
    default: return 255;
  endcase
endfunction

function bit [15:0] spread_block(int index);
  return 16'(4 * ((index * 251) % (leaf_count / 4 - 16)));
endfunction

task deep_limit_tables();
  bit [11:0] leaves [64];
  int index;
  index = 0;
  for (int level = 9; level >= 5; level--) begin
    for (int k = 0; k < 6 + unroll_guard; k++) begin
      random_leaves(3 + test_random(10), leaves);
      node_command(level, limit_nodes[k], LIMIT_VECTOR, 16'(limit_base(limit_nodes[k])), spread_block(index), leaves);
      index++;
    end
  end
  for (int k = 0; k < 3 + unroll_guard; k++) begin
    random_leaves(3 + test_random(10), leaves);
    node_command(4, LIMIT_ROOT + k, LIMIT_VECTOR, 16'((k == 0) ? 255 : (k == 1) ? 63 : 191), spread_block(index),
                 leaves);
    index++;
  end
  random_leaves(4, leaves);
  node_command(3, LIMIT_ROOT, 64'h0000_0100_0010_0400, 16'(LIMIT_ROOT), spread_block(index), leaves);
  random_leaves(4, leaves);
  node_command(2, LIMIT_ROOT, 64'h0000_0000_0000_0400, 16'(LIMIT_ROOT), spread_block(index + 1), leaves);
  random_leaves(4, leaves);
  node_command(1, LIMIT_ROOT, 64'h0000_0000_0000_0400, 16'(LIMIT_ROOT), spread_block(index + 2), leaves);
  dp_command(LIMIT_WORD, {11'h400, 8'(LIMIT_ROOT)}, {11'h400, 8'(LIMIT_ROOT)});
endtask

// A lookup that ends at the given node, with bit b there, on a path chosen at random back to level 4
function void push_limit(int level, int node, int b);
  int bits [$];
  int target;
  bits = '{10, 10, 10, 10, 10, 10, 10, 10, 10};
  bits[level - 1] = b;
  target = node;
  for (int l = level - 1; l >= 4; l--) begin
    bits[l - 1] = (target inside {63, 191, 255}) ? 10 : 40;
    if (l == 4) begin
      case (target)
        255, 0:  bits[2] = 10;
        63, 64:  bits[2] = 20;
        default: bits[2] = 40;
      endcase
    end else begin
      case (target)
        63, 64:   target = 0;
        191, 192: target = 63;
        default:  target = (test_random(2) == 0) ? 255 : limit_nodes[2 + test_random(3)];
      endcase
    end
  end
  push_aimed(LIMIT_WORD, bits);
endfunction

// Lookups ending at each limit node of each deep level, on bits that are leaves there
task push_limit_lookups(int count);
  int b;
  for (int level = 5; level <= 9 + unroll_guard; level++) begin
    for (int k = 0; k < 6 + unroll_guard; k++) begin
      for (int i = 0; i < count + unroll_guard; i++) begin
        b = test_random(64);
        while (level < 9 && LIMIT_VECTOR[b]) b = test_random(64);
        push_limit(level, limit_nodes[k], b);
      end
    end
    wait_lookups_drained();
  end
endtask

task deep_limits();
  deep_limit_tables();
  start_noting_reads();
  push_limit_lookups(4);
  noting_reads = 0;
  for (int level = 5; level <= 9; level++)
    foreach (limit_nodes[k])
      if (!tables[0].node_read[level][limit_nodes[k]])
        fail($sformatf("bench: level-%0d node %0d was not read", level, limit_nodes[k]));
endtask

// Accepted lookups mark what they read from now on
function void start_noting_reads();
  foreach (tables[0].node_read[level, node]) tables[0].node_read[level][node] = 0;
  foreach (tables[0].bank_read[bank]) tables[0].bank_read[bank] = 0;
  noting_reads = 1;
endfunction

// Every deep node above 63 and every leaf bank read since the marks were cleared
function void check_deep_reads();
  int missed;
  int banks;
  missed = 0;
  banks = 0;
  for (int level = 5; level <= 9; level++)
    for (int node = 64; node < 256; node++)
      if (!tables[0].node_read[level][node]) missed++;
  for (int bank = 0; bank < leaf_count / 1024; bank++) banks += tables[0].bank_read[bank];
  $display("INFO %0d of 960 deep nodes above 63 and %0d of %0d leaf banks read", 960 - missed, banks,
           leaf_count / 1024);
  if (missed > 0 || banks < leaf_count / 1024) fail("bench: the sweeps left deep nodes or leaf banks unread");
endfunction

// DEEP SWEEP
// Levels 5 to 9 hold full child vectors at nodes 64 to 255, in three blocks of 64. Each block points its
// children at the next block of the next level, so that bit b at each level leads to node b of a block.
// Level-9 node n reads a block of 64 leaves at the top of leaf bank (n + n / 64) % 8, so that nodes which
// share their low six bits read different banks. Level-4 nodes 250 to 252 lead to the three blocks of level 5.
function int sweep_base(int node);
  return 64 * ((node / 64) % 3 + 1);
endfunction

function int sweep_bank(int node);
  return (node + node / 64) % 8;
endfunction

function bit [15:0] sweep_block(int bank);
  return 16'(1024 * bank + 960);
endfunction

task deep_sweep_tables();
  bit [11:0] leaves [64];
  for (int bank = 0; bank < 8 + unroll_guard; bank++) begin
    test_source.leaves(64, set_count, sweep_leaves);
    node_command(1, SWEEP_WRITER + bank, 64'd0, 16'd0, sweep_block(bank), sweep_leaves);
  end
  for (int bank = 0; bank < 8 + unroll_guard; bank++)
    for (int node = 64; node < 256 + unroll_guard; node++)
      if (sweep_bank(node) == bank) node_command(9, node, '1, 16'd0, sweep_block(bank), sweep_leaves);
  for (int level = 8; level >= 5; level--)
    for (int node = 64; node < 256 + unroll_guard; node++)
      node_command(level, node, '1, 16'(sweep_base(node)), 16'd0, sweep_leaves);
  for (int k = 0; k < 3 + unroll_guard; k++)
    node_command(4, SWEEP_ROOT + k, '1, 16'(64 * (k + 1)), 16'd0, sweep_leaves);
  foreach (leaves[i]) leaves[i] = sweep_leaves[0];
  node_command(3, SWEEP_ROOT, 64'h7, 16'(SWEEP_ROOT), new_leaf_block(1), leaves);
  for (int level = 2; level >= 1; level--)
    node_command(level, SWEEP_ROOT, 64'h1, 16'(SWEEP_ROOT), new_leaf_block(1), leaves);
  dp_command(SWEEP_WORD, {11'h400, 8'(SWEEP_ROOT)}, {11'h400, 8'(SWEEP_ROOT)});
endtask

// Lookup k reads node 64 + k at level 5, and in order node 64 + k of some block at each later level
function void push_sweep(int k, bit in_order);
  int bits [$];
  bits = '{0, 0, k / 64, k % 64};
  for (int level = 5; level <= 8; level++) bits.push_back(in_order ? k % 64 : test_random(64));
  bits.push_back(test_random(64));
  push_aimed(SWEEP_WORD, bits);
endfunction

// Sweeps spread over the measured traffic
task sweep_traffic(int rounds, int spacing);
  for (int round = 0; round < rounds + unroll_guard; round++) begin
    for (int k = 0; k < 192 + unroll_guard; k++) begin
      push_sweep(k, 1'b1);
      push_sweep(k, 1'b0);
    end
    cycles(spacing);
  end
endtask

// SHIFT MODE
// The macro models take the same window as plusargs, and report any enable that is not low at a clock edge
// inside it. scan_en changes at falling edges of clk_core, as every other input does, and is high from the
// falling edge before the window opens to the one after it closes. While scan_en is high the monitors stand
// still, AXI writes and reads are driven without waiting for their responses, and lookups are offered in every
// cycle. Both resets are asserted before scan_en falls, so that every register is in reset at the first edge
// after the shift, and are held for at least their minimum lengths after it.
task shift_write(bit [11:0] addr, bit [31:0] data);
  drive_s_axi_awaddr = addr;
  drive_s_axi_wdata = data;
  drive_s_axi_wstrb = 4'hF;
  drive_s_axi_awvalid = 1'b1;
  drive_s_axi_wvalid = 1'b1;
  drive_s_axi_araddr = 12'(4 * test_random(1024));
  drive_s_axi_arvalid = test_random(2);
  repeat (3) @(posedge clk_ctrl);
  drive_s_axi_awvalid = 1'b0;
  drive_s_axi_wvalid = 1'b0;
  drive_s_axi_arvalid = 1'b0;
  @(posedge clk_ctrl);
endtask

// Commands that would rewrite a level-9 limit node with its leaves, the limit DP word and a set
task shift_commands();
  shift_write(REG_NODE_ADDR, {16'd0, 8'd255, 4'd0, 4'd9});
  shift_write(REG_CHILD_LO, 32'd0);
  shift_write(REG_CHILD_HI, 32'd0);
  shift_write(REG_BASES, {tables[0].leaf_base[9][255], 16'd0});
  for (int i = 0; i < 64 + unroll_guard; i++) shift_write(12'(REG_LEAF + 4 * i), 32'(600 + i));
  shift_write(REG_CMD, CMD_NODE);
  repeat (40) @(posedge clk_ctrl);
  shift_write(REG_DP_ADDR, LIMIT_WORD);
  shift_write(REG_DP_ENTRY0, 32'd700);
  shift_write(REG_DP_ENTRY1, 32'd700);
  shift_write(REG_CMD, CMD_DP);
  repeat (20) @(posedge clk_ctrl);
  for (int s = 1; s < set_count + unroll_guard; s++) begin
    shift_write(REG_SET_ADDR, s);
    shift_write(REG_SET_IF01, 32'hFFFF_FFFF);
    shift_write(REG_SET_IF23, 32'hFFFF_FFFF);
    shift_write(REG_CMD, CMD_SET);
    repeat (6) @(posedge clk_ctrl);
  end
endtask

task shift_window(int to_ns);
  drive_scan_en = 1'b1;
  shift_active = 1;
  $display("INFO edge %0d: scan_en high", cyc);
  flag.value = FLAG_UNKNOWN;
  flag.events.delete();
  flag.clears.delete();
  irq_before = 0;
  // The staging registers shift, so their values are no longer known
  for (int word = REG_NODE_ADDR >> 2; word <= REG_SET_IF23 >> 2; word++) regs.known[word] = 0;
  for (int i = 0; i < 64; i++) regs.known[(REG_LEAF >> 2) + i] = 0;
  register_alternative.delete();
  generator_percent = 100;
  drive_s_axi_bready = 1'b1;
  drive_s_axi_rready = 1'b1;

  shift_commands();
  // Both resets at their minimum lengths, released with scan_en high, and the commands again
  #(0.3 * period_ns);
  reset_pulse(1'b1, 1'b1, 8);
  repeat (20) @(posedge clk_ctrl);
  shift_write(REG_CMD, CMD_NODE);
  repeat (30) @(posedge clk_ctrl);
  shift_write(REG_CMD, CMD_SET);
  if ($realtime > to_ns - 40 * period_ns) fail("bench: the shift window ended before its traffic");
  while ($realtime < to_ns - 30 * period_ns) @(posedge clk_ctrl);

  // Resets before scan_en falls
  #(0.3 * period_ns);
  set_core_pin(0);
  set_ctrl_pin(0);
  generator_percent = 0;
  drive_s_axi_awvalid = 1'b0;
  drive_s_axi_wvalid = 1'b0;
  drive_s_axi_arvalid = 1'b0;
  drive_s_axi_bready = 1'b0;
  drive_s_axi_rready = 1'b0;
  #(to_ns + 0.25 * period_ns - $realtime);
  drive_scan_en = 1'b0;
  $display("INFO edge %0d: scan_en low", cyc);
  // The monitors start again once an edge after the shift has loaded the registers, and the pins rise 8.25 core
  // cycles after scan_en falls
  #(4 * period_ns);
  shift_active = 0;
  b_waiting = 0;
  r_waiting = 0;
  #(5 * period_ns);
  set_core_pin(1);
  set_ctrl_pin(1);
endtask

task test_shift();
  int from_ns;
  int to_ns;
  watchdog_limit = 200000;
  generator_percent = 0;
  if (!$value$plusargs("macro_idle_from_ns=%d", from_ns) || !$value$plusargs("macro_idle_to_ns=%d", to_ns)) begin
    fail("bench: the shift run needs +macro_idle_from_ns and +macro_idle_to_ns");
    return;
  end

  // Tables, and every limit node read before the shift
  build_random_table(24, 4, 24, 32);
  deep_limit_tables();
  wr(REG_CTRL, 1);
  wr(REG_IRQ_ENABLE, 3);
  push_limit_lookups(2);
  generator_percent = 100;
  while ($realtime < from_ns - 800 * period_ns) cycles(100);
  stop_lookups();
  check_counters();
  wait (write_issued == write_done && read_issued == read_done && operation_issued == operation_done);
  if ($realtime >= from_ns - 20 * period_ns) begin
    fail($sformatf("bench: the tables were not ready before the shift window at %0d ns", from_ns));
    return;
  end
  #(from_ns - 1.75 * period_ns - $realtime);
  shift_window(to_ns);

  // After the shift the block answers from the same tables, with every register at its reset value
  wait_out_of_reset();
  wait_idle();
  rd_expect(REG_STATUS, status_fixed_bits());
  rd_expect(REG_CTRL, 0);
  rd_expect(REG_IRQ_ENABLE, 0);
  rd_expect(REG_IRQ_STATUS, 0);
  rd_expect(REG_CMD, 0);
  check_counters();
  wr(REG_CTRL, 1);
  push_limit_lookups(3);
  generator_percent = 100;
  cycles(3000);
  stop_lookups();
  check_counters();
endtask
