// =============================================================================
// cpmd_bmu.sv  Per-survivor references and branch metrics
// =============================================================================
module cpmd_bmu (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  c,

  // matched-filter outputs, position (c - 6) mod 16
  input  logic [15:0] z0,
  input  logic [15:0] z1,
  input  logic [15:0] z2,
  input  logic [15:0] z3,

  // forward slot descriptor, stable from c = 6 to the next c = 5
  input  logic        f_valid,
  input  logic        f_first,
  input  logic        f_par,
  input  logic        f_leave,
  input  logic        f_hidx,
  input  logic [5:0]  f_ring,
  input  logic        f_load,
  input  logic        f_load_par,
  input  logic        f_load_first,

  // decision of the forward unit, stage 5
  input  logic [1:0]  decision,

  // branch metrics, stage 2
  output logic [9:0]  bm0,
  output logic [9:0]  bm1,
  output logic [9:0]  bm2,
  output logic [9:0]  bm3,

  // matched-filter RAMs
  output logic        mf_write_enable,
  output logic [7:0]  mf_write_addr,
  output logic [31:0] mf_wdata0,
  output logic [31:0] mf_wdata1,
  output logic        mf_read_enable,
  output logic [7:0]  mf_read_addr,
  input  logic [31:0] mf_rdata0,
  input  logic [31:0] mf_rdata1
);

  // ---------------------------------------------------------------------------
  // Tables
  // ---------------------------------------------------------------------------
  function automatic logic [3:0] forward_state(input logic [3:0] position);
    case (position)
      4'd0:    forward_state = 4'd14;
      4'd1:    forward_state = 4'd0;
      4'd2:    forward_state = 4'd2;
      4'd3:    forward_state = 4'd12;
      4'd4:    forward_state = 4'd11;
      4'd5:    forward_state = 4'd3;
      4'd6:    forward_state = 4'd10;
      4'd7:    forward_state = 4'd9;
      4'd8:    forward_state = 4'd8;
      4'd9:    forward_state = 4'd1;
      4'd10:   forward_state = 4'd4;
      4'd11:   forward_state = 4'd15;
      4'd12:   forward_state = 4'd13;
      4'd13:   forward_state = 4'd7;
      4'd14:   forward_state = 4'd6;
      default: forward_state = 4'd5;
    endcase
  endfunction

  // Synthesis turns the case above into a ROM and takes the registers that it feeds into the ROM's
  // read port, where the branch copies below would merge into one. The decoders read this constant
  // table instead.
  function automatic logic [63:0] forward_table();
    for (int position = 0; position < 16; position++) begin
      forward_table[4*position +: 4] = forward_state(4'(position));
    end
  endfunction

  localparam logic [63:0] FORWARD_TABLE = forward_table();

  // z * multiplicand with z in radix-4 Booth digits. z arrives early and the multiplicand late, so
  // the multiplicand passes one select before the adder tree. A negative row is the complement of
  // its magnitude, and its +1 is a term of its own.
  function automatic logic signed [14:0] booth_multiply(input logic signed [7:0] z,
                                                         input logic signed [6:0] multiplicand);
    logic [8:0]         bits;
    logic signed [14:0] magnitude;
    logic               negative;

    bits           = {z, 1'b0};
    booth_multiply = '0;
    for (int j = 0; j < 4; j++) begin
      case (bits[2*j +: 3])
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = 15'(multiplicand);
        3'b011, 3'b100:                 magnitude = 15'(multiplicand) <<< 1;
        default:                        magnitude = '0;
      endcase
      negative       = bits[2*j+2] && (bits[2*j +: 3] != 3'b111);
      booth_multiply = booth_multiply + ((negative ? ~magnitude : magnitude) <<< (2*j))
                     + (15'(negative) << (2*j));
    end
  endfunction

  function automatic logic signed [7:0] cosine(input logic [3:0] angle);
    case (angle)
      4'd0:    cosine = 8'sd127;
      4'd1:    cosine = 8'sd117;
      4'd2:    cosine = 8'sd90;
      4'd3:    cosine = 8'sd49;
      4'd4:    cosine = 8'sd0;
      4'd5:    cosine = -8'sd49;
      4'd6:    cosine = -8'sd90;
      4'd7:    cosine = -8'sd117;
      4'd8:    cosine = -8'sd127;
      4'd9:    cosine = -8'sd117;
      4'd10:   cosine = -8'sd90;
      4'd11:   cosine = -8'sd49;
      4'd12:   cosine = 8'sd0;
      4'd13:   cosine = 8'sd49;
      4'd14:   cosine = 8'sd90;
      default: cosine = 8'sd117;
    endcase
  endfunction

  function automatic logic signed [7:0] sine(input logic [3:0] angle);
    case (angle)
      4'd0:    sine = 8'sd0;
      4'd1:    sine = 8'sd49;
      4'd2:    sine = 8'sd90;
      4'd3:    sine = 8'sd117;
      4'd4:    sine = 8'sd127;
      4'd5:    sine = 8'sd117;
      4'd6:    sine = 8'sd90;
      4'd7:    sine = 8'sd49;
      4'd8:    sine = 8'sd0;
      4'd9:    sine = -8'sd49;
      4'd10:   sine = -8'sd90;
      4'd11:   sine = -8'sd117;
      4'd12:   sine = -8'sd127;
      4'd13:   sine = -8'sd117;
      4'd14:   sine = -8'sd90;
      default: sine = -8'sd49;
    endcase
  endfunction

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       par;
    logic       leave;
    logic       hidx;
    logic [3:0] ring;
    logic [3:0] state;
  } tag_t;

  // ---------------------------------------------------------------------------
  // Per-state survivor registers, two copies by slot parity
  // ---------------------------------------------------------------------------
  // Packed and indexed by {parity, state}, so that synthesis keeps them as registers and does not
  // absorb the branch select copies into memory read ports
  logic [31:0][11:0] rot_ref_i;
  logic [31:0][11:0] rot_ref_q;
  logic signed [11:0] base_i    [2][16];
  logic signed [11:0] base_q    [2][16];
  logic        [3:0]  theta     [2][16];
  logic        [19:0] history   [2][16];

  // ---------------------------------------------------------------------------
  // Stage 0: branch metric products
  // ---------------------------------------------------------------------------
  // The state of the next position is decoded a cycle early, so the predecessor selects come from
  // a register instead of the slot counter.
  logic [3:0] state0;
  logic [1:0] state0_branch [16];
  logic       f_par_branch [16];
  logic       f_first_branch [16];
  tag_t       tag0;

  (* keep *)
  always_ff @(posedge clk) begin
    state0 <= FORWARD_TABLE[4*4'(c - 4'd5) +: 4];
  end

  // Each half of each predecessor's reference (branch, component, upper and lower six bits) is read
  // through its own copies of the state, parity and first flag, held beside its muxes. The parity
  // and first flag load with f_par and f_first in the control unit. They are not reset, since this
  // clock stops in reset; like the references, they are written before the first slot reads them.
  for (genvar x = 0; x < 16; x++) begin : g_branch
    logic [3:0] next_state;
    logic [1:0] state;
    logic       par;
    logic       first;

    assign next_state = FORWARD_TABLE[4*4'(c - 4'd5) +: 4];

    (* keep *)
    always_ff @(posedge clk) begin
      state <= next_state[1:0];
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (f_load) begin
        par   <= f_load_par;
        first <= f_load_first;
      end
    end

    assign state0_branch[x]  = state;
    assign f_par_branch[x]   = par;
    assign f_first_branch[x] = first;
  end
  assign tag0.valid = f_valid;
  assign tag0.first = f_first;
  assign tag0.par   = f_par;
  assign tag0.leave = f_leave;
  assign tag0.hidx  = f_hidx;
  assign tag0.ring  = f_ring[3:0];
  assign tag0.state = state0;

  logic signed [7:0]  z_i0 [4];
  logic signed [7:0]  z_q0 [4];
  logic signed [11:0] pred_rot_i [4];
  logic signed [11:0] pred_rot_q [4];
  logic signed [7:0]  upper_z_i0 [4];
  logic signed [7:0]  lower_z_i0 [4];
  logic signed [7:0]  upper_z_q0 [4];
  logic signed [7:0]  lower_z_q0 [4];

  assign z_i0[0] = z0[7:0];
  assign z_q0[0] = z0[15:8];
  assign z_i0[1] = z1[7:0];
  assign z_q0[1] = z1[15:8];
  assign z_i0[2] = z2[7:0];
  assign z_q0[2] = z2[15:8];
  assign z_i0[3] = z3[7:0];
  assign z_q0[3] = z3[15:8];

  for (genvar x = 0; x < 4; x++) begin : g_predecessor
    logic [11:0] upper_word_i;
    logic [11:0] lower_word_i;
    logic [11:0] upper_word_q;
    logic [11:0] lower_word_q;

    assign upper_word_i = rot_ref_i[{f_par_branch[4*x], state0_branch[4*x], 2'(x)}];
    assign lower_word_i = rot_ref_i[{f_par_branch[4*x+1], state0_branch[4*x+1], 2'(x)}];
    assign upper_word_q = rot_ref_q[{f_par_branch[4*x+2], state0_branch[4*x+2], 2'(x)}];
    assign lower_word_q = rot_ref_q[{f_par_branch[4*x+3], state0_branch[4*x+3], 2'(x)}];

    assign pred_rot_i[x] = {upper_word_i[11:6], lower_word_i[5:0]};
    assign pred_rot_q[x] = {upper_word_q[11:6], lower_word_q[5:0]};

    // A first slot has zero references, so its products are cleared through the early operand
    assign upper_z_i0[x] = f_first_branch[4*x] ? 8'sd0 : z_i0[x];
    assign lower_z_i0[x] = f_first_branch[4*x+1] ? 8'sd0 : z_i0[x];
    assign upper_z_q0[x] = f_first_branch[4*x+2] ? 8'sd0 : z_q0[x];
    assign lower_z_q0[x] = f_first_branch[4*x+3] ? 8'sd0 : z_q0[x];
  end

  // Each product is formed in two halves of the reference word and summed in the next stage.
  tag_t               tag1;
  logic signed [7:0]  z_i1 [4];
  logic signed [7:0]  z_q1 [4];
  logic signed [13:0] upper_i1 [4];
  logic signed [13:0] upper_q1 [4];
  logic signed [14:0] lower_i1 [4];
  logic signed [14:0] lower_q1 [4];

  always_ff @(posedge clk) begin
    tag1 <= tag0;
    for (int x = 0; x < 4; x++) begin
      z_i1[x]     <= z_i0[x];
      z_q1[x]     <= z_q0[x];
      upper_i1[x] <= 14'(booth_multiply(upper_z_i0[x], 7'($signed(pred_rot_i[x][11:6]))));
      upper_q1[x] <= 14'(booth_multiply(upper_z_q0[x], 7'($signed(pred_rot_q[x][11:6]))));
      lower_i1[x] <= booth_multiply(lower_z_i0[x], $signed({1'b0, pred_rot_i[x][5:0]}));
      lower_q1[x] <= booth_multiply(lower_z_q0[x], $signed({1'b0, pred_rot_q[x][5:0]}));
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: branch metric sum and saturation
  // ---------------------------------------------------------------------------
  tag_t              tag2;
  logic signed [7:0] z_i2 [4];
  logic signed [7:0] z_q2 [4];
  logic signed [9:0] metric2 [4];

  always_ff @(posedge clk) begin
    tag2 <= tag1;
    for (int x = 0; x < 4; x++) begin
      logic signed [20:0] sum;
      logic signed [12:0] scaled;
      z_i2[x] <= z_i1[x];
      z_q2[x] <= z_q1[x];
      sum    = ((21'(upper_i1[x]) + 21'(upper_q1[x])) <<< 6) + 21'(lower_i1[x]) + 21'(lower_q1[x]);
      scaled = sum[20:8];
      if (scaled > 13'sd511) begin
        metric2[x] <= 10'sd511;
      end else if (scaled < -13'sd512) begin
        metric2[x] <= -10'sd512;
      end else begin
        metric2[x] <= scaled[9:0];
      end
    end
  end

  assign bm0 = metric2[0];
  assign bm1 = metric2[1];
  assign bm2 = metric2[2];
  assign bm3 = metric2[3];

  // ---------------------------------------------------------------------------
  // Stage 2: products of the new term rot(z, -theta_p)
  // ---------------------------------------------------------------------------
  // The predecessors' phases are read and looked up in stage 1, which the loop bound allows, so
  // this stage only multiplies.
  logic [3:0]        pred_theta1 [4];
  logic signed [7:0] pred_cos2 [4];
  logic signed [7:0] pred_sin2 [4];

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      if (tag1.first) begin
        pred_theta1[x] = '0;
      end else begin
        pred_theta1[x] = theta[tag1.par][{tag1.state[1:0], x[1:0]}];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 4; x++) begin
      pred_cos2[x] <= cosine(pred_theta1[x]);
      pred_sin2[x] <= sine(pred_theta1[x]);
    end
  end

  tag_t               tag3;
  logic signed [15:0] term_ic3 [4];
  logic signed [15:0] term_qs3 [4];
  logic signed [15:0] term_qc3 [4];
  logic signed [15:0] term_is3 [4];

  always_ff @(posedge clk) begin
    tag3 <= tag2;
    for (int x = 0; x < 4; x++) begin
      term_ic3[x] <= z_i2[x] * pred_cos2[x];
      term_qs3[x] <= z_q2[x] * pred_sin2[x];
      term_qc3[x] <= z_q2[x] * pred_cos2[x];
      term_is3[x] <= z_i2[x] * pred_sin2[x];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: new term rounded
  // ---------------------------------------------------------------------------
  tag_t              tag4;
  logic signed [8:0] term_i4 [4];
  logic signed [8:0] term_q4 [4];

  always_ff @(posedge clk) begin
    tag4 <= tag3;
    for (int x = 0; x < 4; x++) begin
      logic signed [16:0] sum_i;
      logic signed [16:0] sum_q;
      sum_i = term_ic3[x] + term_qs3[x] + 17'sd64;
      sum_q = term_qc3[x] - term_is3[x] + 17'sd64;
      term_i4[x] <= sum_i[15:7];
      term_q4[x] <= sum_q[15:7];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: wait for the decision
  // ---------------------------------------------------------------------------
  tag_t              tag5;
  logic signed [8:0] term_i5 [4];
  logic signed [8:0] term_q5 [4];

  always_ff @(posedge clk) begin
    tag5 <= tag4;
    for (int x = 0; x < 4; x++) begin
      term_i5[x] <= term_i4[x];
      term_q5[x] <= term_q4[x];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 5: survivor update
  // ---------------------------------------------------------------------------
  logic [3:0]         winner5;
  logic signed [11:0] win_base_i5;
  logic signed [11:0] win_base_q5;
  logic [3:0]         win_theta5;
  logic [19:0]        win_history5;
  logic [3:0]         step5;
  logic signed [11:0] new_ref_i5;
  logic signed [11:0] new_ref_q5;
  logic [3:0]         new_theta5;
  logic [19:0]        new_history5;

  assign winner5 = {tag5.state[1:0], decision};

  always_comb begin
    if (tag5.first) begin
      win_base_i5  = '0;
      win_base_q5  = '0;
      win_theta5   = '0;
      win_history5 = {16'd0, decision, tag5.state[1:0]};
    end else begin
      win_base_i5  = base_i[tag5.par][winner5];
      win_base_q5  = base_q[tag5.par][winner5];
      win_theta5   = theta[tag5.par][winner5];
      win_history5 = history[tag5.par][winner5];
    end
  end

  always_comb begin
    case (decision)
      2'd0:    step5 = 4'd0;
      2'd1:    step5 = tag5.hidx ? 4'd5 : 4'd4;
      2'd2:    step5 = tag5.hidx ? 4'd10 : 4'd8;
      default: step5 = tag5.hidx ? 4'd15 : 4'd12;
    endcase
  end

  assign new_ref_i5   = win_base_i5 + 12'(term_i5[decision]);
  assign new_ref_q5   = win_base_q5 + 12'(term_q5[decision]);
  assign new_theta5   = win_theta5 + step5;
  assign new_history5 = {win_history5[17:0], tag5.state[3:2]};

  always_ff @(posedge clk) begin
    if (tag5.valid) begin
      theta[~tag5.par][tag5.state]   <= new_theta5;
      history[~tag5.par][tag5.state] <= new_history5;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 6: reference rotation products and the leave-term read
  // ---------------------------------------------------------------------------
  tag_t               tag6;
  logic signed [11:0] ref_i6;
  logic signed [11:0] ref_q6;
  logic [3:0]         theta6;
  logic signed [7:0]  cos6;
  logic signed [7:0]  sin6;
  logic [19:0]        history6;

  always_ff @(posedge clk) begin
    tag6     <= tag5;
    ref_i6   <= new_ref_i5;
    ref_q6   <= new_ref_q5;
    theta6   <= new_theta5;
    cos6     <= cosine(new_theta5);
    sin6     <= sine(new_theta5);
    history6 <= new_history5;
  end

  // The term that leaves the reference belongs to symbol k - 8, where k is the symbol that the
  // successors process; its phase is undone from the survivor's last eight symbols.
  logic [3:0] index_now;
  logic [3:0] index_next;
  logic [3:0] undo6;
  logic [3:0] old_theta6;

  assign index_now  = tag6.hidx ? 4'd5 : 4'd4;
  assign index_next = tag6.hidx ? 4'd4 : 4'd5;

  always_comb begin
    undo6 = '0;
    for (int i = 2; i < 10; i++) begin
      if (i % 2 == 1) begin
        undo6 = undo6 + index_next * {2'd0, history6[2*i +: 2]};
      end else begin
        undo6 = undo6 + index_now * {2'd0, history6[2*i +: 2]};
      end
    end
  end

  assign old_theta6 = theta6 - undo6;

  assign mf_read_enable = tag6.valid & tag6.leave;
  assign mf_read_addr   = {tag6.ring - 4'd7, history6[15:14], history6[17:16]};

  tag_t               tag7;
  logic signed [11:0] ref_i7;
  logic signed [11:0] ref_q7;
  logic signed [13:0] ref_ic_upper7;
  logic signed [13:0] ref_qs_upper7;
  logic signed [13:0] ref_is_upper7;
  logic signed [13:0] ref_qc_upper7;
  logic signed [14:0] ref_ic_lower7;
  logic signed [14:0] ref_qs_lower7;
  logic signed [14:0] ref_is_lower7;
  logic signed [14:0] ref_qc_lower7;
  logic [3:0]         old_theta7;
  logic signed [7:0]  old_cos8;
  logic signed [7:0]  old_sin8;
  logic [1:0]         old_branch7;

  always_ff @(posedge clk) begin
    tag7          <= tag6;
    ref_i7        <= ref_i6;
    ref_q7        <= ref_q6;
    ref_ic_upper7 <= $signed(ref_i6[11:6]) * cos6;
    ref_qs_upper7 <= $signed(ref_q6[11:6]) * sin6;
    ref_is_upper7 <= $signed(ref_i6[11:6]) * sin6;
    ref_qc_upper7 <= $signed(ref_q6[11:6]) * cos6;
    ref_ic_lower7 <= $signed({1'b0, ref_i6[5:0]}) * cos6;
    ref_qs_lower7 <= $signed({1'b0, ref_q6[5:0]}) * sin6;
    ref_is_lower7 <= $signed({1'b0, ref_i6[5:0]}) * sin6;
    ref_qc_lower7 <= $signed({1'b0, ref_q6[5:0]}) * cos6;
    old_theta7    <= old_theta6;
    old_branch7   <= history6[19:18];
  end

  always_ff @(posedge clk) begin
    old_cos8 <= cosine(old_theta7);
    old_sin8 <= sine(old_theta7);
  end

  // ---------------------------------------------------------------------------
  // Stage 7: rotated reference written
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (tag7.valid) begin
      logic signed [20:0] sum_i;
      logic signed [20:0] sum_q;
      sum_i = ((21'(ref_ic_upper7) - 21'(ref_qs_upper7)) <<< 6) + 21'(ref_ic_lower7) - 21'(ref_qs_lower7) + 21'sd64;
      sum_q = ((21'(ref_is_upper7) + 21'(ref_qc_upper7)) <<< 6) + 21'(ref_is_lower7) + 21'(ref_qc_lower7) + 21'sd64;
      rot_ref_i[{~tag7.par, tag7.state}] <= sum_i[18:7];
      rot_ref_q[{~tag7.par, tag7.state}] <= sum_q[18:7];
    end
  end

  tag_t               tag8;
  logic signed [11:0] ref_i8;
  logic signed [11:0] ref_q8;
  logic [1:0]         old_branch8;

  always_ff @(posedge clk) begin
    tag8        <= tag7;
    ref_i8      <= ref_i7;
    ref_q8      <= ref_q7;
    old_branch8 <= old_branch7;
  end

  // ---------------------------------------------------------------------------
  // Stage 8: leave-term products from the matched-filter RAM
  // ---------------------------------------------------------------------------
  logic [31:0]       old_word8;
  logic [15:0]       old_z8;
  logic signed [7:0] old_i8;
  logic signed [7:0] old_q8;

  assign old_word8 = old_branch8[1] ? mf_rdata1 : mf_rdata0;
  assign old_z8    = old_branch8[0] ? old_word8[31:16] : old_word8[15:0];
  assign old_i8    = old_z8[7:0];
  assign old_q8    = old_z8[15:8];

  // The leave term has slack in the loop, so the RAM word is registered before its products.
  tag_t               tag9;
  logic signed [11:0] ref_i9;
  logic signed [11:0] ref_q9;
  logic signed [7:0]  old_i9;
  logic signed [7:0]  old_q9;
  logic signed [7:0]  old_cos9;
  logic signed [7:0]  old_sin9;

  always_ff @(posedge clk) begin
    tag9     <= tag8;
    ref_i9   <= ref_i8;
    ref_q9   <= ref_q8;
    old_i9   <= old_i8;
    old_q9   <= old_q8;
    old_cos9 <= old_cos8;
    old_sin9 <= old_sin8;
  end

  // ---------------------------------------------------------------------------
  // Stage 9: leave-term products
  // ---------------------------------------------------------------------------
  tag_t               tag10;
  logic signed [11:0] ref_i10;
  logic signed [11:0] ref_q10;
  logic signed [15:0] leave_ic10;
  logic signed [15:0] leave_qs10;
  logic signed [15:0] leave_qc10;
  logic signed [15:0] leave_is10;

  always_ff @(posedge clk) begin
    tag10      <= tag9;
    ref_i10    <= ref_i9;
    ref_q10    <= ref_q9;
    leave_ic10 <= old_i9 * old_cos9;
    leave_qs10 <= old_q9 * old_sin9;
    leave_qc10 <= old_q9 * old_cos9;
    leave_is10 <= old_i9 * old_sin9;
  end

  // ---------------------------------------------------------------------------
  // Stage 10: leave term rounded
  // ---------------------------------------------------------------------------
  tag_t               tag11;
  logic signed [11:0] ref_i11;
  logic signed [11:0] ref_q11;
  logic signed [8:0]  leave_i11;
  logic signed [8:0]  leave_q11;

  always_ff @(posedge clk) begin
    logic signed [16:0] sum_i;
    logic signed [16:0] sum_q;
    tag11   <= tag10;
    ref_i11 <= ref_i10;
    ref_q11 <= ref_q10;
    sum_i = leave_ic10 + leave_qs10 + 17'sd64;
    sum_q = leave_qc10 - leave_is10 + 17'sd64;
    if (tag10.leave) begin
      leave_i11 <= sum_i[15:7];
      leave_q11 <= sum_q[15:7];
    end else begin
      leave_i11 <= '0;
      leave_q11 <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 11: base term written
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (tag11.valid) begin
      base_i[~tag11.par][tag11.state] <= ref_i11 - 12'(leave_i11);
      base_q[~tag11.par][tag11.state] <= ref_q11 - 12'(leave_q11);
    end
  end

  // ---------------------------------------------------------------------------
  // Matched-filter RAM writes, stage 0
  // ---------------------------------------------------------------------------
  assign mf_write_enable = f_valid;
  assign mf_write_addr   = {f_ring[3:0], state0};
  assign mf_wdata0       = {z1, z0};
  assign mf_wdata1       = {z3, z2};

  // ---------------------------------------------------------------------------
  // Survivor loop check
  // ---------------------------------------------------------------------------
  // Each state's rotated reference and base term must come from the slot just before the reader's.
  // The tags have no reset and this clock runs before the reset acts, so a tag counts only once it
  // has entered the pipeline after the last reset, and an entry only once such a tag wrote it.
`ifndef SYNTHESIS
  logic [11:1] tag_live;
  logic [5:0]  rot_ref_slot [2][16];
  logic [5:0]  base_slot    [2][16];
  logic        rot_ref_set  [2][16];
  logic        base_set     [2][16];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tag_live <= '0;
      for (int p = 0; p < 2; p++) begin
        for (int s = 0; s < 16; s++) begin
          rot_ref_set[p][s] <= 1'b0;
          base_set[p][s]    <= 1'b0;
        end
      end
    end else begin
      tag_live <= {tag_live[10:1], 1'b1};
      if (tag7.valid && tag_live[7]) begin
        rot_ref_set[~tag7.par][tag7.state] <= 1'b1;
      end
      if (tag11.valid && tag_live[11]) begin
        base_set[~tag11.par][tag11.state] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag7.valid && tag_live[7]) begin
      rot_ref_slot[~tag7.par][tag7.state] <= {2'd0, tag7.ring} + 6'd1;
    end
    if (tag11.valid && tag_live[11]) begin
      base_slot[~tag11.par][tag11.state] <= {2'd0, tag11.ring} + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && f_valid && !f_first) begin
      for (int x = 0; x < 4; x++) begin
        assert (rot_ref_set[f_par][{state0[1:0], x[1:0]}]
                && rot_ref_slot[f_par][{state0[1:0], x[1:0]}][3:0] == f_ring[3:0])
          else $error("survivor loop: reference of state %0d read before it was written", {state0[1:0], x[1:0]});
      end
    end
    if (!rst && tag5.valid && tag_live[5] && !tag5.first) begin
      assert (base_set[tag5.par][winner5] && base_slot[tag5.par][winner5][3:0] == tag5.ring)
        else $error("survivor loop: base term of state %0d read before it was written", winner5);
    end
  end
`endif

endmodule
