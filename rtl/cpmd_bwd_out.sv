// ============================================================================
// cpmd_bwd_out.sv
// Output backward recursion with max-log LLRs
// ============================================================================

module cpmd_bwd_out (
    input  logic         clk,
    input  logic         rst,
    input  logic [3:0]   c,
    input  logic [159:0] bm_rdata,
    input  logic [31:0]  alpha_rdata,

    input  logic         ou_valid,
    input  logic         ou_first,
    input  logic         ou_last,
    input  logic         ou_init_hold,
    input  logic         ou_hold_bank,
    input  logic [3:0]   ou_j,
    input  logic [2:0]   ou_llr_shift,
    input  logic         ou_win_bank,
    input  logic [4:0]   ou_len,
    input  logic         ou_burst_end,

    input  logic         hold_we,
    input  logic         hold_bank,
    input  logic [3:0]   hold_state,
    input  logic [15:0]  hold_beta,

    output logic         llr_we,
    output logic         llr_bank,
    output logic [3:0]   llr_index,
    output logic [15:0]  llr_data,

    output logic         done_we,
    output logic         done_bank,
    output logic [4:0]   done_len,
    output logic         done_last
);

  // --------------------------------------------------------------------------
  // Backward state order and metric compare
  // --------------------------------------------------------------------------

  function automatic logic [3:0] backward_state(input logic [3:0] position);
    case (position)
      4'd0:    backward_state = 4'd11;
      4'd1:    backward_state = 4'd0;
      4'd2:    backward_state = 4'd8;
      4'd3:    backward_state = 4'd3;
      4'd4:    backward_state = 4'd14;
      4'd5:    backward_state = 4'd12;
      4'd6:    backward_state = 4'd10;
      4'd7:    backward_state = 4'd6;
      4'd8:    backward_state = 4'd2;
      4'd9:    backward_state = 4'd4;
      4'd10:   backward_state = 4'd1;
      4'd11:   backward_state = 4'd15;
      4'd12:   backward_state = 4'd7;
      4'd13:   backward_state = 4'd13;
      4'd14:   backward_state = 4'd9;
      default: backward_state = 4'd5;
    endcase
  endfunction

  // True when signed16(left - right) > 0, with both taken mod 2^16. The sign
  // of the difference comes from a compare of the low 15 bits, and the zero
  // test from the operands.
  function automatic logic greater(input logic [15:0] left, input logic [15:0] right);
    logic borrow;
    borrow  = left[14:0] < right[14:0];
    greater = (left[14:0] != right[14:0]) && !(left[15] ^ right[15] ^ borrow);
  endfunction

  function automatic logic [15:0] maximum(input logic [15:0] left, input logic [15:0] right);
    maximum = greater(right, left) ? right : left;
  endfunction

  function automatic logic [7:0] saturate(input logic signed [15:0] value);
    if (value > 16'sd127) begin
      saturate = 8'sd127;
    end else if (value < -16'sd127) begin
      saturate = -8'sd127;
    end else begin
      saturate = value[7:0];
    end
  endfunction

  // --------------------------------------------------------------------------
  // BM row register
  // --------------------------------------------------------------------------

  // Loaded in the one cycle that the capture register holds this unit's row,
  // then shifted by one state a cycle.
  logic [159:0] row;

  always_ff @(posedge clk) begin
    if (c[1:0] == 2'd0) begin
      row <= bm_rdata;
    end else begin
      row <= {40'd0, row[159:40]};
    end
  end

  // --------------------------------------------------------------------------
  // Hold banks
  // --------------------------------------------------------------------------

  logic [15:0] hold [32];

  always_ff @(posedge clk) begin
    if (hold_we) begin
      hold[{hold_bank, hold_state}] <= hold_beta;
    end
  end

  // --------------------------------------------------------------------------
  // Successor read
  // --------------------------------------------------------------------------

  // Successors are read in cycle u and added in u + 1, a cycle later than in
  // the training unit. A hold entry then lands at least one cycle before its
  // first read in a window's first slot.
  logic [15:0] beta [32];
  logic [3:0]  position;
  logic [3:0]  state;
  logic        parity;
  logic        read_copy;

  assign position  = c - 4'd9;
  assign state     = backward_state(position);
  assign read_copy = ~parity;

  // A window's first slot writes copy 0, which gives the copy select a
  // known value from the first window on without a reset.
  always_ff @(posedge clk) begin
    if (position == 4'd15) begin
      parity <= ou_first ? 1'b1 : ~parity;
    end
  end

  // The capture register holds an alpha word for one cycle only, because the macro drives its
  // output unknown after every clock edge without a read, so the upper half is kept a cycle.
  logic [15:0] alpha_upper;

  always_ff @(posedge clk) begin
    alpha_upper <= alpha_rdata[31:16];
  end

  logic [15:0] successor_beta [4];
  logic [39:0] add_gamma;
  logic [15:0] add_alpha;
  logic [3:0]  add_state;
  logic        add_parity;
  logic        add_valid;
  logic        add_start;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      if (!ou_first) begin
        successor_beta[a] <= beta[{read_copy, 2'(a), state[3:2]}];
      end else if (ou_init_hold) begin
        successor_beta[a] <= hold[{ou_hold_bank, 2'(a), state[3:2]}];
      end else begin
        successor_beta[a] <= 16'd0;
      end
    end
    add_gamma  <= row[39:0];
    add_alpha  <= c[0] ? alpha_rdata[15:0] : alpha_upper;
    add_state  <= state;
    add_parity <= ou_first ? 1'b0 : parity;
    add_valid  <= ou_valid;
    add_start  <= position == 4'd0;
  end

  // --------------------------------------------------------------------------
  // T0 add
  // --------------------------------------------------------------------------

  logic [15:0] candidate [4];
  logic [15:0] compare_alpha;
  logic [3:0]  compare_state;
  logic        compare_parity;
  logic        compare_valid;
  logic        compare_start;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      candidate[a] <= successor_beta[a] + {{6{add_gamma[10*a+9]}}, add_gamma[10*a+:10]};
    end
    compare_alpha  <= add_alpha;
    compare_state  <= add_state;
    compare_parity <= add_parity;
    compare_valid  <= add_valid;
    compare_start  <= add_start;
  end

  // --------------------------------------------------------------------------
  // T1 compare and branch metric sum
  // --------------------------------------------------------------------------

  logic [15:0] lower;
  logic [15:0] upper;
  logic [15:0] metric [4];
  logic [3:0]  select_state;
  logic        select_parity;
  logic        select_valid;
  logic        select_start;

  always_ff @(posedge clk) begin
    lower <= greater(candidate[1], candidate[0]) ? candidate[1] : candidate[0];
    upper <= greater(candidate[3], candidate[2]) ? candidate[3] : candidate[2];
    for (int a = 0; a < 4; a++) begin
      metric[a] <= candidate[a] + compare_alpha;
    end
    select_state  <= compare_state;
    select_parity <= compare_parity;
    select_valid  <= compare_valid;
    select_start  <= compare_start;
  end

  // --------------------------------------------------------------------------
  // T2 compare, beta write and branch pairs
  // --------------------------------------------------------------------------

  logic [15:0] beta_new;

  assign beta_new = greater(upper, lower) ? upper : lower;

  always_ff @(posedge clk) begin
    if (select_valid) begin
      beta[{select_parity, select_state}] <= beta_new;
    end
  end

  // Pairs by bit value: b1 = U[1] and b0 = U[1] ^ U[0] of symbol a
  logic [15:0] pair_b1_zero;
  logic [15:0] pair_b1_one;
  logic [15:0] pair_b0_zero;
  logic [15:0] pair_b0_one;
  logic        pair_start;

  always_ff @(posedge clk) begin
    pair_b1_zero <= maximum(metric[0], metric[1]);
    pair_b1_one  <= maximum(metric[2], metric[3]);
    pair_b0_zero <= maximum(metric[0], metric[3]);
    pair_b0_one  <= maximum(metric[1], metric[2]);
    pair_start   <= select_start;
  end

  // --------------------------------------------------------------------------
  // T3 running maxima
  // --------------------------------------------------------------------------

  logic [15:0] best_b1_zero;
  logic [15:0] best_b1_one;
  logic [15:0] best_b0_zero;
  logic [15:0] best_b0_one;

  always_ff @(posedge clk) begin
    if (pair_start || greater(pair_b1_zero, best_b1_zero)) begin
      best_b1_zero <= pair_b1_zero;
    end
    if (pair_start || greater(pair_b1_one, best_b1_one)) begin
      best_b1_one <= pair_b1_one;
    end
    if (pair_start || greater(pair_b0_zero, best_b0_zero)) begin
      best_b0_zero <= pair_b0_zero;
    end
    if (pair_start || greater(pair_b0_one, best_b0_one)) begin
      best_b0_one <= pair_b0_one;
    end
  end

  // --------------------------------------------------------------------------
  // Slot descriptor
  // --------------------------------------------------------------------------

  // Captured in the last cycle of the slot (u = 15), because the LLR of the
  // slot leaves after the next slot's descriptor is presented.
  logic       slot_valid;
  logic       slot_last;
  logic       slot_bank;
  logic [3:0] slot_index;
  logic [4:0] slot_len;
  logic       slot_burst_end;
  logic [2:0] slot_shift;

  always_ff @(posedge clk) begin
    if (c == 4'd8) begin
      slot_valid     <= ou_valid;
      slot_last      <= ou_last;
      slot_bank      <= ou_win_bank;
      slot_index     <= ou_j;
      slot_len       <= ou_len;
      slot_burst_end <= ou_burst_end;
      slot_shift     <= ou_llr_shift;
    end
  end

  // --------------------------------------------------------------------------
  // LLR difference, shift and saturation
  // --------------------------------------------------------------------------

  // The maxima of the slot's last state are final in cycle c = 13 only,
  // before the next slot's first state overwrites them.
  logic [15:0] difference_b1;
  logic [15:0] difference_b0;
  logic [7:0]  llr_b1;
  logic [7:0]  llr_b0;

  always_ff @(posedge clk) begin
    if (c == 4'd13) begin
      difference_b1 <= best_b1_one - best_b1_zero;
      difference_b0 <= best_b0_one - best_b0_zero;
    end
  end

  always_ff @(posedge clk) begin
    if (c == 4'd14) begin
      llr_b1 <= saturate($signed(difference_b1) >>> slot_shift);
      llr_b0 <= saturate($signed(difference_b0) >>> slot_shift);
    end
  end

  // --------------------------------------------------------------------------
  // LLR and bank-complete writes
  // --------------------------------------------------------------------------

  // The enables are decoded from c rather than registered, because this unit
  // has no reset and a write enable flop could power up high in the first
  // clocked cycle after reset.
  assign llr_we    = (c == 4'd15) && slot_valid;
  assign llr_bank  = slot_bank;
  assign llr_index = slot_index;
  assign llr_data  = {llr_b0, llr_b1};

  assign done_we   = (c == 4'd15) && slot_valid && slot_last;
  assign done_bank = slot_bank;
  assign done_len  = slot_len;
  assign done_last = slot_burst_end;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // A beta read outside a window's first slot must come from the previous
  // slot. A hold entry must be written after the last window that used it.
  int   slot_count;
  int   add_slot;
  int   compare_slot;
  int   select_slot;
  int   written_slot [2][16];
  logic hold_fresh [2][16];

  initial begin
    slot_count = 0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int entry = 0; entry < 16; entry++) begin
        written_slot[bank][entry] = -8;
        hold_fresh[bank][entry]   = 1'b0;
      end
    end
  end

  // This clock runs before the reset acts and the pipeline has no reset, so
  // a reset skips a slot number, which no earlier entry or write can match.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      slot_count <= slot_count + 2;
    end else if (position == 4'd15) begin
      slot_count <= slot_count + 1;
    end
  end

  always_ff @(posedge clk) begin
    add_slot     <= slot_count;
    compare_slot <= add_slot;
    select_slot  <= compare_slot;
    if (select_valid) begin
      written_slot[select_parity][select_state] <= select_slot;
    end
  end

  always @(posedge clk) begin
    if (!rst && ou_valid && !ou_first) begin
      for (int a = 0; a < 4; a++) begin
        assert (written_slot[read_copy][4*a+int'(state[3:2])] == slot_count - 1)
        else $error("cpmd_bwd_out: successor beta of state %0d not written in the previous slot", state);
      end
    end
    if (!rst && ou_valid && ou_first && ou_init_hold) begin
      for (int a = 0; a < 4; a++) begin
        assert (hold_fresh[ou_hold_bank][4*a+int'(state[3:2])])
        else $error("cpmd_bwd_out: hold bank %0d read before it was written", ou_hold_bank);
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int entry = 0; entry < 16; entry++) begin
          hold_fresh[bank][entry] <= 1'b0;
        end
      end
    end else begin
      if (hold_we) begin
        hold_fresh[hold_bank][hold_state] <= 1'b1;
      end
      if (ou_valid && ou_first && ou_init_hold && position == 4'd15) begin
        for (int entry = 0; entry < 16; entry++) begin
          hold_fresh[ou_hold_bank][entry] <= 1'b0;
        end
      end
    end
  end
`endif

endmodule
