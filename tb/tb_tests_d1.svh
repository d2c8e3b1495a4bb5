// D1 TABLES
localparam int        DEFAULT_SET = 1;
localparam int        D1_EMPTY_SET = 47;
localparam int        D1_NODE = 220;             // levels 1 to 9, each leading on through child bit 63
localparam bit [10:0] D1_WORD = 11'h2E0;         // set 1, entry 0 with its unused bits set
localparam bit [10:0] D1_NULL_WORD = 11'h2E1;    // set 0, and no route at leaf value 513
localparam bit [10:0] D1_NEAR_WORD = 11'h2E2;    // 2E2 to 2E5: sets 3, 5, 9, 17, 33, 65, 129 and 257
localparam bit [10:0] D1_FAR_WORD = 11'h2E6;     // no route at leaf values 1025 and 2049
localparam bit [10:0] D1_TREE_WORD = 11'h2E7;    // level-1 node 220
localparam bit [10:0] D1_EMPTY_WORD = 11'h2E8;   // the empty set 47, and set 1
localparam bit [10:0] D1_SPARE_WORD = 11'h2E9;   // rewritten to leave update_done set

function void d1_required();
  if (default_check == 0 || revision != REVISION_A1) fail("bench: the D1 runs need +default_check=1 +revision=1");
endfunction

// Sets 1, 3, 5, 9, 17, 33, 65, 129 and 257 hold the same interfaces, so that a decode of the leaf value
// that misses one bit fails a lookup that must pass
task d1_sets(bit [15:0] slot0, bit [15:0] slot1, bit [15:0] slot2, bit [15:0] slot3);
  set_command(DEFAULT_SET, slot0, slot1, slot2, slot3);
  for (int k = 1; k < 9 + unroll_guard; k++) set_command(1 + (1 << k), slot0, slot1, slot2, slot3);
endtask

// Leaf b of node 220 at every level: set 1 below 16, set 3, set 0, no route at 513, and set 1 from 48
task d1_tables();
  bit [11:0] leaves [64];
  set_command(0, 16'd7, 16'd7, 16'd7, 16'd7);
  d1_sets(16'd9, 16'd5, 16'd0, 16'd6);
  set_command(D1_EMPTY_SET, 16'd0, 16'd0, 16'd0, 16'd0);
  for (int i = 0; i < 64 + unroll_guard; i++)
    leaves[i] = (i < 16) ? 12'd1 : (i < 32) ? 12'd3 : (i < 40) ? 12'd0 : (i < 48) ? 12'd513 : 12'd1;
  for (int level = 9; level > unroll_guard; level--)
    node_command(level, D1_NODE, (level < 9) ? 64'h8000_0000_0000_0000 : 64'd0, 16'(D1_NODE),
                 random_leaf_block(run_count(leaves)), leaves);
  for (int family = 0; family < 2 + unroll_guard; family++) begin
    dp_command(family_word(D1_WORD, family[0]), {1'b0, 6'h2A, 12'd1}, 19'd1);
    dp_command(family_word(D1_NULL_WORD, family[0]), 19'd0, 19'd513);
    for (int w = 0; w < 4 + unroll_guard; w++)
      dp_command(family_word(11'(D1_NEAR_WORD + w), family[0]), 19'(1 + (1 << (2 * w + 1))),
                 19'(1 + (1 << (2 * w + 2))));
    dp_command(family_word(D1_FAR_WORD, family[0]), 19'd1025, 19'd2049);
    dp_command(family_word(D1_TREE_WORD, family[0]), {11'h400, 8'(D1_NODE)}, {11'h400, 8'(D1_NODE)});
    dp_command(family_word(D1_EMPTY_WORD, family[0]), 19'(D1_EMPTY_SET), 19'd1);
  end
endtask

// DIRECTED LOOKUPS
// A lookup that ends at leaf b of node 220 at the given level
function lookup_t tree_lookup(bit family, int level, int b, bit [15:0] iif, bit [1:0] mode);
  int bits [$];
  for (int l = 1; l < level; l++) bits.push_back(63);
  bits.push_back(b);
  return path_lookup(family_word(D1_TREE_WORD, family), test_random(2), bits, iif, mode);
endfunction

// A lookup of set 1 that passes while CTRL.default_fail is clear
function lookup_t default_lookup();
  lookup_t l;
  bit family;
  int b;
  family = test_random(2);
  b = test_random(2) ? test_random(16) : 48 + test_random(15);
  if (test_random(3) == 0) l = path_lookup(family_word(D1_WORD, family), test_random(2), no_bits, 16'd0, 2'd3);
  else l = tree_lookup(family, 1 + test_random(family ? 9 : 4), b, 16'd0, 2'd3);
  case (test_random(4))
    0: begin
      l.mode = 2'd1;
      l.iif = 16'd9;
    end
    1: begin
      l.mode = 2'd2;
      l.iif = test_random(2) ? 16'd5 : 16'd6;
    end
    default: l.iif = 16'(test_random(65536));
  endcase
  return l;
endfunction

function void push_empty_set(bit family, bit [1:0] mode);
  push_path(family_word(D1_EMPTY_WORD, family), 1'b0, no_bits, 16'(test_random(9)), mode);
endfunction

// Set 1 and its neighbours from the DP table and from every level, in every mode, with interfaces that
// match slot 0, another slot or none
task d1_sweep();
  int last_level;
  int b;
  for (int family = 0; family < 2 + unroll_guard; family++) begin
    for (int select = 0; select < 2 + unroll_guard; select++) begin
      push_modes(family_word(D1_WORD, family[0]), select[0], no_bits, 16'd9);
      push_modes(family_word(D1_WORD, family[0]), select[0], no_bits, 16'd5);
      push_modes(family_word(D1_WORD, family[0]), select[0], no_bits, 16'd6);
      push_modes(family_word(D1_WORD, family[0]), select[0], no_bits, 16'd3);
      push_modes(family_word(D1_WORD, family[0]), select[0], no_bits, 16'd0);
      push_modes(family_word(D1_NULL_WORD, family[0]), select[0], no_bits, 16'd7);
      push_modes(family_word(D1_FAR_WORD, family[0]), select[0], no_bits, 16'd9);
      for (int w = 0; w < 4 + unroll_guard; w++) begin
        push_modes(family_word(11'(D1_NEAR_WORD + w), family[0]), select[0], no_bits, 16'd9);
        push_modes(family_word(11'(D1_NEAR_WORD + w), family[0]), select[0], no_bits, 16'd6);
      end
    end
    last_level = family ? 9 : 4;
    for (int level = 1; level <= last_level + unroll_guard; level++) begin
      for (int k = 0; k < 11 + unroll_guard; k++) begin
        b = (k < 10) ? 8 * k + test_random(8) : 63;
        if (b > 62 && level < last_level) b = 62;
        for (int mode = 0; mode < 4 + unroll_guard; mode++)
          push_lookup(tree_lookup(family[0], level, b, (mode == 1) ? 16'd9 : 16'(test_random(10)), mode));
      end
    end
  end
  wait_lookups_drained();
endtask

// A mode-off lookup right after, or a few idle cycles after, a lookup that reads set 1, so that the SRAM
// outputs still hold leaf value 1 when the mode-off lookup passes the set stage
task d1_held_leaf();
  lookup_t l;
  for (int i = 0; i < 24 + unroll_guard; i++) begin
    l = default_lookup();
    push_lookup(l);
    l.mode = 2'd0;
    push_lookup(l);
    push_path(family_word(D1_FAR_WORD, i[1]), i[2], no_bits, 16'd9, 2'd0);
    push_lookup(default_lookup());
    l = default_lookup();
    l.mode = 2'd0;
    push_lookup(l);
  end
  wait_lookups_drained();
  for (int gap = 1; gap < 12 + unroll_guard; gap++) begin
    l = default_lookup();
    push_lookup(l);
    while (directed.size() > 0) @(posedge clk_core);
    cycles(gap);
    l.mode = 2'd0;
    push_lookup(l);
    push_lookup(default_lookup());
    l.mode = 2'd0;
    push_lookup(l);
  end
  wait_lookups_drained();
endtask

// Lookups while CTRL.enable is clear after one that read set 1
task d1_enable_clear(bit [31:0] value);
  lookup_t l;
  wr(REG_CTRL, 32'd3);
  push_lookup(default_lookup());
  wait_lookups_drained();
  wr(REG_CTRL, value);
  for (int i = 0; i < 40 + unroll_guard; i++) begin
    l = default_lookup();
    if (i % 4 == 3) l.mode = 2'd0;
    push_lookup(l);
  end
  push_modes(family_word(D1_NULL_WORD, 1'b1), 1'b0, no_bits, 16'd7);
  wait_lookups_drained();
  wr(REG_CTRL, 32'd3);
endtask

// REGISTER ACCESS
// Writes with byte 0's strobe clear change none of bits 2:0, whatever bits 2 and 1 of the data
task d1_strobes();
  bit [3:0] strobe_list [$];
  bit [31:0] data;
  strobe_list = '{4'h0, 4'h2, 4'h4, 4'h8, 4'hE};
  for (int start = 0; start < 2 + unroll_guard; start++) begin
    data = start ? 32'd7 : 32'd1;
    wr(REG_CTRL, data);
    for (int k = 0; k < 5 + unroll_guard; k++) begin
      wr(REG_CTRL, start ? 32'hFFFF_FFF8 : ((k % 2) ? 32'hFFFF_FFFF : 32'h0000_0006), strobe_list[k]);
      rd_expect(REG_CTRL, data);
      for (int i = 0; i < 4 + unroll_guard; i++) push_lookup(default_lookup());
      wait_lookups_drained();
    end
  end
  wr(REG_CTRL, 32'hFFFF_FF03, 4'h1);
  rd_expect(REG_CTRL, 3);
  wr(REG_CTRL, 32'hFFFF_FF05);
  rd_expect(REG_CTRL, 5);
  wr(REG_CTRL, 1);
endtask

// A read and a write of CTRL accepted at one edge return the value before the write in all three bits
task d1_same_edge();
  axi_result_t w;
  axi_result_t r;
  bit [2:0] from_list [$];
  bit [2:0] to_list [$];
  int read_delay;
  int met;
  from_list = '{3'd1, 3'd7, 3'd3, 3'd5, 3'd1, 3'd3, 3'd1, 3'd5, 3'd7, 3'd0, 3'd6};
  to_list = '{3'd7, 3'd1, 3'd5, 3'd3, 3'd3, 3'd1, 3'd5, 3'd1, 3'd0, 3'd6, 3'd1};
  read_delay = 0;
  met = 0;
  for (int attempt = 0; attempt < 40 + unroll_guard && met < 11; attempt++) begin
    wr(REG_CTRL, from_list[met]);
    ctrl_align();
    fork
      begin
        if (read_delay < 0) repeat (-read_delay) @(posedge clk_ctrl);
        axi_write(REG_CTRL, {29'h1FFF_FFFF, to_list[met]}, 4'hF, w);
      end
      begin
        if (read_delay > 0) repeat (read_delay) @(posedge clk_ctrl);
        axi_read(REG_CTRL, r, 1'b0, 1'b0);
      end
    join
    if (w.handshake == r.handshake) begin
      if (r.data != 32'(from_list[met]))
        fail($sformatf("read of CTRL at the edge of a write of %h returned %h, expected %h", to_list[met], r.data,
                       from_list[met]));
      rd_expect(REG_CTRL, to_list[met]);
      met++;
    end else begin
      read_delay -= int'(r.handshake - w.handshake) / 2;
    end
  end
  if (met < 11) fail($sformatf("bench: a read and a write of CTRL met at one edge in %0d of 11 cases", met));
  wr(REG_CTRL, 1);
endtask

task test_d1_verdict();
  d1_required();
  watchdog_limit = cyc + 150000;
  generator_percent = 0;
  rd_expect(REG_STATUS, status_fixed_bits());
  wr_expect(REG_STATUS, 32'hFFFF_FFFF, 2'b00);
  rd_expect(REG_STATUS, status_fixed_bits());
  rd_expect(REG_CTRL, regs.get(REG_CTRL));
  wr(REG_CTRL, 32'hFFFF_FFFF);
  rd_expect(REG_CTRL, 7);
  wr(REG_CTRL, 32'hFFFF_FFF8);
  rd_expect(REG_CTRL, 0);
  d1_tables();

  // Every outcome with default_fail clear, set, and clear again
  wr(REG_CTRL, 1);
  d1_sweep();
  check_counters();
  wr(REG_CTRL, 3);
  d1_sweep();
  check_counters();
  wr(REG_CTRL, 7);
  d1_sweep();
  wr(REG_CTRL, 1);
  d1_sweep();
  check_counters();

  // Mode off and CTRL.enable clear while default_fail is set
  wr(REG_CTRL, 3);
  d1_held_leaf();
  d1_enable_clear(32'd2);
  d1_enable_clear(32'd6);
  d1_enable_clear(32'd0);
  check_counters();

  d1_strobes();
  d1_same_edge();

  // Set 1 without interfaces fails in strict and feasible modes either way, and in loose mode only with
  // default_fail set
  d1_sets(16'd0, 16'd0, 16'd0, 16'd0);
  for (int value = 1; value < 4 + unroll_guard; value += 2) begin
    wr(REG_CTRL, value);
    for (int family = 0; family < 2 + unroll_guard; family++) begin
      push_modes(family_word(D1_WORD, family[0]), family[0], no_bits, 16'd0);
      push_modes(family_word(D1_EMPTY_WORD, family[0]), 1'b1, no_bits, 16'd9);
      for (int level = 1; level <= (family ? 9 : 4) + unroll_guard; level++)
        push_lookup(tree_lookup(family[0], level, test_random(16), 16'd9, 2'(level % 4)));
    end
    wait_lookups_drained();
  end
  check_counters();
  clear_flag();
  d1_sets(16'd9, 16'd5, 16'd0, 16'd6);
  wr(REG_CTRL, 1);
endtask

// CTRL.DEFAULT_FAIL UNDER TRAFFIC
// Set-1 lookups in every cycle while default_fail is written. Each verdict passes exactly while the value it
// takes is clear, so the verdicts at the second and third clk_core edges after each accepting edge show the
// edge at which the new value acts.
task d1_toggle_stream(int writes);
  axi_result_t r;
  longint accept [$];
  bit new_value [$];
  bit pass_at [longint];
  bit value;
  bit done;
  longint edge_index;
  wr(REG_CTRL, 1);
  value = 0;
  done = 0;
  for (int i = 0; i < 60 * writes + 200 + unroll_guard; i++) push_lookup(default_lookup());
  fork
    begin
      cycles(30);
      for (int k = 0; k < writes + unroll_guard; k++) begin
        cycles(test_random(24));
        value = !value;
        axi_write(REG_CTRL, value ? 32'd3 : 32'd1, 4'hF, r);
        accept.push_back(r.handshake);
        new_value.push_back(value);
        // The same value again changes nothing
        if (test_random(3) == 0) axi_write(REG_CTRL, value ? 32'd3 : 32'd1, 4'hF, r);
      end
      cycles(30);
      done = 1;
    end
    begin
      while (!done) begin
        @(posedge clk_core);
        if (at_vrd_valid === 1'b1) pass_at[cyc - 1] = at_vrd_pass;
      end
    end
  join
  if (directed.size() == 0) fail("bench: the set-1 lookups ran out before the last write of CTRL");
  directed.delete();
  wait_lookups_drained();
  if (accept.size() != writes)
    fail($sformatf("bench: %0d of %0d writes of CTRL under traffic were recorded", accept.size(), writes));
  foreach (accept[k]) begin
    edge_index = accept[k];
    if (!pass_at.exists(edge_index + 2) || !pass_at.exists(edge_index + 3))
      fail($sformatf("bench: no verdict at edge %0d or %0d", edge_index + 2, edge_index + 3));
    else if (pass_at[edge_index + 2] != new_value[k] || pass_at[edge_index + 3] != !new_value[k])
      fail({$sformatf("CTRL.default_fail written to %0d at edge %0d: ", new_value[k], edge_index),
            $sformatf("verdicts at edges %0d and %0d pass %0d and %0d, expected %0d and %0d", edge_index + 2,
                      edge_index + 3, pass_at[edge_index + 2], pass_at[edge_index + 3], new_value[k], !new_value[k])});
  end
  $display("INFO CTRL.default_fail written %0d times under traffic, %0d verdicts recorded", accept.size(),
           pass_at.size());
endtask

// Random lookups over the D1 tables while CTRL and IRQ_STATUS are written at random
task d1_random_traffic(int writes);
  bit [31:0] data;
  bit [31:0] value_list [$];
  value_list = '{32'd1, 32'd3, 32'd5, 32'd7, 32'd1, 32'd3, 32'd5, 32'd7, 32'd2, 32'd6};
  generator_percent = 100;
  stall_percent = 20;
  for (int i = 0; i < writes + unroll_guard; i++) begin
    cycles(test_random(40));
    wr(REG_CTRL, value_list[test_random(10)]);
    if (test_random(3) == 0) rd(REG_IRQ_STATUS, data);
    if (test_random(3) == 0) wr(REG_IRQ_STATUS, test_random(0), 4'(test_random(16)));
  end
  stall_percent = 0;
  wr(REG_CTRL, 1);
  stop_lookups();
  check_counters();
endtask

task test_d1_traffic();
  d1_required();
  watchdog_limit = cyc + 150000;
  generator_percent = 0;
  wr(REG_IRQ_ENABLE, 0);
  d1_tables();
  d1_toggle_stream(24);
  check_counters();
  d1_random_traffic(60);
endtask

// CTRL.EMPTY_IRQ_MASK
// An empty-set lookup, and the sample at which irq shows it with the mask clear
task mask_event(bit family, bit [1:0] mode, output longint rise);
  push_empty_set(family, mode);
  wait_lookups_drained();
  cycles(6);
  rise = irq_rise_for(last_directed_edge);
endtask

// A write of CTRL, and irq changing at the sample that shows the second control edge after it accepted
task mask_write(bit [31:0] value, bit [3:0] strobe, int change, string what);
  axi_result_t r;
  longint expected_edge;
  irq_rise_edge = -1;
  irq_fall_edge = -1;
  axi_write(REG_CTRL, value, strobe, r);
  cycles(10);
  expected_edge = (change == 0) ? -1 : r.handshake + 6;
  if (irq_rise_edge != ((change > 0) ? expected_edge : -1) || irq_fall_edge != ((change < 0) ? expected_edge : -1))
    fail($sformatf("irq rose at %0d and fell at %0d after a write of CTRL (%h, strobes %h) accepted at %0d %s",
                   irq_rise_edge, irq_fall_edge, value, strobe, r.handshake, what));
endtask

function void expect_empty_set(bit [31:0] data, bit value, string what);
  if (data[2] != value) fail($sformatf("IRQ_STATUS.empty_set %0d %s, expected %0d", data[2], what, value));
endfunction

// The mask written at each offset from an empty-set event, checked through irq edge by edge
task mask_offsets();
  axi_result_t r;
  for (int offset = 0; offset < 14 + unroll_guard; offset++) begin
    wr(REG_CTRL, (offset % 2) ? 32'd5 : 32'd1);
    clear_flag();
    ctrl_align();
    fork
      begin
        cycles(offset);
        push_empty_set(offset[1], 2'(1 + offset % 3));
      end
      begin
        cycles(27);
        axi_write(REG_CTRL, (offset % 2) ? 32'd1 : 32'd5, 4'hF, r);
      end
    join
    wait_lookups_drained();
    cycles(10);
  end
  wr(REG_CTRL, 1);
endtask

task test_d1_irq();
  longint rise;
  bit [31:0] data;
  d1_required();
  watchdog_limit = cyc + 150000;
  generator_percent = 0;
  d1_tables();
  wr(REG_CTRL, 1);
  wr(REG_IRQ_ENABLE, 0);
  clear_flag();

  // Mask clear, then set with the flag set: irq falls and the flag stays
  irq_rise_edge = -1;
  mask_event(1'b0, 2'd1, rise);
  if (irq_rise_edge != rise)
    fail($sformatf("irq rose at %0d for an empty-set lookup with the mask clear, expected %0d", irq_rise_edge, rise));
  mask_write(32'd5, 4'hF, -1, "to set the mask with the flag set");
  rd(REG_IRQ_STATUS, data);
  expect_empty_set(data, 1'b1, "after the mask was set");

  // Events while masked raise no irq, and the flag reads back
  irq_rise_edge = -1;
  for (int i = 0; i < 6 + unroll_guard; i++) mask_event(i[0], 2'(1 + i % 3), rise);
  cycles(10);
  if (irq_rise_edge != -1) fail($sformatf("irq rose at %0d while CTRL.empty_irq_mask was set", irq_rise_edge));
  rd(REG_IRQ_STATUS, data);
  expect_empty_set(data, 1'b1, "after empty-set lookups with the mask set");

  // The mask's strobe rule, then clearing it with the flag set raises irq
  mask_write(32'd1, 4'hE, 0, "with byte 0's strobe clear");
  mask_write(32'hFFFF_FFF9, 4'h6, 0, "with byte 0's strobe clear");
  rd_expect(REG_CTRL, 5);
  mask_write(32'd1, 4'hF, 1, "to clear the mask with the flag set");
  mask_write(32'd5, 4'h2, 0, "with byte 0's strobe clear");
  mask_write(32'd7, 4'h1, -1, "to set the mask and default_fail");
  mask_write(32'd3, 4'hF, 1, "to clear the mask and keep default_fail");

  // Clear-on-write of the flag while masked, with any data and strobes
  for (int i = 0; i < 6 + unroll_guard; i++) begin
    mask_write(32'd5, 4'hF, -1, "to set the mask with the flag set");
    wr(REG_IRQ_STATUS, (i < 3) ? 32'd0 : test_random(0), (i < 3) ? 4'(i * 5) : 4'(test_random(16)));
    rd(REG_IRQ_STATUS, data);
    expect_empty_set(data, 1'b0, "after a write to IRQ_STATUS with the mask set");
    mask_write(32'd1, 4'hF, 0, "to clear the mask with the flag clear");
    mask_event(i[1], 2'(1 + i % 3), rise);
  end

  // The update bits keep their enables while the flag is masked. Every write of IRQ_STATUS clears the flag,
  // so update_done is taken out of irq by its enable.
  wr(REG_IRQ_ENABLE, 1);
  keep_status = 1;
  dp_command(D1_SPARE_WORD, 19'd1, 19'd2);
  keep_status = 0;
  mask_write(32'd5, 4'hF, 0, "with update_done set and enabled");
  mask_event(1'b1, 2'd2, rise);
  @(posedge clk_ctrl);
  if (at_irq !== 1'b1) fail("irq low with update_done set and enabled and the flag masked");
  irq_fall_edge = -1;
  wr(REG_IRQ_ENABLE, 0);
  cycles(8);
  if (irq_fall_edge < 0) fail("irq stayed high after update_done was disabled with the flag masked");
  rd(REG_IRQ_STATUS, data);
  if (data != 32'd5) fail($sformatf("IRQ_STATUS %h with update_done and the flag set, expected 5", data));
  mask_write(32'd1, 4'hF, 1, "to clear the mask with the flag set and update_done disabled");
  wr(REG_IRQ_STATUS, 3);
  clear_flag();

  // Set 1 without interfaces is an empty set, also while default_fail fails it
  d1_sets(16'd0, 16'd0, 16'd0, 16'd0);
  for (int value = 3; value < 8 + unroll_guard; value += 2) begin
    wr(REG_CTRL, value);
    for (int family = 0; family < 2 + unroll_guard; family++) begin
      irq_rise_edge = -1;
      push_path(family_word(D1_EMPTY_WORD, family[0]), 1'b1, no_bits, 16'd9, 2'(1 + value % 3));
      wait_lookups_drained();
      cycles(6);
      rd(REG_IRQ_STATUS, data);
      expect_empty_set(data, 1'b1, "after a lookup of set 1 without interfaces");
      if ((irq_rise_edge != -1) != (value == 3))
        fail($sformatf("irq rose at %0d after a lookup of set 1 without interfaces, with CTRL %0d", irq_rise_edge,
                       value));
      clear_flag();
    end
  end
  check_counters();
  d1_sets(16'd9, 16'd5, 16'd0, 16'd6);

  mask_offsets();
  check_counters();
endtask

// RESETS
// A reset at minimum length in mid-traffic with both bits set, and the flag set in every other trial. The
// random traffic sends no empty-set lookup, so only the directed ones move the flag.
task d1_reset_trial(bit core, bit ctrl, int trial);
  axi_result_t r;
  longint rise;
  bit [31:0] data;
  int length;
  real fraction;
  length = (trial % 4 == 3) ? 8 + test_random(20) : 8;
  fraction = (trial % 2) ? 0.85 : 0.2;
  generator_percent = 0;
  wr(REG_CTRL, 7);
  clear_flag();
  if (trial % 2 == 0) mask_event(trial[1], 2'(1 + trial % 3), rise);
  generator_no_empty = 1;
  generator_percent = 100;
  cycles(30 + test_random(30));
  #(fraction * period_ns);
  irq_rise_edge = -1;
  fork
    reset_pulse(core, ctrl, length);
    begin
      // A set-1 lookup and an empty-set lookup in the first cycles after a core reset
      if (core) begin
        while (core_state(cyc) != ST_IN) @(posedge clk_core);
        push_lookup(default_lookup());
        push_empty_set(trial[1], 2'(1 + trial % 3));
      end
    end
    begin
      if (ctrl) begin
        // A CTRL access in the first cycle after a control reset, held through it
        while (ctrl_state(cyc) != ST_IN) @(posedge clk_ctrl);
        case (trial % 3)
          0:       axi_write(REG_CTRL, 7, 4'hF, r, 1'b1);
          1:       axi_read(REG_CTRL, r, 1'b1);
          default: axi_write(REG_CTRL, 5, 4'hF, r, 1'b1);
        endcase
        if (!r.got) fail("first CTRL access after the control reset got no response");
      end else begin
        while (core_pin) @(posedge clk_core);
        while (!core_pin) @(posedge clk_core);
        cycles(trial % 4);
        rd_expect(REG_CTRL, 7);
      end
    end
  join
  wait_out_of_reset();
  cycles(40);
  generator_no_empty = 0;
  if (core && !ctrl) begin
    rd_expect(REG_CTRL, 7);
    rd(REG_IRQ_STATUS, data);
    expect_empty_set(data, 1'b1, "after an empty-set lookup in the first cycles after a core reset");
    if (irq_rise_edge != -1)
      fail($sformatf("irq rose at %0d with the mask kept through a core reset", irq_rise_edge));
  end
  if (ctrl && !core && trial % 2 == 0 && trial % 3 == 1 && irq_rise_edge < 0)
    fail("irq stayed low after a control reset that cleared the mask, with the flag set");

  // Both bits as the reset left them, then each value again
  stop_lookups();
  for (int value = 1; value < 8 + unroll_guard; value += 2) begin
    wr(REG_CTRL, value);
    for (int i = 0; i < 8 + unroll_guard; i++) push_lookup(default_lookup());
    wait_lookups_drained();
  end
  check_counters();
endtask

// A reset at each offset from the start of a CTRL write that changes both bits. The write loads them
// unless the control reset stops it before it is accepted, and the control reset then clears them.
task d1_reset_at_write(bit core, bit ctrl, int offset);
  axi_result_t r;
  bit [31:0] data;
  bit [31:0] value;
  real fraction;
  generator_percent = 0;
  value = (offset % 2) ? 32'd1 : 32'd7;
  wr(REG_CTRL, value);
  fraction = ((offset / 2) % 2 == 0) ? 0.25 : 0.9;
  for (int i = 0; i < 80 + unroll_guard; i++) push_lookup(default_lookup());
  ctrl_align();
  fork
    axi_write(REG_CTRL, value ^ 32'd6, 4'hF, r);
    begin
      repeat (offset) @(posedge clk_core);
      #(fraction * period_ns);
      reset_pulse(core, ctrl, 8);
    end
  join
  wait_out_of_reset();
  directed.delete();
  wait_lookups_drained();
  cycles(10);
  rd(REG_CTRL, data);
  if (ctrl && data != 0) fail($sformatf("CTRL %h after a control reset %0d cycles into a write", data, offset));
  if (!ctrl && data != (value ^ 32'd6))
    fail($sformatf("CTRL %h after a core reset %0d cycles into a write of %h", data, offset, value ^ 32'd6));
  if (ctrl) wr(REG_CTRL, 3);
  for (int i = 0; i < 8 + unroll_guard; i++) push_lookup(default_lookup());
  wait_lookups_drained();
endtask

// A reset under a stream of set-1 lookups with default_fail set, the mask clear in even trials so that irq is
// high before the reset. The control reset clears default_fail at the first clk_ctrl edge after the one at
// which it takes effect, so the verdict registered at that clearing edge fails and the next two pass. irq
// tells the edge where it was high, and the pin's timing does otherwise. With both resets the core pin falls
// eight core cycles after the control pin, so that those verdicts still leave before the core reset.
int irq_clear_checks;                            // clearing edges that irq told
int pin_clear_checks;                            // clearing edges from the pin's timing
task d1_reset_stream(bit core, bit ctrl, int trial);
  bit pass_at [longint];
  bit done;
  bit irq_high;
  longint rise;
  longint fall;
  longint clear_edge;
  string source;
  real fraction;
  generator_percent = 0;
  wr(REG_CTRL, trial[0] ? 32'd7 : 32'd3);
  clear_flag();
  mask_event(trial[1], 2'(1 + trial % 3), rise);
  fraction = ((trial / 4) % 2) ? 0.85 : 0.2;
  for (int i = 0; i < 70 + unroll_guard; i++) push_lookup(default_lookup());
  done = 0;
  irq_high = 0;
  fall = -1;
  ctrl_align();
  fork
    begin
      cycles(32 + (trial / 2) % 2);
      #(fraction * period_ns);
      irq_high = (at_irq === 1'b1);
      irq_fall_edge = -1;
      if (core && ctrl) begin
        set_ctrl_pin(0);
        fall = ctrl_fall;
        #(8 * period_ns);
        reset_pulse(1'b1, 1'b0, 8);
        set_ctrl_pin(1);
      end else begin
        reset_pulse(core, ctrl, 8);
        fall = ctrl_fall;
      end
      wait_out_of_reset();
      cycles(4);
      done = 1;
    end
    begin
      while (!done) begin
        @(posedge clk_core);
        if (at_vrd_valid === 1'b1) pass_at[cyc - 1] = at_vrd_pass;
      end
    end
  join
  directed.delete();
  wait_lookups_drained();
  cycles(10);

  // Verdicts around the clearing edge
  if (ctrl) begin
    if (!trial[0] && !irq_high) fail("bench: irq low before a control reset with the flag set and the mask clear");
    if (irq_high && irq_fall_edge > fall) begin
      clear_edge = irq_fall_edge;
      source = "irq";
      irq_clear_checks++;
    end else begin
      if (ctrl_fall_on_edge) fail("bench: the control pin fell at a clk_ctrl edge, where its edge is not known");
      clear_edge = fall + 4;
      source = "the pin";
      pin_clear_checks++;
    end
    for (longint e = clear_edge; e <= clear_edge + 2; e++) begin
      if (!pass_at.exists(e))
        fail($sformatf("bench: no verdict at edge %0d around a control reset", e));
      else if (pass_at[e] != (e != clear_edge))
        fail({$sformatf("set-1 verdict at edge %0d passes %0d, expected %0d ", e, pass_at[e], e != clear_edge),
              $sformatf("with CTRL.default_fail cleared at edge %0d, told by %s", clear_edge, source)});
    end
  end
  stop_lookups();
  check_counters();
endtask

task test_d1_resets(bit core, bit ctrl);
  d1_required();
  watchdog_limit = cyc + 200000;
  generator_percent = 0;
  rd_expect(REG_STATUS, status_fixed_bits());
  rd_expect(REG_CTRL, regs.get(REG_CTRL));
  wr(REG_IRQ_ENABLE, 0);
  d1_tables();
  for (int trial = 0; trial < 8 + unroll_guard; trial++) d1_reset_trial(core, ctrl, trial);
  for (int offset = 0; offset < 12 + unroll_guard; offset++) d1_reset_at_write(core, ctrl, offset);
  for (int trial = 0; trial < 8 + unroll_guard; trial++) d1_reset_stream(core, ctrl, trial);
  if (ctrl) begin
    $display("INFO CTRL.default_fail checked at its clearing edge after %0d control resets, told by irq in %0d",
             irq_clear_checks + pin_clear_checks, irq_clear_checks);
    if (irq_clear_checks == 0 || pin_clear_checks == 0)
      fail("bench: the clearing edge of default_fail was not told both by irq and by the pin");
  end
  wr(REG_CTRL, 7);
  generator_percent = 100;
  cycles(300);
  stop_lookups();
  check_counters();
  wr(REG_CTRL, 1);
endtask
