// =============================================================================
// cpmd_ctrl.sv  Slot scheduler, window sequencer, RAM addressing
// =============================================================================
module cpmd_ctrl (
  input  logic        clk,
  input  logic        rst,

  // input stream
  input  logic        beat_valid,
  input  logic        beat_last,
  output logic        pop,

  // register file settings
  input  logic [7:0]  reg_gain,
  input  logic [2:0]  reg_llr_shift,
  input  logic        reg_h_first,
  input  logic        reg_h_cont,

  // status
  output logic        busy,
  output logic [31:0] symbol_count,
  output logic [31:0] burst_count,
  input  logic        burst_sent,

  // slot timing
  output logic        advance,
  output logic [3:0]  c,

  // front end, stable for the slot
  output logic [7:0]  slot_gain,
  output logic [4:0]  slot_phi,
  output logic        slot_hidx,

  // forward descriptor, stable from c = 6 to the next c = 5
  output logic        f_valid,
  output logic        f_first,
  output logic        f_par,
  output logic        f_leave,
  output logic        f_hidx,
  output logic [5:0]  f_ring,
  output logic        f_load,
  output logic        f_load_par,
  output logic        f_load_first,

  // training descriptor, stable from c = 12 to the next c = 11
  output logic        tr_valid,
  output logic        tr_first,
  output logic        tr_last,
  output logic        tr_keep,
  output logic        tr_bank,

  // output descriptor, stable from c = 9 to the next c = 8
  output logic        ou_valid,
  output logic        ou_first,
  output logic        ou_last,
  output logic        ou_init_hold,
  output logic        ou_hold_bank,
  output logic [3:0]  ou_j,
  output logic [2:0]  ou_llr_shift,
  output logic        ou_win_bank,
  output logic [4:0]  ou_len,
  output logic        ou_burst_end,

  // BM RAMs, port 0
  output logic        bm_enable,
  output logic        bm_write,
  output logic [7:0]  bm_addr,

  // alpha RAM, port 1
  output logic        alpha_read_enable,
  output logic [8:0]  alpha_read_addr,

  // LLR buffer
  input  logic [1:0]  bank_free,
  input  logic        llr_we,
  input  logic        out_valid
);

  // ---------------------------------------------------------------------------
  // Slot descriptors
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic       valid;
    logic [3:0] offset;
    logic [3:0] last_offset;
    logic       first_window;
    logic       burst_end;
    logic       hold_bank;
    logic       next_bank;
    logic [2:0] llr_shift;
    logic       window_bank;
  } descriptor_t;

  localparam int TRAIN_DELAY  = 16;
  localparam int OUTPUT_DELAY = 48;

  descriptor_t [OUTPUT_DELAY:0] line;

  // ---------------------------------------------------------------------------
  // Slot start
  // ---------------------------------------------------------------------------
  logic        between_bursts;
  logic [6:0]  pending;
  logic [5:0]  slot;
  logic        decide;
  logic        output_ok;
  logic        start_input;
  logic        start_flush;
  logic        start;

  // The first LLR of a window is written at c = 15 of the slot after its first output slot, so the
  // reorder bank is checked before that slot starts, which leaves the bank a slot to drain.
  assign decide      = !advance || (c == 4'd15);
  assign output_ok   = !(ou_valid && ou_first) || bank_free[ou_win_bank];
  assign start_input = decide && beat_valid && output_ok;
  assign start_flush = decide && !beat_valid && between_bursts && (pending != 7'd0) && output_ok;
  assign start       = start_input || start_flush;
  assign pop         = start_input;

  always_ff @(posedge clk) begin
    if (rst) begin
      advance <= 1'b0;
      c       <= 4'd0;
      slot    <= 6'd0;
    end else begin
      advance <= (advance && c != 4'd15) || start;
      if (advance) begin
        c <= c + 4'd1;
      end
      if (start) begin
        slot <= slot + 6'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Burst and window sequencing
  // ---------------------------------------------------------------------------
  logic [3:0] window_offset;
  logic [2:0] burst_offset;
  logic       first_window;
  logic       hold_toggle;
  logic       window_toggle;
  logic       have_previous;
  logic [2:0] burst_llr_shift;
  logic       leave_ok;

  logic [3:0] next_offset;
  logic       next_first_window;
  logic       next_hold_toggle;
  logic       next_window_toggle;
  logic       next_hidx;
  logic [2:0] next_llr_shift;
  logic       window_end;

  always_comb begin
    if (between_bursts) begin
      next_offset       = 4'd0;
      next_first_window = 1'b1;
      next_hold_toggle  = hold_toggle;
      next_llr_shift    = reg_llr_shift;
      if (reg_h_cont && have_previous) begin
        next_hidx = ~slot_hidx;
      end else begin
        next_hidx = reg_h_first;
      end
    end else begin
      next_offset       = window_offset + 4'd1;
      next_first_window = (window_offset == 4'd15) ? 1'b0 : first_window;
      next_hold_toggle  = (window_offset == 4'd15) ? ~hold_toggle : hold_toggle;
      next_llr_shift    = burst_llr_shift;
      next_hidx         = ~slot_hidx;
    end
    next_window_toggle = (next_offset == 4'd0) ? ~window_toggle : window_toggle;
    window_end         = beat_last || (next_offset == 4'd15);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      between_bursts  <= 1'b1;
      window_offset   <= 4'd0;
      burst_offset    <= 3'd0;
      first_window    <= 1'b1;
      hold_toggle     <= 1'b0;
      window_toggle   <= 1'b1;
      have_previous   <= 1'b0;
      burst_llr_shift <= 3'd0;
      leave_ok        <= 1'b0;
      slot_gain       <= 8'd0;
      slot_phi        <= 5'd0;
      slot_hidx       <= 1'b0;
    end else if (start_input) begin
      between_bursts  <= beat_last;
      window_offset   <= next_offset;
      first_window    <= next_first_window;
      hold_toggle     <= next_hold_toggle;
      window_toggle   <= next_window_toggle;
      have_previous   <= 1'b1;
      burst_llr_shift <= next_llr_shift;
      slot_hidx       <= next_hidx;
      if (between_bursts) begin
        burst_offset <= 3'd0;
        leave_ok     <= 1'b0;
        slot_gain    <= reg_gain;
        slot_phi     <= 5'd0;
      end else begin
        burst_offset <= (burst_offset == 3'd7) ? 3'd7 : burst_offset + 3'd1;
        leave_ok     <= (burst_offset >= 3'd6);
        slot_phi     <= slot_phi + (slot_hidx ? 5'd15 : 5'd12);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor delay line
  // ---------------------------------------------------------------------------
  // The window length is known only at its last slot, so that slot writes it into the entries of the
  // whole window, which are all younger than the training delay.
  descriptor_t entry;

  always_comb begin
    entry              = '0;
    entry.valid        = start_input;
    entry.offset       = next_offset;
    entry.last_offset  = next_offset;
    entry.first_window = next_first_window;
    entry.burst_end    = beat_last;
    entry.hold_bank    = next_hold_toggle;
    entry.next_bank    = ~next_hold_toggle;
    entry.llr_shift    = next_llr_shift;
    entry.window_bank  = next_window_toggle;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i <= OUTPUT_DELAY; i++) begin
        line[i] <= '0;
      end
    end else if (start) begin
      line[0] <= entry;
      for (int i = 1; i <= OUTPUT_DELAY; i++) begin
        if (i < 16 && start_input && window_end && i <= int'(next_offset)) begin
          line[i] <= {line[i-1].valid, line[i-1].offset, next_offset, line[i-1].first_window, beat_last,
                      line[i-1].hold_bank, ~next_hold_toggle, line[i-1].llr_shift, line[i-1].window_bank};
        end else begin
          line[i] <= line[i-1];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Forward descriptor
  // ---------------------------------------------------------------------------
  logic slot_valid;
  logic slot_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
      slot_first <= 1'b0;
    end else if (start) begin
      slot_valid <= start_input;
      slot_first <= start_input && between_bursts;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      f_valid <= 1'b0;
      f_first <= 1'b0;
      f_par   <= 1'b0;
      f_leave <= 1'b0;
      f_hidx  <= 1'b0;
      f_ring  <= 6'd0;
    end else if (advance && c == 4'd5) begin
      f_valid <= slot_valid;
      f_first <= slot_first;
      f_par   <= slot[0];
      f_leave <= leave_ok;
      f_hidx  <= slot_hidx;
      f_ring  <= slot;
    end
  end

  // Load strobe and values of f_par and f_first, for the BMU's own copies of them
  assign f_load       = advance && c == 4'd5;
  assign f_load_par   = slot[0];
  assign f_load_first = slot_first;

  // ---------------------------------------------------------------------------
  // Backward positions
  // ---------------------------------------------------------------------------
  // A backward slot works on the window of the forward slot DELAY slots back and walks it from its
  // end, so its ring position is slot - DELAY - offset + last_offset - offset.
  descriptor_t train_entry;
  descriptor_t output_entry;
  logic [5:0]  train_position;
  logic [5:0]  output_position;
  logic [5:0]  train_position_held;
  logic [5:0]  output_position_held;

  assign train_entry     = line[TRAIN_DELAY];
  assign output_entry    = line[OUTPUT_DELAY];
  assign train_position  = slot - 6'(TRAIN_DELAY) - {1'b0, train_entry.offset, 1'b0} + {2'd0, train_entry.last_offset};
  assign output_position = slot - 6'(OUTPUT_DELAY) - {1'b0, output_entry.offset, 1'b0} + {2'd0, output_entry.last_offset};

  always_ff @(posedge clk) begin
    if (rst) begin
      tr_valid <= 1'b0;
    end else if (advance && c == 4'd11) begin
      tr_valid <= train_entry.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && c == 4'd11) begin
      tr_first            <= (train_entry.offset == 4'd0);
      tr_last             <= (train_entry.offset == train_entry.last_offset);
      tr_keep             <= !train_entry.first_window;
      tr_bank             <= train_entry.hold_bank;
      train_position_held <= train_position;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ou_valid <= 1'b0;
    end else if (advance && c == 4'd8) begin
      ou_valid <= output_entry.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && c == 4'd8) begin
      ou_first             <= (output_entry.offset == 4'd0);
      ou_last              <= (output_entry.offset == output_entry.last_offset);
      ou_init_hold         <= !output_entry.burst_end;
      ou_hold_bank         <= output_entry.next_bank;
      ou_j                 <= output_entry.last_offset - output_entry.offset;
      ou_llr_shift         <= output_entry.llr_shift;
      ou_win_bank          <= output_entry.window_bank;
      ou_len               <= {1'b0, output_entry.last_offset} + 5'd1;
      ou_burst_end         <= output_entry.burst_end;
      output_position_held <= output_position;
    end
  end

  // ---------------------------------------------------------------------------
  // BM RAM port 0 schedule
  // ---------------------------------------------------------------------------
  // c mod 4: 0 forward write, 1 training read, 2 output read, 3 idle. Rows 2 and 3 of a symbol are
  // written two slots after it, so the forward stage holds two symbols.
  always_comb begin
    bm_enable = 1'b0;
    bm_write  = 1'b0;
    bm_addr   = 8'd0;
    case (c)
      4'd0: begin
        bm_enable = line[2].valid;
        bm_write  = 1'b1;
        bm_addr   = {slot - 6'd2, 2'd2};
      end
      4'd4: begin
        bm_enable = line[2].valid;
        bm_write  = 1'b1;
        bm_addr   = {slot - 6'd2, 2'd3};
      end
      4'd8: begin
        bm_enable = line[1].valid;
        bm_write  = 1'b1;
        bm_addr   = {slot - 6'd1, 2'd0};
      end
      4'd12: begin
        bm_enable = line[1].valid;
        bm_write  = 1'b1;
        bm_addr   = {slot - 6'd1, 2'd1};
      end
      4'd9: begin
        bm_enable = train_entry.valid;
        bm_addr   = {train_position, 2'd0};
      end
      4'd13: begin
        bm_enable = train_entry.valid;
        bm_addr   = {train_position, 2'd1};
      end
      4'd1: begin
        bm_enable = tr_valid;
        bm_addr   = {train_position_held, 2'd2};
      end
      4'd5: begin
        bm_enable = tr_valid;
        bm_addr   = {train_position_held, 2'd3};
      end
      4'd6: begin
        bm_enable = output_entry.valid;
        bm_addr   = {output_position, 2'd0};
      end
      4'd10: begin
        bm_enable = output_entry.valid;
        bm_addr   = {output_position, 2'd1};
      end
      4'd14: begin
        bm_enable = output_entry.valid;
        bm_addr   = {output_position, 2'd2};
      end
      4'd2: begin
        bm_enable = ou_valid;
        bm_addr   = {output_position_held, 2'd3};
      end
      default: begin
        bm_enable = 1'b0;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Alpha RAM port 1: output reads at c = 7, 9, ..., 15, 1, 3, 5
  // ---------------------------------------------------------------------------
  logic [2:0] alpha_word;

  assign alpha_word = 3'((c - 4'd7) >> 1);

  always_comb begin
    if (c[0] && c >= 4'd7) begin
      alpha_read_enable = output_entry.valid;
      alpha_read_addr   = {output_position, alpha_word};
    end else if (c[0] && c <= 4'd5) begin
      alpha_read_enable = ou_valid;
      alpha_read_addr   = {output_position_held, alpha_word};
    end else begin
      alpha_read_enable = 1'b0;
      alpha_read_addr   = 9'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Pending symbols, flush and status
  // ---------------------------------------------------------------------------
  logic written;

  assign written = llr_we && advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending      <= 7'd0;
      symbol_count <= 32'd0;
      burst_count  <= 32'd0;
    end else begin
      pending <= pending + {6'd0, start_input} - {6'd0, written};
      if (start_input) begin
        symbol_count <= symbol_count + 32'd1;
      end
      if (burst_sent) begin
        burst_count <= burst_count + 32'd1;
      end
    end
  end

  // Busy from the acceptance of a sample beat until its LLR beat has left: a beat in the input, a
  // symbol in a slot, a reorder bank that holds LLRs, or a beat in the m_axis output register.
  assign busy = beat_valid || (pending != 7'd0) || (bank_free != 2'b11) || out_valid;

  // ---------------------------------------------------------------------------
  // Ring checks
  // ---------------------------------------------------------------------------
  // Every BM row and alpha word must hold the symbol that the reader expects: written since the
  // symbol was processed and not yet overwritten.
  logic [15:0] slot_number;
  logic [15:0] bm_row_symbol [256];
  logic [15:0] alpha_word_symbol [512];
  logic [15:0] train_symbol;
  logic [15:0] output_symbol;
  logic [15:0] train_symbol_held;
  logic [15:0] output_symbol_held;

  assign train_symbol  = slot_number - 16'(TRAIN_DELAY) - {11'd0, train_entry.offset, 1'b0} + {12'd0, train_entry.last_offset};
  assign output_symbol = slot_number - 16'(OUTPUT_DELAY) - {11'd0, output_entry.offset, 1'b0} + {12'd0, output_entry.last_offset};

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_number <= 16'd0;
    end else if (start) begin
      slot_number <= slot_number + 16'd1;
    end
    if (advance && c == 4'd11) begin
      train_symbol_held <= train_symbol;
    end
    if (advance && c == 4'd8) begin
      output_symbol_held <= output_symbol;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && bm_enable && bm_write) begin
      bm_row_symbol[bm_addr] <= slot_number - ((c == 4'd0 || c == 4'd4) ? 16'd2 : 16'd1);
    end
    if (advance && alpha_read_enable) begin
      assert (alpha_word_symbol[alpha_read_addr] == ((c <= 4'd5) ? output_symbol_held : output_symbol))
        else $error("alpha ring: word %0d read before it was written", alpha_read_addr);
    end
    if (advance && bm_enable && !bm_write) begin
      if (c == 4'd9 || c == 4'd13) begin
        assert (bm_row_symbol[bm_addr] == train_symbol)
          else $error("BM ring: training read row %0d before it was written", bm_addr);
      end else if (c == 4'd1 || c == 4'd5) begin
        assert (bm_row_symbol[bm_addr] == train_symbol_held)
          else $error("BM ring: training read row %0d before it was written", bm_addr);
      end else if (c == 4'd2) begin
        assert (bm_row_symbol[bm_addr] == output_symbol_held)
          else $error("BM ring: output read row %0d before it was written", bm_addr);
      end else begin
        assert (bm_row_symbol[bm_addr] == output_symbol)
          else $error("BM ring: output read row %0d before it was written", bm_addr);
      end
    end
  end

  // Alpha row g is written from c = 12 of slot g to c = 3 of the next slot.
  always_ff @(posedge clk) begin
    if (advance && f_valid && (c[3:2] == 2'd3 || c[3:2] == 2'd0)) begin
      alpha_word_symbol[{f_ring, 3'(c - 4'd12)}] <= (c[3:2] == 2'd3) ? slot_number : slot_number - 16'd1;
    end
  end

endmodule
