// Update unit: node, DP word and set commands as SRAM write slots.
module urpf_update #(
  parameter  LEAVES     = 8192,
  localparam WORD_BITS  = $clog2(LEAVES) - 2            // leaf word index, four leaves a word
) (
  input  wire         clk,            // clk_core
  input  wire         rst,

  // COMMAND FROM THE CONTROL SIDE
  input  wire         cmd_req,
  input  wire [1:0]   cmd_kind,
  input  wire [3:0]   node_level,
  input  wire [7:0]   node_index,
  input  wire [63:0]  child_vec,
  input  wire [15:0]  child_base,
  input  wire [15:0]  leaf_base,
  input  wire [767:0] leaves,
  input  wire [10:0]  dp_addr,
  input  wire [18:0]  dp_entry0,
  input  wire [18:0]  dp_entry1,
  input  wire [8:0]   set_addr,
  input  wire [63:0]  set_slots,
  output reg          cmd_done,
  output reg          cmd_error,

  // WRITE SLOTS
  output reg          slot_req,       // held from the cycle after the bus loads until the grant
  input  wire         slot_grant,     // high in the cycle before the edge that takes the token
  output reg  [3:0]   wr_target,
  output reg  [10:0]  wr_addr_q,
  output reg  [159:0] wr_data_q,
  output reg          ev_write
);

  localparam [2:0] IDLE     = 3'd0;
  localparam [2:0] RUN_ENDS = 3'd1;   // first pass, position 63 down to 0: leaf_vec and run count
  localparam [2:0] CHECK    = 3'd2;
  localparam [2:0] HEADS    = 3'd3;   // second pass, position 0 up to 63: run heads into leaf words
  localparam [2:0] NODE     = 3'd4;
  localparam [2:0] LAST     = 3'd5;
  localparam [2:0] DONE     = 3'd6;

  localparam [1:0] KIND_NODE = 2'd0;
  localparam [1:0] KIND_DP   = 2'd1;

  localparam [3:0] TARGET_DP   = 4'd0;
  localparam [3:0] TARGET_LEAF = 4'd10;
  localparam [3:0] TARGET_SET  = 4'd11;

  localparam [16:0] LEAF_COUNT = LEAVES[16:0];
  localparam [WORD_BITS-1:0] ONE_WORD = 1;

  // Edges from the token edge to the write of each target
  function [4:0] write_delay;
    input [3:0] target;
    begin
      case (target)
        TARGET_DP:   write_delay = 5'd1;
        TARGET_LEAF: write_delay = 5'd20;
        TARGET_SET:  write_delay = 5'd22;
        default:     write_delay = {target, 1'b0};
      endcase
    end
  endfunction

  reg  [2:0]  state_q;
  reg  [5:0]  position_q;
  reg         phase_q;                // 0 reads a leaf, 1 uses it
  reg  [11:0] leaf_q;
  reg  [11:0] neighbour_q;            // leaf at the position scanned before
  reg  [63:0] leaf_vec_q;
  reg  [6:0]  run_count_q;
  reg  [35:0] pack_q;                 // run heads of the word being filled, slots 0 to 2
  reg  [1:0]  slot_q;
  reg  [WORD_BITS-1:0] leaf_word_q;

  reg         bus_load;
  reg  [3:0]  load_target;
  reg  [10:0] load_addr;
  reg [159:0] load_data;
  reg         bus_pending_q;          // bus loaded, slot not yet asked for
  reg  [4:0]  flight_q;               // edges until the token has passed its target

  // WRITE BUS
  wire token_in_flight = flight_q != 5'd0;
  wire bus_free        = ~bus_pending_q & ~slot_req & ~token_in_flight;
  wire granted         = slot_req & slot_grant;

  always @(posedge clk) begin
    if (rst) begin
      bus_pending_q <= 1'b0;
      slot_req      <= 1'b0;
      flight_q      <= 5'd0;
      ev_write      <= 1'b0;
    end else begin
      bus_pending_q <= bus_load;

      // A loaded write whose command has been dropped is never asked for. Once asked, it is always made.
      if (bus_pending_q & cmd_req)
        slot_req <= 1'b1;
      else if (granted)
        slot_req <= 1'b0;

      if (granted)
        flight_q <= write_delay(wr_target);
      else if (token_in_flight)
        flight_q <= flight_q - 5'd1;

      ev_write <= granted;
    end
  end

  // SCAN
  wire [11:0] leaf_at_position = leaves[12*position_q +: 12];
  wire        first_position   = (state_q == HEADS) ? (position_q == 6'd0) : (position_q == 6'd63);
  wire        boundary         = first_position | (leaf_q != neighbour_q);
  wire        scan_step        = phase_q & cmd_req;

  wire        last_position    = position_q == 6'd63;
  wire        word_full        = boundary & (slot_q == 2'd3);
  wire        word_open        = boundary | (slot_q != 2'd0);
  wire        leaf_write       = word_full | (last_position & word_open);
  wire        heads_stall      = leaf_write & ~bus_free;

  // Heads of the current word with this position's head added; slots above the last head stay 0
  reg [47:0] word_heads;

  always @(*) begin
    word_heads = {12'd0, pack_q};
    if (boundary) begin
      case (slot_q)
        2'd0:    word_heads[11:0]  = leaf_q;
        2'd1:    word_heads[23:12] = leaf_q;
        2'd2:    word_heads[35:24] = leaf_q;
        default: word_heads[47:36] = leaf_q;
      endcase
    end
  end

  wire [63:0] leaf_word = {4'd0, word_heads[47:36], 4'd0, word_heads[35:24], 4'd0, word_heads[23:12], 4'd0, word_heads[11:0]};

  // CHECK
  wire write_leaves   = ~&child_vec;
  wire level_bad      = (node_level == 4'd0) | (node_level > 4'd9);
  wire base_unaligned = leaf_base[1:0] != 2'd0;
  wire block_over     = ({1'b0, leaf_base} + {10'd0, run_count_q}) > LEAF_COUNT;
  wire command_bad    = level_bad | (write_leaves & (base_unaligned | block_over));

  // SEQUENCER

  always @(*) begin
    bus_load    = 1'b0;
    load_target = TARGET_LEAF;
    load_addr   = 11'd0;
    load_addr[WORD_BITS-1:0] = leaf_word_q;
    load_data   = {96'd0, leaf_word};
    case (state_q)
      IDLE: begin
        if (cmd_req & bus_free & (cmd_kind != KIND_NODE)) begin
          bus_load = 1'b1;
          if (cmd_kind == KIND_DP) begin
            load_target = TARGET_DP;
            load_addr   = dp_addr;
            load_data   = {122'd0, dp_entry1, dp_entry0};
          end else begin
            load_target = TARGET_SET;
            load_addr   = {2'd0, set_addr};
            load_data   = {96'd0, set_slots};
          end
        end
      end
      HEADS: begin
        bus_load = scan_step & leaf_write & bus_free;
      end
      NODE: begin
        bus_load    = cmd_req & bus_free;
        load_target = node_level;
        load_addr   = {3'd0, node_index};
        load_data   = {leaf_base, child_base, leaf_vec_q, child_vec};
      end
      default: begin
      end
    endcase
  end

  always @(posedge clk) begin
    if (bus_load) begin
      wr_target <= load_target;
      wr_addr_q <= load_addr;
      wr_data_q <= load_data;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      state_q   <= IDLE;
      cmd_done  <= 1'b0;
      cmd_error <= 1'b0;
      phase_q   <= 1'b0;
    end else if (~cmd_req) begin
      // Request withdrawn: abandon the command, or end the handshake after done
      state_q   <= IDLE;
      cmd_done  <= 1'b0;
      cmd_error <= 1'b0;
      phase_q   <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (bus_free)
            state_q <= (cmd_kind == KIND_NODE) ? RUN_ENDS : LAST;
          position_q  <= 6'd63;
          phase_q     <= 1'b0;
          run_count_q <= 7'd0;
        end

        RUN_ENDS: begin
          phase_q <= ~phase_q;
          if (~phase_q) begin
            leaf_q <= leaf_at_position;
          end else begin
            neighbour_q <= leaf_q;
            leaf_vec_q  <= {leaf_vec_q[62:0], boundary};
            run_count_q <= run_count_q + {6'd0, boundary};
            position_q  <= position_q - 6'd1;
            if (position_q == 6'd0)
              state_q <= CHECK;
          end
        end

        CHECK: begin
          position_q  <= 6'd0;
          phase_q     <= 1'b0;
          slot_q      <= 2'd0;
          pack_q      <= 36'd0;
          leaf_word_q <= leaf_base[WORD_BITS+1:2];
          if (command_bad) begin
            state_q   <= DONE;
            cmd_done  <= 1'b1;
            cmd_error <= 1'b1;
          end else begin
            state_q   <= write_leaves ? HEADS : NODE;
          end
        end

        HEADS: begin
          if (~phase_q) begin
            leaf_q  <= leaf_at_position;
            phase_q <= 1'b1;
          end else if (~heads_stall) begin
            neighbour_q <= leaf_q;
            phase_q     <= 1'b0;
            position_q  <= position_q + 6'd1;
            if (leaf_write) begin
              pack_q      <= 36'd0;
              slot_q      <= 2'd0;
              leaf_word_q <= leaf_word_q + ONE_WORD;
            end else if (boundary) begin
              pack_q <= word_heads[35:0];
              slot_q <= slot_q + 2'd1;
            end
            if (last_position)
              state_q <= NODE;
          end
        end

        NODE: begin
          if (bus_free)
            state_q <= LAST;
        end

        LAST: begin
          if (bus_free) begin
            state_q  <= DONE;
            cmd_done <= 1'b1;
          end
        end

        default: begin
          // DONE holds its results until the request falls
        end
      endcase
    end
  end

  // ASSERTIONS
  // The bus paths to the macros are timed over two cycles, which holds only if the bus never
  // changes under a requested or travelling write. A grant must answer a request.
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(bus_load & (slot_req | token_in_flight)));
      assert (!(slot_grant & ~slot_req));
    end
  end

endmodule
