// =============================================================================
// mutant90_copy.sv  Control and backward units of one miter side
// =============================================================================
module mutant90_copy #(
  parameter bit MUTANT = 1'b0
) (
  input  logic         clk,
  input  logic         rst,

  // environment
  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [7:0]   reg_gain,
  input  logic [2:0]   reg_llr_shift,
  input  logic         reg_h_first,
  input  logic         reg_h_cont,
  input  logic         burst_sent,
  input  logic [1:0]   bank_free,
  input  logic [159:0] bm_rdata,
  input  logic [31:0]  alpha_rdata,

  // control outputs
  output logic         pop,
  output logic         busy,
  output logic [31:0]  symbol_count,
  output logic [31:0]  burst_count,
  output logic         advance,
  output logic [3:0]   c,
  output logic [7:0]   slot_gain,
  output logic [4:0]   slot_phi,
  output logic         slot_hidx,
  output logic         f_valid,
  output logic         f_first,
  output logic         f_par,
  output logic         f_leave,
  output logic         f_hidx,
  output logic [5:0]   f_ring,
  output logic         f_load,
  output logic         f_load_par,
  output logic         f_load_first,
  output logic         bm_enable,
  output logic         bm_write,
  output logic [7:0]   bm_addr,
  output logic         alpha_read_enable,
  output logic [8:0]   alpha_read_addr,

  // output recursion
  output logic         llr_we,
  output logic         llr_bank,
  output logic [3:0]   llr_index,
  output logic [15:0]  llr_data,
  output logic         done_we,
  output logic         done_bank,
  output logic [4:0]   done_len,
  output logic         done_last
);

  // ---------------------------------------------------------------------------
  // Descriptors
  // ---------------------------------------------------------------------------
  logic        tr_valid;
  logic        tr_first;
  logic        tr_last;
  logic        tr_keep;
  logic        tr_bank;
  logic        ou_valid;
  logic        ou_first;
  logic        ou_last;
  logic        ou_init_hold;
  logic        ou_hold_bank;
  logic [3:0]  ou_j;
  logic [2:0]  ou_llr_shift;
  logic        ou_win_bank;
  logic [4:0]  ou_len;
  logic        ou_burst_end;
  logic        hold_we;
  logic        hold_bank;
  logic [3:0]  hold_state;
  logic [15:0] hold_beta;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  if (MUTANT) begin : control
    cpmd_ctrl_mutant ctrl (.*);
  end else begin : control
    cpmd_ctrl ctrl (.*);
  end

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  // Behaviour of the sdlclkp cell with scan_en low, so the backward units clock only with advance.
  logic gate;
  logic unit_clk;

  always_latch begin
    if (!clk) begin
      gate <= advance;
    end
  end

  assign unit_clk = clk & gate;

  // ---------------------------------------------------------------------------
  // Backward recursions
  // ---------------------------------------------------------------------------
  cpmd_bwd_train train (
    .clk        (unit_clk),
    .c          (c),
    .bm_rdata   (bm_rdata),
    .tr_valid   (tr_valid),
    .tr_first   (tr_first),
    .tr_last    (tr_last),
    .tr_keep    (tr_keep),
    .tr_bank    (tr_bank),
    .hold_we    (hold_we),
    .hold_bank  (hold_bank),
    .hold_state (hold_state),
    .hold_beta  (hold_beta)
  );

  cpmd_bwd_out out (
    .clk          (unit_clk),
    .c            (c),
    .bm_rdata     (bm_rdata),
    .alpha_rdata  (alpha_rdata),
    .ou_valid     (ou_valid),
    .ou_first     (ou_first),
    .ou_last      (ou_last),
    .ou_init_hold (ou_init_hold),
    .ou_hold_bank (ou_hold_bank),
    .ou_j         (ou_j),
    .ou_llr_shift (ou_llr_shift),
    .ou_win_bank  (ou_win_bank),
    .ou_len       (ou_len),
    .ou_burst_end (ou_burst_end),
    .hold_we      (hold_we),
    .hold_bank    (hold_bank),
    .hold_state   (hold_state),
    .hold_beta    (hold_beta),
    .llr_we       (llr_we),
    .llr_bank     (llr_bank),
    .llr_index    (llr_index),
    .llr_data     (llr_data),
    .done_we      (done_we),
    .done_bank    (done_bank),
    .done_len     (done_len),
    .done_last    (done_last)
  );

endmodule
