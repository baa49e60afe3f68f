// ============================================================================
// cpmd_bwd_train.sv
// Training backward recursion from equal metrics
// ============================================================================

module cpmd_bwd_train (
    input  logic         clk,
    input  logic         rst,
    input  logic [3:0]   c,
    input  logic [159:0] bm_rdata,

    input  logic         tr_valid,
    input  logic         tr_first,
    input  logic         tr_last,
    input  logic         tr_keep,
    input  logic         tr_bank,

    output logic         hold_we,
    output logic         hold_bank,
    output logic [3:0]   hold_state,
    output logic [15:0]  hold_beta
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

  // --------------------------------------------------------------------------
  // BM row register
  // --------------------------------------------------------------------------

  // The row is loaded from the capture register in the one cycle that holds
  // it and then shifted by one state a cycle, so the current state's four
  // metrics always sit in the low 40 bits.
  logic [159:0] row;

  always_ff @(posedge clk) begin
    if (c[1:0] == 2'd3) begin
      row <= bm_rdata;
    end else begin
      row <= {40'd0, row[159:40]};
    end
  end

  // --------------------------------------------------------------------------
  // Successor read
  // --------------------------------------------------------------------------

  // Successors are read one cycle ahead of the add, for the state at
  // u = read_position.
  logic [15:0] beta [32];
  logic [3:0]  read_position;
  logic [3:0]  read_state;
  logic        read_parity;
  logic        read_copy;

  assign read_position = c - 4'd11;
  assign read_state    = backward_state(read_position);
  assign read_copy     = ~read_parity;

  // A window's first slot writes copy 0, which gives the copy select a
  // known value from the first window on without a reset.
  always_ff @(posedge clk) begin
    if (read_position == 4'd15) begin
      read_parity <= tr_first ? 1'b1 : ~read_parity;
    end
  end

  logic [15:0] successor_beta [4];
  logic [3:0]  add_state;
  logic        add_parity;

  always_ff @(posedge clk) begin
    successor_beta[0] <= beta[{read_copy, 2'd0, read_state[3:2]}];
    successor_beta[1] <= beta[{read_copy, 2'd1, read_state[3:2]}];
    successor_beta[2] <= beta[{read_copy, 2'd2, read_state[3:2]}];
    successor_beta[3] <= beta[{read_copy, 2'd3, read_state[3:2]}];
    add_state         <= read_state;
    add_parity        <= read_parity;
  end

  // --------------------------------------------------------------------------
  // T0 add
  // --------------------------------------------------------------------------

  logic [15:0] candidate [4];
  logic [3:0]  compare_state;
  logic        compare_parity;
  logic        compare_valid;
  logic        compare_hold;
  logic        compare_bank;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      candidate[a] <= (tr_first ? 16'd0 : successor_beta[a]) + {{6{row[10*a+9]}}, row[10*a+:10]};
    end
    compare_state  <= add_state;
    compare_parity <= tr_first ? 1'b0 : add_parity;
    compare_valid  <= tr_valid;
    compare_hold   <= tr_valid && tr_last && tr_keep;
    compare_bank   <= tr_bank;
  end

  // --------------------------------------------------------------------------
  // T1 compare
  // --------------------------------------------------------------------------

  logic [15:0] lower;
  logic [15:0] upper;
  logic [3:0]  select_state;
  logic        select_parity;
  logic        select_valid;
  logic        select_hold;
  logic        select_bank;

  always_ff @(posedge clk) begin
    lower         <= greater(candidate[1], candidate[0]) ? candidate[1] : candidate[0];
    upper         <= greater(candidate[3], candidate[2]) ? candidate[3] : candidate[2];
    select_state  <= compare_state;
    select_parity <= compare_parity;
    select_valid  <= compare_valid;
    select_hold   <= compare_hold;
    select_bank   <= compare_bank;
  end

  // --------------------------------------------------------------------------
  // T2 compare and beta write
  // --------------------------------------------------------------------------

  logic [15:0] beta_new;

  assign beta_new = greater(upper, lower) ? upper : lower;

  always_ff @(posedge clk) begin
    if (select_valid) begin
      beta[{select_parity, select_state}] <= beta_new;
    end
  end

  always_ff @(posedge clk) begin
    hold_we    <= select_hold;
    hold_bank  <= select_bank;
    hold_state <= select_state;
    hold_beta  <= beta_new;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Every beta read outside a window's first slot must have been written in
  // the previous slot, which also rules out a read in the slot that writes it.
  int read_slot;
  int add_slot;
  int compare_slot;
  int select_slot;
  int written_slot [2][16];
  logic add_fresh;

  initial begin
    read_slot = 0;
    for (int copy = 0; copy < 2; copy++) begin
      for (int state = 0; state < 16; state++) begin
        written_slot[copy][state] = -8;
      end
    end
  end

  // This clock runs before the reset acts and the pipeline has no reset, so
  // a reset skips a slot number, which no earlier entry or write can match.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_slot <= read_slot + 2;
    end else if (read_position == 4'd15) begin
      read_slot <= read_slot + 1;
    end
  end

  always_ff @(posedge clk) begin
    add_fresh <= 1'b1;
    for (int a = 0; a < 4; a++) begin
      if (written_slot[read_copy][4*a+int'(read_state[3:2])] != read_slot - 1) begin
        add_fresh <= 1'b0;
      end
    end
    add_slot     <= read_slot;
    compare_slot <= add_slot;
    select_slot  <= compare_slot;
    if (select_valid) begin
      written_slot[select_parity][select_state] <= select_slot;
    end
  end

  always @(posedge clk) begin
    if (!rst && tr_valid && !tr_first) begin
      assert (add_fresh)
      else $error("cpmd_bwd_train: successor beta of state %0d not written in the previous slot", add_state);
    end
  end
`endif

endmodule
