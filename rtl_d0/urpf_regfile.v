// Control and status registers, command staging and interrupt.
module urpf_regfile #(
  parameter [0:0] DEEP_TABLES = 1'b1                  // STATUS.deep_tables
) (
  input  wire         clk,            // clk_ctrl
  input  wire         rst,
  input  wire         test_enable,    // scan_en, for the clock gates

  // AXI SLAVE
  input  wire         write_accept,
  input  wire [11:2]  write_address,
  input  wire [31:0]  write_data,
  input  wire [3:0]   write_strobe,
  output wire         write_error,
  input  wire         read_accept,
  input  wire [11:2]  read_address,
  output wire [31:0]  read_data,
  output wire         read_error,

  output wire         irq,
  output wire         empty_seen_clear,

  // TO THE CORE
  output wire         enable,
  output wire         cmd_req,
  output wire [1:0]   cmd_kind,
  output wire [3:0]   node_level,
  output wire [7:0]   node_index,
  output wire [63:0]  child_vec,
  output wire [15:0]  child_base,
  output wire [15:0]  leaf_base,
  output wire [767:0] leaves,         // leaf i at [12*i +: 12]
  output wire [10:0]  dp_addr,
  output wire [18:0]  dp_entry0,
  output wire [18:0]  dp_entry1,
  output wire [8:0]   set_addr,
  output wire [63:0]  set_slots,      // slot k at [16*k +: 16]

  // FROM THE CORE
  input  wire         cmd_done,
  input  wire         cmd_error,
  input  wire         core_rst,
  input  wire [47:0]  count_lookup,
  input  wire [47:0]  count_pass,
  input  wire [47:0]  count_fail,
  input  wire [47:0]  count_null,
  input  wire [47:0]  count_empty,
  input  wire [47:0]  count_write,
  input  wire         empty_seen
);

  localparam [31:0] ID_VALUE = 32'h55525046;

  // Word addresses (byte offset / 4)
  localparam [9:0] ID_WORD           = 10'h000;
  localparam [9:0] CTRL_WORD         = 10'h001;
  localparam [9:0] STATUS_WORD       = 10'h002;
  localparam [9:0] IRQ_STATUS_WORD   = 10'h003;
  localparam [9:0] IRQ_ENABLE_WORD   = 10'h004;
  localparam [9:0] CMD_WORD          = 10'h005;
  localparam [9:0] NODE_ADDR_WORD    = 10'h008;
  localparam [9:0] CHILD_LOW_WORD    = 10'h009;
  localparam [9:0] CHILD_HIGH_WORD   = 10'h00A;
  localparam [9:0] BASES_WORD        = 10'h00B;
  localparam [9:0] DP_ADDR_WORD      = 10'h00C;
  localparam [9:0] DP_ENTRY0_WORD    = 10'h00D;
  localparam [9:0] DP_ENTRY1_WORD    = 10'h00E;
  localparam [9:0] SET_ADDR_WORD     = 10'h00F;
  localparam [9:0] SET_IF01_WORD     = 10'h010;
  localparam [9:0] SET_IF23_WORD     = 10'h011;
  localparam [9:0] COUNT_FIRST_WORD  = 10'h020;
  localparam [9:0] COUNT_LAST_WORD   = 10'h02B;

  localparam [1:0] KIND_RESERVED = 2'd3;

  function is_count_word;
    input [9:0] word;
    begin
      is_count_word = (word >= COUNT_FIRST_WORD) && (word <= COUNT_LAST_WORD);
    end
  endfunction

  integer write_index;
  integer read_index;
  integer count_index;
  integer node_byte;
  integer set_byte;
  integer mux_index;

  // WRITE SELECTS AND DATA
  reg         write_ctrl_q;
  reg         write_irq_status_q;
  reg         write_irq_enable_q;
  reg         write_cmd_q;
  reg         write_node_addr_q;
  reg         write_child_low_q;
  reg         write_child_high_q;
  reg         write_bases_q;
  reg         write_dp_addr_q;
  reg         write_dp_entry0_q;
  reg         write_dp_entry1_q;
  reg         write_set_addr_q;
  reg         write_set_if01_q;
  reg         write_set_if23_q;
  reg         write_count_q;
  reg  [63:0] write_leaf_q;
  reg  [31:0] write_data_q;
  reg  [3:0]  write_strobe_q;

  always @(posedge clk) begin
    if (rst) begin
      write_ctrl_q       <= 1'b0;
      write_irq_status_q <= 1'b0;
      write_irq_enable_q <= 1'b0;
      write_cmd_q        <= 1'b0;
      write_node_addr_q  <= 1'b0;
      write_child_low_q  <= 1'b0;
      write_child_high_q <= 1'b0;
      write_bases_q      <= 1'b0;
      write_dp_addr_q    <= 1'b0;
      write_dp_entry0_q  <= 1'b0;
      write_dp_entry1_q  <= 1'b0;
      write_set_addr_q   <= 1'b0;
      write_set_if01_q   <= 1'b0;
      write_set_if23_q   <= 1'b0;
      write_count_q      <= 1'b0;
      write_leaf_q       <= 64'd0;
    end else begin
      write_ctrl_q       <= write_accept & (write_address == CTRL_WORD);
      write_irq_status_q <= write_accept & (write_address == IRQ_STATUS_WORD);
      write_irq_enable_q <= write_accept & (write_address == IRQ_ENABLE_WORD);
      write_cmd_q        <= write_accept & (write_address == CMD_WORD);
      write_node_addr_q  <= write_accept & (write_address == NODE_ADDR_WORD);
      write_child_low_q  <= write_accept & (write_address == CHILD_LOW_WORD);
      write_child_high_q <= write_accept & (write_address == CHILD_HIGH_WORD);
      write_bases_q      <= write_accept & (write_address == BASES_WORD);
      write_dp_addr_q    <= write_accept & (write_address == DP_ADDR_WORD);
      write_dp_entry0_q  <= write_accept & (write_address == DP_ENTRY0_WORD);
      write_dp_entry1_q  <= write_accept & (write_address == DP_ENTRY1_WORD);
      write_set_addr_q   <= write_accept & (write_address == SET_ADDR_WORD);
      write_set_if01_q   <= write_accept & (write_address == SET_IF01_WORD);
      write_set_if23_q   <= write_accept & (write_address == SET_IF23_WORD);
      write_count_q      <= write_accept & is_count_word(write_address);
      for (write_index = 0; write_index < 64; write_index = write_index + 1)
        write_leaf_q[write_index] <= write_accept & (write_address[11:8] == 4'h1) & (write_address[7:2] == write_index[5:0]);
    end
  end

  always @(posedge clk) begin
    if (write_accept) begin
      write_data_q   <= write_data;
      write_strobe_q <= write_strobe;
    end
  end

  // READ SELECTS
  reg         read_id_q;
  reg         read_ctrl_q;
  reg         read_status_q;
  reg         read_irq_status_q;
  reg         read_irq_enable_q;
  reg         read_cmd_q;
  reg         read_node_addr_q;
  reg         read_child_low_q;
  reg         read_child_high_q;
  reg         read_bases_q;
  reg         read_dp_addr_q;
  reg         read_dp_entry0_q;
  reg         read_dp_entry1_q;
  reg         read_set_addr_q;
  reg         read_set_if01_q;
  reg         read_set_if23_q;
  reg  [5:0]  read_count_low_q;
  reg         read_count_high_q;       // one capture serves every counter
  reg  [63:0] read_leaf_q;

  always @(posedge clk) begin
    if (rst) begin
      read_id_q         <= 1'b0;
      read_ctrl_q       <= 1'b0;
      read_status_q     <= 1'b0;
      read_irq_status_q <= 1'b0;
      read_irq_enable_q <= 1'b0;
      read_cmd_q        <= 1'b0;
      read_node_addr_q  <= 1'b0;
      read_child_low_q  <= 1'b0;
      read_child_high_q <= 1'b0;
      read_bases_q      <= 1'b0;
      read_dp_addr_q    <= 1'b0;
      read_dp_entry0_q  <= 1'b0;
      read_dp_entry1_q  <= 1'b0;
      read_set_addr_q   <= 1'b0;
      read_set_if01_q   <= 1'b0;
      read_set_if23_q   <= 1'b0;
      read_count_low_q  <= 6'd0;
      read_count_high_q <= 1'b0;
      read_leaf_q       <= 64'd0;
    end else begin
      read_id_q         <= read_accept & (read_address == ID_WORD);
      read_ctrl_q       <= read_accept & (read_address == CTRL_WORD);
      read_status_q     <= read_accept & (read_address == STATUS_WORD);
      read_irq_status_q <= read_accept & (read_address == IRQ_STATUS_WORD);
      read_irq_enable_q <= read_accept & (read_address == IRQ_ENABLE_WORD);
      read_cmd_q        <= read_accept & (read_address == CMD_WORD);
      read_node_addr_q  <= read_accept & (read_address == NODE_ADDR_WORD);
      read_child_low_q  <= read_accept & (read_address == CHILD_LOW_WORD);
      read_child_high_q <= read_accept & (read_address == CHILD_HIGH_WORD);
      read_bases_q      <= read_accept & (read_address == BASES_WORD);
      read_dp_addr_q    <= read_accept & (read_address == DP_ADDR_WORD);
      read_dp_entry0_q  <= read_accept & (read_address == DP_ENTRY0_WORD);
      read_dp_entry1_q  <= read_accept & (read_address == DP_ENTRY1_WORD);
      read_set_addr_q   <= read_accept & (read_address == SET_ADDR_WORD);
      read_set_if01_q   <= read_accept & (read_address == SET_IF01_WORD);
      read_set_if23_q   <= read_accept & (read_address == SET_IF23_WORD);
      for (count_index = 0; count_index < 6; count_index = count_index + 1)
        read_count_low_q[count_index] <= read_accept & (read_address[11:7] == 5'h01) & (read_address[6:3] == count_index[3:0]) & ~read_address[2];
      read_count_high_q <= read_accept & is_count_word(read_address) & read_address[2];
      for (read_index = 0; read_index < 64; read_index = read_index + 1)
        read_leaf_q[read_index] <= read_accept & (read_address[11:8] == 4'h1) & (read_address[7:2] == read_index[5:0]);
    end
  end

  // CONTROL REGISTERS
  reg        enable_q;
  reg [1:0]  irq_status_q;             // [0] update_done, [1] update_error
  reg [1:0]  irq_enable_q;
  reg        cmd_req_q;                // also STATUS.busy
  reg [1:0]  cmd_kind_q;
  reg        irq_q;

  wire write_staging = write_node_addr_q | write_child_low_q | write_child_high_q | write_bases_q
                     | write_dp_addr_q | write_dp_entry0_q | write_dp_entry1_q
                     | write_set_addr_q | write_set_if01_q | write_set_if23_q | (|write_leaf_q);

  // CORE RESET STATE
  // Sampled once a control cycle, so that responses and read data start from a control register.
  reg core_rst_q;

  always @(posedge clk) begin
    core_rst_q <= core_rst;
  end

  wire kind_written  = write_strobe_q[0];
  wire kind_reserved = kind_written & (write_data_q[1:0] == KIND_RESERVED);

  assign write_error = ((write_cmd_q | write_count_q) & core_rst_q)
                     | ((write_cmd_q | write_staging) & cmd_req_q)
                     | (write_cmd_q & kind_reserved);

  // A CMD write without byte 0 changes no field and so starts nothing.
  wire command_start = write_cmd_q & kind_written & ~write_error;

  // The core's reset ends a busy command with an error, ahead of a done seen in the same cycle.
  wire command_end   = cmd_req_q & (core_rst_q | cmd_done | cmd_error);
  wire event_done    = cmd_req_q & ~core_rst_q & cmd_done & ~cmd_error;
  wire event_error   = cmd_req_q & (core_rst_q | cmd_error);

  wire [1:0] irq_clear = {2{write_irq_status_q & write_strobe_q[0]}} & write_data_q[1:0];

  always @(posedge clk) begin
    if (rst) begin
      enable_q     <= 1'b0;
      irq_status_q <= 2'd0;
      irq_enable_q <= 2'd0;
      cmd_req_q    <= 1'b0;
      cmd_kind_q   <= 2'd0;
      irq_q        <= 1'b0;
    end else begin
      if (write_ctrl_q & write_strobe_q[0])
        enable_q <= write_data_q[0];
      if (write_irq_enable_q & write_strobe_q[0])
        irq_enable_q <= write_data_q[1:0];

      // New events win over a clear in the same cycle
      irq_status_q <= (irq_status_q & ~irq_clear) | {event_error, event_done};

      if (command_start) begin
        cmd_req_q  <= 1'b1;
        cmd_kind_q <= write_data_q[1:0];
      end else if (command_end) begin
        cmd_req_q  <= 1'b0;
      end

      irq_q <= |(irq_status_q & irq_enable_q) | empty_seen;
    end
  end

  // The levels to the core fall with the reset, as the ports do. A command started at the edge where
  // the reset takes effect is then never seen by the core.
  assign irq      = irq_q & ~rst;

  // Any write to IRQ_STATUS clears the empty-set flag, whatever its data.
  assign empty_seen_clear = write_irq_status_q;
  assign enable   = enable_q & ~rst;
  assign cmd_req  = cmd_req_q & ~rst;
  assign cmd_kind = cmd_kind_q;

  // COUNTER HIGH-WORD CAPTURE
  reg [15:0] count_high_q;

  always @(posedge clk) begin
    if (rst)
      count_high_q <= 16'd0;
    else if (|read_count_low_q & ~core_rst_q)
      count_high_q <= ({16{read_count_low_q[0]}} & count_lookup[47:32])
                    | ({16{read_count_low_q[1]}} & count_pass[47:32])
                    | ({16{read_count_low_q[2]}} & count_fail[47:32])
                    | ({16{read_count_low_q[3]}} & count_null[47:32])
                    | ({16{read_count_low_q[4]}} & count_empty[47:32])
                    | ({16{read_count_low_q[5]}} & count_write[47:32]);
  end

  // STAGING REGISTERS
  // No reset: they keep their values through the control reset. Writes are closed while a command runs.
  wire staging_open = ~cmd_req_q & ~rst;

  reg [3:0]   node_level_q;
  reg [7:0]   node_index_q;
  reg [63:0]  child_vec_q;
  reg [15:0]  child_base_q;
  reg [15:0]  leaf_base_q;
  reg [10:0]  dp_addr_q;
  reg [18:0]  dp_entry0_q;
  reg [18:0]  dp_entry1_q;
  reg [8:0]   set_addr_q;
  reg [63:0]  set_slots_q;

  wire [31:0] node_addr_value = {16'd0, node_index_q, 4'd0, node_level_q};
  wire [31:0] bases_value     = {leaf_base_q, child_base_q};

  wire node_clk;
  wire dp_clk;
  wire set_clk;

  urpf_clock_gate u_node_gate (
    .clk         (clk),
    .enable      (staging_open & (write_node_addr_q | write_child_low_q | write_child_high_q | write_bases_q)),
    .test_enable (test_enable),
    .gclk        (node_clk)
  );

  urpf_clock_gate u_dp_gate (
    .clk         (clk),
    .enable      (staging_open & (write_dp_addr_q | write_dp_entry0_q | write_dp_entry1_q)),
    .test_enable (test_enable),
    .gclk        (dp_clk)
  );

  urpf_clock_gate u_set_gate (
    .clk         (clk),
    .enable      (staging_open & (write_set_addr_q | write_set_if01_q | write_set_if23_q)),
    .test_enable (test_enable),
    .gclk        (set_clk)
  );

  // Each field takes the bytes that its strobes select
  always @(posedge node_clk) begin
    if (write_node_addr_q & write_strobe_q[0])
      node_level_q <= write_data_q[3:0];
    if (write_node_addr_q & write_strobe_q[1])
      node_index_q <= write_data_q[15:8];
    for (node_byte = 0; node_byte < 4; node_byte = node_byte + 1) begin
      if (write_child_low_q & write_strobe_q[node_byte])
        child_vec_q[8*node_byte +: 8] <= write_data_q[8*node_byte +: 8];
      if (write_child_high_q & write_strobe_q[node_byte])
        child_vec_q[32 + 8*node_byte +: 8] <= write_data_q[8*node_byte +: 8];
    end
    if (write_bases_q & write_strobe_q[0])
      child_base_q[7:0] <= write_data_q[7:0];
    if (write_bases_q & write_strobe_q[1])
      child_base_q[15:8] <= write_data_q[15:8];
    if (write_bases_q & write_strobe_q[2])
      leaf_base_q[7:0] <= write_data_q[23:16];
    if (write_bases_q & write_strobe_q[3])
      leaf_base_q[15:8] <= write_data_q[31:24];
  end

  always @(posedge dp_clk) begin
    if (write_dp_addr_q & write_strobe_q[0])
      dp_addr_q[7:0] <= write_data_q[7:0];
    if (write_dp_addr_q & write_strobe_q[1])
      dp_addr_q[10:8] <= write_data_q[10:8];
    if (write_dp_entry0_q & write_strobe_q[0])
      dp_entry0_q[7:0] <= write_data_q[7:0];
    if (write_dp_entry0_q & write_strobe_q[1])
      dp_entry0_q[15:8] <= write_data_q[15:8];
    if (write_dp_entry0_q & write_strobe_q[2])
      dp_entry0_q[18:16] <= write_data_q[18:16];
    if (write_dp_entry1_q & write_strobe_q[0])
      dp_entry1_q[7:0] <= write_data_q[7:0];
    if (write_dp_entry1_q & write_strobe_q[1])
      dp_entry1_q[15:8] <= write_data_q[15:8];
    if (write_dp_entry1_q & write_strobe_q[2])
      dp_entry1_q[18:16] <= write_data_q[18:16];
  end

  always @(posedge set_clk) begin
    if (write_set_addr_q & write_strobe_q[0])
      set_addr_q[7:0] <= write_data_q[7:0];
    if (write_set_addr_q & write_strobe_q[1])
      set_addr_q[8] <= write_data_q[8];
    for (set_byte = 0; set_byte < 4; set_byte = set_byte + 1) begin
      if (write_set_if01_q & write_strobe_q[set_byte])
        set_slots_q[8*set_byte +: 8] <= write_data_q[8*set_byte +: 8];
      if (write_set_if23_q & write_strobe_q[set_byte])
        set_slots_q[32 + 8*set_byte +: 8] <= write_data_q[8*set_byte +: 8];
    end
  end

  // Leaves, one gate for each group of eight
  genvar group;
  generate
    for (group = 0; group < 8; group = group + 1) begin : g_leaf_group
      wire       leaf_clk;
      reg [95:0] group_leaves_q;
      integer    j;

      urpf_clock_gate u_gate (
        .clk         (clk),
        .enable      (staging_open & (|write_leaf_q[8*group +: 8])),
        .test_enable (test_enable),
        .gclk        (leaf_clk)
      );

      always @(posedge leaf_clk) begin
        for (j = 0; j < 8; j = j + 1) begin
          if (write_leaf_q[8*group + j] & write_strobe_q[0])
            group_leaves_q[12*j +: 8] <= write_data_q[7:0];
          if (write_leaf_q[8*group + j] & write_strobe_q[1])
            group_leaves_q[12*j + 8 +: 4] <= write_data_q[11:8];
        end
      end

      assign leaves[96*group +: 96] = group_leaves_q;
    end
  endgenerate

  assign node_level = node_level_q;
  assign node_index = node_index_q;
  assign child_vec  = child_vec_q;
  assign child_base = child_base_q;
  assign leaf_base  = leaf_base_q;
  assign dp_addr    = dp_addr_q;
  assign dp_entry0  = dp_entry0_q;
  assign dp_entry1  = dp_entry1_q;
  assign set_addr   = set_addr_q;
  assign set_slots  = set_slots_q;

  // READ DATA
  // Core-domain registers read 0, with SLVERR, while the core is in reset.
  wire core_open = ~core_rst_q;

  assign read_error = (read_cmd_q | (|read_count_low_q) | read_count_high_q) & core_rst_q;

  reg [31:0] read_value;

  always @(*) begin
    read_value = ({32{read_id_q}} & ID_VALUE)
               | ({32{read_ctrl_q}} & {31'd0, enable_q})
               | ({32{read_status_q}} & {22'd0, DEEP_TABLES, 1'b1, 6'd0, cmd_req_q, core_rst_q})
               | ({32{read_irq_status_q}} & {29'd0, empty_seen, irq_status_q})
               | ({32{read_irq_enable_q}} & {30'd0, irq_enable_q})
               | ({32{read_cmd_q & core_open}} & {23'd0, cmd_req_q, 6'd0, cmd_kind_q})
               | ({32{read_node_addr_q}} & node_addr_value)
               | ({32{read_child_low_q}} & child_vec_q[31:0])
               | ({32{read_child_high_q}} & child_vec_q[63:32])
               | ({32{read_bases_q}} & bases_value)
               | ({32{read_dp_addr_q}} & {21'd0, dp_addr_q})
               | ({32{read_dp_entry0_q}} & {13'd0, dp_entry0_q})
               | ({32{read_dp_entry1_q}} & {13'd0, dp_entry1_q})
               | ({32{read_set_addr_q}} & {23'd0, set_addr_q})
               | ({32{read_set_if01_q}} & set_slots_q[31:0])
               | ({32{read_set_if23_q}} & set_slots_q[63:32])
               | ({32{read_count_low_q[0] & core_open}} & count_lookup[31:0])
               | ({32{read_count_low_q[1] & core_open}} & count_pass[31:0])
               | ({32{read_count_low_q[2] & core_open}} & count_fail[31:0])
               | ({32{read_count_low_q[3] & core_open}} & count_null[31:0])
               | ({32{read_count_low_q[4] & core_open}} & count_empty[31:0])
               | ({32{read_count_low_q[5] & core_open}} & count_write[31:0])
               | ({32{read_count_high_q & core_open}} & {16'd0, count_high_q});
    for (mux_index = 0; mux_index < 64; mux_index = mux_index + 1)
      read_value = read_value | ({32{read_leaf_q[mux_index]}} & {20'd0, leaves[12*mux_index +: 12]});
  end

  assign read_data = read_value;

endmodule
