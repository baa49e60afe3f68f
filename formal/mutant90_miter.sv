// =============================================================================
// mutant90_miter.sv  Original against mutant 90, control and backward units
// =============================================================================
module mutant90_miter (
  input logic         clk,
  input logic         rst,
  input logic         beat_valid,
  input logic         beat_last,
  input logic [7:0]   reg_gain,
  input logic [2:0]   reg_llr_shift,
  input logic         reg_h_first,
  input logic         reg_h_cont,
  input logic         burst_sent,
  input logic [1:0]   bank_free,
  input logic [159:0] bm_rdata,
  input logic [31:0]  alpha_rdata
);

  // ---------------------------------------------------------------------------
  // Both sides
  // ---------------------------------------------------------------------------
  logic        original_pop;
  logic        original_busy;
  logic [31:0] original_symbol_count;
  logic [31:0] original_burst_count;
  logic        original_advance;
  logic [3:0]  original_c;
  logic [7:0]  original_slot_gain;
  logic [4:0]  original_slot_phi;
  logic        original_slot_hidx;
  logic        original_f_valid;
  logic        original_f_first;
  logic        original_f_par;
  logic        original_f_leave;
  logic        original_f_hidx;
  logic [5:0]  original_f_ring;
  logic        original_f_load;
  logic        original_f_load_par;
  logic        original_f_load_first;
  logic        original_bm_enable;
  logic        original_bm_write;
  logic [7:0]  original_bm_addr;
  logic        original_alpha_read_enable;
  logic [8:0]  original_alpha_read_addr;
  logic        original_llr_we;
  logic        original_llr_bank;
  logic [3:0]  original_llr_index;
  logic [15:0] original_llr_data;
  logic        original_done_we;
  logic        original_done_bank;
  logic [4:0]  original_done_len;
  logic        original_done_last;

  logic        mutant_pop;
  logic        mutant_busy;
  logic [31:0] mutant_symbol_count;
  logic [31:0] mutant_burst_count;
  logic        mutant_advance;
  logic [3:0]  mutant_c;
  logic [7:0]  mutant_slot_gain;
  logic [4:0]  mutant_slot_phi;
  logic        mutant_slot_hidx;
  logic        mutant_f_valid;
  logic        mutant_f_first;
  logic        mutant_f_par;
  logic        mutant_f_leave;
  logic        mutant_f_hidx;
  logic [5:0]  mutant_f_ring;
  logic        mutant_f_load;
  logic        mutant_f_load_par;
  logic        mutant_f_load_first;
  logic        mutant_bm_enable;
  logic        mutant_bm_write;
  logic [7:0]  mutant_bm_addr;
  logic        mutant_alpha_read_enable;
  logic [8:0]  mutant_alpha_read_addr;
  logic        mutant_llr_we;
  logic        mutant_llr_bank;
  logic [3:0]  mutant_llr_index;
  logic [15:0] mutant_llr_data;
  logic        mutant_done_we;
  logic        mutant_done_bank;
  logic [4:0]  mutant_done_len;
  logic        mutant_done_last;

  mutant90_copy #(.MUTANT(1'b0)) original (
    .clk               (clk),
    .rst               (rst),
    .beat_valid        (beat_valid),
    .beat_last         (beat_last),
    .reg_gain          (reg_gain),
    .reg_llr_shift     (reg_llr_shift),
    .reg_h_first       (reg_h_first),
    .reg_h_cont        (reg_h_cont),
    .burst_sent        (burst_sent),
    .bank_free         (bank_free),
    .bm_rdata          (bm_rdata),
    .alpha_rdata       (alpha_rdata),
    .pop               (original_pop),
    .busy              (original_busy),
    .symbol_count      (original_symbol_count),
    .burst_count       (original_burst_count),
    .advance           (original_advance),
    .c                 (original_c),
    .slot_gain         (original_slot_gain),
    .slot_phi          (original_slot_phi),
    .slot_hidx         (original_slot_hidx),
    .f_valid           (original_f_valid),
    .f_first           (original_f_first),
    .f_par             (original_f_par),
    .f_leave           (original_f_leave),
    .f_hidx            (original_f_hidx),
    .f_ring            (original_f_ring),
    .f_load            (original_f_load),
    .f_load_par        (original_f_load_par),
    .f_load_first      (original_f_load_first),
    .bm_enable         (original_bm_enable),
    .bm_write          (original_bm_write),
    .bm_addr           (original_bm_addr),
    .alpha_read_enable (original_alpha_read_enable),
    .alpha_read_addr   (original_alpha_read_addr),
    .llr_we            (original_llr_we),
    .llr_bank          (original_llr_bank),
    .llr_index         (original_llr_index),
    .llr_data          (original_llr_data),
    .done_we           (original_done_we),
    .done_bank         (original_done_bank),
    .done_len          (original_done_len),
    .done_last         (original_done_last)
  );

  mutant90_copy #(.MUTANT(1'b1)) mutant (
    .clk               (clk),
    .rst               (rst),
    .beat_valid        (beat_valid),
    .beat_last         (beat_last),
    .reg_gain          (reg_gain),
    .reg_llr_shift     (reg_llr_shift),
    .reg_h_first       (reg_h_first),
    .reg_h_cont        (reg_h_cont),
    .burst_sent        (burst_sent),
    .bank_free         (bank_free),
    .bm_rdata          (bm_rdata),
    .alpha_rdata       (alpha_rdata),
    .pop               (mutant_pop),
    .busy              (mutant_busy),
    .symbol_count      (mutant_symbol_count),
    .burst_count       (mutant_burst_count),
    .advance           (mutant_advance),
    .c                 (mutant_c),
    .slot_gain         (mutant_slot_gain),
    .slot_phi          (mutant_slot_phi),
    .slot_hidx         (mutant_slot_hidx),
    .f_valid           (mutant_f_valid),
    .f_first           (mutant_f_first),
    .f_par             (mutant_f_par),
    .f_leave           (mutant_f_leave),
    .f_hidx            (mutant_f_hidx),
    .f_ring            (mutant_f_ring),
    .f_load            (mutant_f_load),
    .f_load_par        (mutant_f_load_par),
    .f_load_first      (mutant_f_load_first),
    .bm_enable         (mutant_bm_enable),
    .bm_write          (mutant_bm_write),
    .bm_addr           (mutant_bm_addr),
    .alpha_read_enable (mutant_alpha_read_enable),
    .alpha_read_addr   (mutant_alpha_read_addr),
    .llr_we            (mutant_llr_we),
    .llr_bank          (mutant_llr_bank),
    .llr_index         (mutant_llr_index),
    .llr_data          (mutant_llr_data),
    .done_we           (mutant_done_we),
    .done_bank         (mutant_done_bank),
    .done_len          (mutant_done_len),
    .done_last         (mutant_done_last)
  );

  // ---------------------------------------------------------------------------
  // Environment
  // ---------------------------------------------------------------------------
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // Reset at power-up, beat_last as cpmd_input drives it
  always_comb begin
    if (first_cycle) begin
      reset_first: assume (rst);
    end
    if (beat_last) begin
      last_with_beat: assume (beat_valid);
    end
  end

  // ---------------------------------------------------------------------------
  // Register pairs
  // ---------------------------------------------------------------------------
`define SAME(path) (original.path == mutant.path)

  logic control_same;
  logic hold_chain_same;
  logic train_same;
  logic input_same;
  logic beta_same;
  logic result_same;
  logic hold_same;

  always_comb begin
    control_same = `SAME(control.ctrl.advance) && `SAME(control.ctrl.c) && `SAME(control.ctrl.slot)
      && `SAME(control.ctrl.between_bursts) && `SAME(control.ctrl.window_offset)
      && `SAME(control.ctrl.burst_offset) && `SAME(control.ctrl.first_window)
      && `SAME(control.ctrl.hold_toggle) && `SAME(control.ctrl.window_toggle)
      && `SAME(control.ctrl.have_previous) && `SAME(control.ctrl.burst_llr_shift)
      && `SAME(control.ctrl.leave_ok) && `SAME(control.ctrl.slot_gain) && `SAME(control.ctrl.slot_phi)
      && `SAME(control.ctrl.slot_hidx) && `SAME(control.ctrl.line) && `SAME(control.ctrl.slot_valid)
      && `SAME(control.ctrl.slot_first) && `SAME(control.ctrl.f_valid) && `SAME(control.ctrl.f_first)
      && `SAME(control.ctrl.f_par) && `SAME(control.ctrl.f_leave) && `SAME(control.ctrl.f_hidx)
      && `SAME(control.ctrl.f_ring) && `SAME(control.ctrl.tr_valid) && `SAME(control.ctrl.tr_first)
      && `SAME(control.ctrl.tr_keep) && `SAME(control.ctrl.tr_bank)
      && `SAME(control.ctrl.train_position_held) && `SAME(control.ctrl.ou_valid)
      && `SAME(control.ctrl.ou_first) && `SAME(control.ctrl.ou_last) && `SAME(control.ctrl.ou_init_hold)
      && `SAME(control.ctrl.ou_hold_bank) && `SAME(control.ctrl.ou_j) && `SAME(control.ctrl.ou_llr_shift)
      && `SAME(control.ctrl.ou_win_bank) && `SAME(control.ctrl.ou_len) && `SAME(control.ctrl.ou_burst_end)
      && `SAME(control.ctrl.output_position_held) && `SAME(control.ctrl.pending)
      && `SAME(control.ctrl.symbol_count) && `SAME(control.ctrl.burst_count)
      && `SAME(train.read_parity) && `SAME(train.add_state) && `SAME(train.add_parity)
      && `SAME(train.compare_state) && `SAME(train.compare_parity) && `SAME(train.compare_valid)
      && `SAME(train.compare_bank) && `SAME(train.select_state) && `SAME(train.select_parity)
      && `SAME(train.select_valid) && `SAME(train.select_bank) && `SAME(train.hold_bank)
      && `SAME(train.hold_state)
      && `SAME(out.parity) && `SAME(out.add_state) && `SAME(out.add_parity) && `SAME(out.add_valid)
      && `SAME(out.add_start) && `SAME(out.compare_state) && `SAME(out.compare_parity)
      && `SAME(out.compare_valid) && `SAME(out.compare_start) && `SAME(out.select_state)
      && `SAME(out.select_parity) && `SAME(out.select_valid) && `SAME(out.select_start)
      && `SAME(out.pair_start) && `SAME(out.slot_valid) && `SAME(out.slot_last) && `SAME(out.slot_bank)
      && `SAME(out.slot_index) && `SAME(out.slot_len) && `SAME(out.slot_burst_end) && `SAME(out.slot_shift);

    hold_chain_same = `SAME(control.ctrl.tr_last) && `SAME(train.compare_hold) && `SAME(train.select_hold)
      && `SAME(train.hold_we);

    train_same = `SAME(train.row) && `SAME(train.lower) && `SAME(train.upper) && `SAME(train.hold_beta);
    for (int index = 0; index < 4; index++) begin
      train_same &= `SAME(train.successor_beta[index]) && `SAME(train.candidate[index]);
    end
    for (int index = 0; index < 32; index++) begin
      train_same &= `SAME(train.beta[index]);
    end

    input_same = `SAME(out.row) && `SAME(out.alpha_upper) && `SAME(out.add_gamma) && `SAME(out.add_alpha)
      && `SAME(out.compare_alpha);

    beta_same = 1'b1;
    for (int index = 0; index < 32; index++) begin
      beta_same &= `SAME(out.beta[index]);
    end

    result_same = `SAME(out.lower) && `SAME(out.upper) && `SAME(out.pair_b1_zero) && `SAME(out.pair_b1_one)
      && `SAME(out.pair_b0_zero) && `SAME(out.pair_b0_one) && `SAME(out.best_b1_zero)
      && `SAME(out.best_b1_one) && `SAME(out.best_b0_zero) && `SAME(out.best_b0_one)
      && `SAME(out.difference_b1) && `SAME(out.difference_b0) && `SAME(out.llr_b1) && `SAME(out.llr_b0);
    for (int index = 0; index < 4; index++) begin
      result_same &= `SAME(out.successor_beta[index]) && `SAME(out.candidate[index])
        && `SAME(out.metric[index]);
    end

    hold_same = 1'b1;
    for (int index = 0; index < 32; index++) begin
      hold_same &= `SAME(out.hold[index]);
    end
  end

  // Both sides power up alike, because the mutant is the same netlist with one gate changed.
  always_comb begin
    if (first_cycle) begin
      same_power_up: assume (control_same && hold_chain_same && train_same && input_same && beta_same
        && result_same && hold_same);
    end
  end

  always_comb begin
    if (!first_cycle) begin
      control_equal: assert (control_same);
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor line
  // ---------------------------------------------------------------------------
  // Same field order as descriptor_t of cpmd_ctrl, because the line is copied as bits.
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
  } entry_t;

  entry_t [48:0] line;
  logic          advance;
  logic [3:0]    c;
  logic          stalled;
  logic          open_window;

  assign line        = original.control.ctrl.line;
  assign advance     = original_advance;
  assign c           = original_c;
  assign stalled     = !advance;
  assign open_window = !original.control.ctrl.between_bursts && original.control.ctrl.window_offset != 4'd15;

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

  function automatic logic [3:0] backward_position(input logic [3:0] state);
    case (state)
      4'd0:    backward_position = 4'd1;
      4'd1:    backward_position = 4'd10;
      4'd2:    backward_position = 4'd8;
      4'd3:    backward_position = 4'd3;
      4'd4:    backward_position = 4'd9;
      4'd5:    backward_position = 4'd15;
      4'd6:    backward_position = 4'd7;
      4'd7:    backward_position = 4'd12;
      4'd8:    backward_position = 4'd2;
      4'd9:    backward_position = 4'd14;
      4'd10:   backward_position = 4'd6;
      4'd11:   backward_position = 4'd0;
      4'd12:   backward_position = 4'd5;
      4'd13:   backward_position = 4'd13;
      4'd14:   backward_position = 4'd4;
      default: backward_position = 4'd11;
    endcase
  endfunction

  // Closed windows carry their length, flush and reset slots offset 0
  function automatic logic closed_entry(input entry_t entry);
    closed_entry = entry.valid
      ? entry.offset <= entry.last_offset && entry.next_bank != entry.hold_bank
        && (entry.burst_end || entry.last_offset == 4'd15)
      : entry.offset == 4'd0 && entry.last_offset == 4'd0 && !entry.burst_end;
  endfunction

  // Neighbouring slots, newer first
  function automatic logic adjacent(input entry_t newer, input entry_t older, input logic newer_closed,
                                    input logic older_closed);
    adjacent = 1'b1;
    if (newer.valid && newer.offset != 4'd0) begin
      adjacent &= older.valid && older.offset + 4'd1 == newer.offset && older.first_window == newer.first_window
        && older.hold_bank == newer.hold_bank && older.next_bank == newer.next_bank
        && older.llr_shift == newer.llr_shift && older.window_bank == newer.window_bank;
      if (newer_closed) begin
        adjacent &= older.last_offset == newer.last_offset && older.burst_end == newer.burst_end;
      end
    end
    if (newer.valid && newer.offset == 4'd0 && !newer.first_window) begin
      adjacent &= older.valid && older.offset == 4'd15 && older.last_offset == 4'd15 && !older.burst_end
        && older.hold_bank != newer.hold_bank && older.llr_shift == newer.llr_shift
        && older.window_bank != newer.window_bank;
    end
    if (!newer.valid || (newer.offset == 4'd0 && newer.first_window)) begin
      adjacent &= (!older.valid || older.burst_end) && older.hold_bank == newer.hold_bank;
    end
    if (older_closed && older.valid && older.offset != older.last_offset) begin
      adjacent &= newer.valid && newer.offset == older.offset + 4'd1;
    end
    if (older_closed && older.valid && older.offset == older.last_offset && !older.burst_end) begin
      adjacent &= newer.valid && newer.offset == 4'd0 && !newer.first_window;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Window structure
  // ---------------------------------------------------------------------------
  always_comb begin
    if (!first_cycle) begin
      control_stall: assert (advance || c == 4'd0);
      if (original.control.ctrl.between_bursts) begin
        schedule_idle_slot: assert ((!line[0].valid
            || (line[0].burst_end && line[0].offset == line[0].last_offset))
          && line[0].hold_bank == original.control.ctrl.hold_toggle);
      end else begin
        schedule_burst_slot: assert (line[0].valid && line[0].offset == original.control.ctrl.window_offset
          && line[0].first_window == original.control.ctrl.first_window
          && line[0].hold_bank == original.control.ctrl.hold_toggle
          && line[0].llr_shift == original.control.ctrl.burst_llr_shift
          && line[0].window_bank == original.control.ctrl.window_toggle
          && (original.control.ctrl.window_offset != 4'd15
              || (line[0].last_offset == 4'd15 && !line[0].burst_end)));
      end
    end
  end

  for (genvar i = 0; i <= 48; i++) begin : slot_entry
    logic in_open_window;
    logic older_open;

    assign in_open_window = open_window && i <= int'(original.control.ctrl.window_offset);
    assign older_open     = open_window && i + 1 <= int'(original.control.ctrl.window_offset);

    always_comb begin
      if (!first_cycle) begin
        if (in_open_window) begin
          schedule_open: assert (line[i].valid && line[i].last_offset == line[i].offset && !line[i].burst_end
            && line[i].next_bank != line[i].hold_bank);
        end else begin
          schedule_closed: assert (closed_entry(line[i]));
        end
        if (i < 48) begin
          schedule_adjacent: assert (adjacent(line[i], line[(i < 48) ? i + 1 : i], !in_open_window,
                                              !older_open));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Training pipeline
  // ---------------------------------------------------------------------------
  // A stall holds the line unshifted, so the slot just run is still at 16 and 48.
  entry_t     train_entry;
  entry_t     compare_entry;
  entry_t     select_entry;
  entry_t     write_entry;
  logic [2:0] unit_steps = 3'd0;

  assign train_entry   = (stalled || c >= 4'd12) ? line[16] : line[17];
  assign compare_entry = (stalled || c >= 4'd13) ? line[16] : line[17];
  assign select_entry  = (stalled || c >= 4'd14) ? line[16] : line[17];
  assign write_entry   = (stalled || c == 4'd15) ? line[16] : line[17];

  // Clocked steps since reset, because the backward units keep stale stages through a reset
  always_ff @(posedge clk) begin
    if (rst) begin
      unit_steps <= 3'd0;
    end else if (advance && unit_steps != 3'd4) begin
      unit_steps <= unit_steps + 3'd1;
    end
  end

  function automatic logic writes_final(input entry_t entry);
    writes_final = entry.valid && !entry.first_window && entry.offset == entry.last_offset;
  endfunction

  function automatic logic writes_any(input entry_t entry);
    writes_any = entry.valid && !entry.first_window;
  endfunction

  always_comb begin
    if (!first_cycle) begin
      control_steps: assert (unit_steps <= 3'd4);
      if (unit_steps != 3'd4) begin
        control_refill: assert (c == 4'(unit_steps) && line[48:1] == '0 && (advance || line[0] == '0));
      end
      schedule_train_valid: assert (original.tr_valid == train_entry.valid);
      if (original.tr_valid) begin
        schedule_train_descriptor: assert (original.tr_first == (train_entry.offset == 4'd0)
          && original.tr_keep == !train_entry.first_window && original.tr_bank == train_entry.hold_bank
          && original.tr_last == (train_entry.offset == train_entry.last_offset) && mutant.tr_last);
      end
      if (unit_steps >= 3'd1) begin
        schedule_add: assert (original.train.add_state == backward_state(c + 4'd4));
      end
      if (unit_steps >= 3'd2) begin
        schedule_compare: assert (original.train.compare_valid == compare_entry.valid
          && (original.train.compare_bank == compare_entry.hold_bank || !compare_entry.valid)
          && original.train.compare_hold == writes_final(compare_entry)
          && mutant.train.compare_hold == writes_any(compare_entry)
          && original.train.compare_state == backward_state(c + 4'd3));
      end
      if (unit_steps >= 3'd3) begin
        schedule_select: assert (original.train.select_valid == select_entry.valid
          && (original.train.select_bank == select_entry.hold_bank || !select_entry.valid)
          && original.train.select_hold == writes_final(select_entry)
          && mutant.train.select_hold == writes_any(select_entry)
          && original.train.select_state == backward_state(c + 4'd2));
      end
      if (unit_steps == 3'd4) begin
        schedule_write: assert ((original.hold_bank == write_entry.hold_bank || !write_entry.valid)
          && original.hold_we == writes_final(write_entry) && mutant.hold_we == writes_any(write_entry)
          && original.hold_state == backward_state(c + 4'd1));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output descriptor
  // ---------------------------------------------------------------------------
  logic [3:0] output_offset;
  logic [3:0] output_last_offset;

  assign output_last_offset = 4'(original.ou_len - 5'd1);
  assign output_offset      = output_last_offset - original.ou_j;

  always_comb begin
    if (!first_cycle) begin
      if (stalled || c >= 4'd9) begin
        schedule_output_valid: assert (original.ou_valid == line[48].valid);
      end
      if (original.ou_valid) begin
        schedule_output_fields: assert (original.ou_len != 5'd0 && original.ou_len <= 5'd16
          && original.ou_j <= output_last_offset && original.ou_first == (output_offset == 4'd0)
          && original.ou_last == (original.ou_j == 4'd0) && original.ou_init_hold == !original.ou_burst_end);
        if (stalled || c >= 4'd9) begin
          schedule_output_loaded: assert (output_offset == line[48].offset
            && output_last_offset == line[48].last_offset && original.ou_burst_end == line[48].burst_end
            && original.ou_hold_bank == line[48].next_bank && original.ou_llr_shift == line[48].llr_shift
            && original.ou_win_bank == line[48].window_bank);
        end else if (output_offset != output_last_offset) begin
          schedule_output_next: assert (line[48].valid && line[48].offset == output_offset + 4'd1
            && line[48].last_offset == output_last_offset && line[48].burst_end == original.ou_burst_end
            && line[48].next_bank == original.ou_hold_bank);
        end else if (!original.ou_burst_end) begin
          schedule_output_window: assert (output_last_offset == 4'd15 && line[48].valid
            && line[48].offset == 4'd0 && !line[48].first_window
            && line[48].hold_bank == original.ou_hold_bank);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Hold entries written by one side alone
  // ---------------------------------------------------------------------------
  // An entry stays dirty from a write by one side until both sides write it together.
  logic [31:0] hold_dirty = '0;

  always_ff @(posedge original.unit_clk) begin
    if (original.hold_we || mutant.hold_we) begin
      hold_dirty[{original.hold_bank, original.hold_state}] <= !(original.hold_we && mutant.hold_we);
    end
  end

  // ---------------------------------------------------------------------------
  // Hold banks ahead of their reads
  // ---------------------------------------------------------------------------
  // A window that reads a hold bank is followed by the window that writes it. The last training step
  // of that window writes the state of position q at the end of cycle q - 1 of the slot after its load
  // (position 0 at the end of cycle 15 of the load slot), so the entries it has rewritten follow from
  // its place in the line and from c.
  function automatic logic final_written(input int final_slot, input logic [3:0] count, input logic running,
                                         input logic [3:0] state);
    if (final_slot >= 18) begin
      final_written = 1'b1;
    end else if (final_slot == 17) begin
      final_written = !running || count == 4'd15 || backward_position(state) <= count;
    end else if (final_slot == 16) begin
      final_written = !running && backward_position(state) == 4'd0;
    end else begin
      final_written = 1'b0;
    end
  endfunction

  for (genvar j = 32; j <= 48; j++) begin : reader
    for (genvar state = 0; state < 16; state++) begin : entry
      always_comb begin
        if (!first_cycle && line[j].valid && line[j].offset == 4'd0 && !line[j].burst_end
            && final_written(j - 16 - int'(line[j - 16].last_offset), c, advance, 4'(state))) begin
          schedule_hold_ahead: assert (!hold_dirty[{line[j].next_bank, 4'(state)}]);
        end
      end
    end
  end

  always_comb begin
    if (!first_cycle && advance && c <= 4'd8 && original.ou_valid && original.ou_first
        && original.ou_init_hold) begin
      schedule_hold_reading: assert (hold_dirty[{original.ou_hold_bank, 4'd0} +: 16] == 16'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Hold reads
  // ---------------------------------------------------------------------------
  logic [3:0] read_dirty;

  always_comb begin
    for (int successor = 0; successor < 4; successor++) begin
      read_dirty[successor] = hold_dirty[{original.ou_hold_bank, 2'(successor), original.out.state[3:2]}];
    end
    if (!first_cycle && advance && original.ou_valid && original.ou_first && original.ou_init_hold) begin
      control_hold_read: assert (read_dirty == 4'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Training and output inputs
  // ---------------------------------------------------------------------------
  always_comb begin
    if (!first_cycle) begin
      copies_train: assert (train_same);
      copies_inputs: assert (input_same);
    end
  end

  // ---------------------------------------------------------------------------
  // Output recursion
  // ---------------------------------------------------------------------------
  // A flush slot reads a hold bank too, and the hold proof does not cover that read. Each stage after
  // the read is therefore compared only while it holds a valid slot, known from c and the descriptors.
  logic output_valid;
  logic slot_valid;
  logic successor_same;
  logic candidate_same;
  logic metric_same;

  assign output_valid = original.ou_valid;
  assign slot_valid   = original.out.slot_valid;

  always_comb begin
    successor_same = 1'b1;
    candidate_same = 1'b1;
    metric_same    = 1'b1;
    for (int index = 0; index < 4; index++) begin
      successor_same &= `SAME(out.successor_beta[index]);
      candidate_same &= `SAME(out.candidate[index]);
      metric_same    &= `SAME(out.metric[index]);
    end
  end

  always_comb begin
    if (!first_cycle) begin
      recursion_beta: assert (beta_same);

      if (unit_steps >= 3'd1) begin
        recursion_add_start: assert (original.out.add_start == (c == 4'd10));
      end
      if (unit_steps >= 3'd2) begin
        recursion_compare_start: assert (original.out.compare_start == (c == 4'd11));
      end
      if (unit_steps >= 3'd3) begin
        recursion_select_start: assert (original.out.select_start == (c == 4'd12));
      end

      recursion_add_tag: assert (!((c == 4'd9) ? slot_valid : output_valid) || original.out.add_valid);
      recursion_compare_tag: assert (!((c == 4'd9 || c == 4'd10) ? slot_valid : output_valid)
        || original.out.compare_valid);
      recursion_select_tag: assert (!((c >= 4'd9 && c <= 4'd11) ? slot_valid : output_valid)
        || original.out.select_valid);

      if (original.out.add_valid) begin
        recursion_successor: assert (successor_same);
      end
      if (original.out.compare_valid) begin
        recursion_candidate: assert (candidate_same);
      end
      if (original.out.select_valid) begin
        recursion_select: assert (`SAME(out.lower) && `SAME(out.upper) && metric_same);
      end
    end
  end

  for (genvar index = 0; index < 32; index++) begin : hold_entry
    always_comb begin
      if (!first_cycle && !hold_dirty[index]) begin
        hold_equal: assert (`SAME(out.hold[index]));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // LLR stages
  // ---------------------------------------------------------------------------
  // The pair, maximum, difference and LLR registers have no valid bit of their own, so a tag per stage
  // follows the select stage.
  logic pair_valid;
  logic best_valid;
  logic difference_valid;
  logic llr_valid;

  always_ff @(posedge original.unit_clk) begin
    pair_valid <= original.out.select_valid;
    best_valid <= (original.out.pair_start || best_valid) && pair_valid;
    if (c == 4'd13) begin
      difference_valid <= best_valid;
    end
    if (c == 4'd14) begin
      llr_valid <= difference_valid;
    end
  end

  always_comb begin
    if (!first_cycle) begin
      if (unit_steps == 3'd4) begin
        result_pair_start: assert (original.out.pair_start == (c == 4'd13));
      end

      result_pair_tag: assert (!((c >= 4'd9 && c <= 4'd12) ? slot_valid : output_valid) || pair_valid);
      result_best_tag: assert (!((c >= 4'd9 && c <= 4'd13) ? slot_valid : output_valid) || best_valid);
      if (c >= 4'd14) begin
        result_difference_tag: assert (!slot_valid || difference_valid);
      end
      if (c == 4'd15) begin
        result_llr_tag: assert (!slot_valid || llr_valid);
      end

      if (pair_valid) begin
        result_pair: assert (`SAME(out.pair_b1_zero) && `SAME(out.pair_b1_one) && `SAME(out.pair_b0_zero)
          && `SAME(out.pair_b0_one));
      end
      if (best_valid) begin
        result_best: assert (`SAME(out.best_b1_zero) && `SAME(out.best_b1_one) && `SAME(out.best_b0_zero)
          && `SAME(out.best_b0_one));
      end
      if (difference_valid) begin
        result_difference: assert (`SAME(out.difference_b1) && `SAME(out.difference_b0));
      end
      if (llr_valid) begin
        result_llr: assert (`SAME(out.llr_b1) && `SAME(out.llr_b0));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Boundary outputs
  // ---------------------------------------------------------------------------
  // llr_data is compared only with llr_we, the one cycle in which cpmd_llr_out takes it.
  always_comb begin
    output_control: assert (original_pop == mutant_pop && original_busy == mutant_busy
      && original_symbol_count == mutant_symbol_count && original_burst_count == mutant_burst_count
      && original_advance == mutant_advance && original_c == mutant_c
      && original_slot_gain == mutant_slot_gain && original_slot_phi == mutant_slot_phi
      && original_slot_hidx == mutant_slot_hidx);
    output_forward: assert (original_f_valid == mutant_f_valid && original_f_first == mutant_f_first
      && original_f_par == mutant_f_par && original_f_leave == mutant_f_leave
      && original_f_hidx == mutant_f_hidx && original_f_ring == mutant_f_ring
      && original_f_load == mutant_f_load && original_f_load_par == mutant_f_load_par
      && original_f_load_first == mutant_f_load_first);
    output_memories: assert (original_bm_enable == mutant_bm_enable && original_bm_write == mutant_bm_write
      && original_bm_addr == mutant_bm_addr && original_alpha_read_enable == mutant_alpha_read_enable
      && original_alpha_read_addr == mutant_alpha_read_addr);
    output_llr: assert (original_llr_we == mutant_llr_we && original_llr_bank == mutant_llr_bank
      && original_llr_index == mutant_llr_index && (!original_llr_we || original_llr_data == mutant_llr_data));
    output_done: assert (original_done_we == mutant_done_we && original_done_bank == mutant_done_bank
      && original_done_len == mutant_done_len && original_done_last == mutant_done_last);
  end

endmodule
