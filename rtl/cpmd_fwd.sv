// =============================================================================
// cpmd_fwd.sv  Forward radix-4 ACS, alpha and BM staging
// =============================================================================
module cpmd_fwd (
  input  logic         clk,
  input  logic         rst,
  input  logic [3:0]   c,

  // forward slot descriptor, stable from c = 6 to the next c = 5
  input  logic         f_valid,
  input  logic         f_first,
  input  logic         f_par,
  input  logic [5:0]   f_ring,

  // branch metrics from the BMU, stage 2
  input  logic [9:0]   bm0,
  input  logic [9:0]   bm1,
  input  logic [9:0]   bm2,
  input  logic [9:0]   bm3,

  // decision to the BMU, stage 5
  output logic [1:0]   decision,

  // BM RAM row for the write cycle of this slot
  output logic [159:0] bm_wdata,

  // alpha RAM port 0
  output logic         alpha_write_enable,
  output logic [8:0]   alpha_write_addr,
  output logic [31:0]  alpha_wdata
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

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       par;
    logic [3:0] state;
  } tag_t;

  // Synthesis turns the case above into a ROM and takes the registers that it feeds into the ROM's
  // read port, where the branch copies below would merge into one. The decoder reads this constant
  // table instead.
  function automatic logic [63:0] forward_table();
    for (int position = 0; position < 16; position++) begin
      forward_table[4*position +: 4] = forward_state(4'(position));
    end
  endfunction

  localparam logic [63:0] FORWARD_TABLE = forward_table();

  // Packed and indexed by {parity, state}, so that synthesis keeps it as registers and does not
  // absorb the branch select copies into memory read ports
  logic [31:0][15:0] alpha;

  // ---------------------------------------------------------------------------
  // Stage 0: tags only
  // ---------------------------------------------------------------------------
  logic [3:0] position0;
  tag_t       tag0;
  tag_t       tag1;
  tag_t       tag2;

  assign position0 = c - 4'd6;
  assign tag0.valid = f_valid;
  assign tag0.first = f_first;
  assign tag0.par   = f_par;
  assign tag0.state = FORWARD_TABLE[4*position0 +: 4];

  always_ff @(posedge clk) begin
    tag1 <= tag0;
  end

  always_ff @(posedge clk) begin
    tag2 <= tag1;
  end

  // Each predecessor branch reads its own copy of the select
  logic       first1_branch [4];
  logic       par1_branch   [4];
  logic [1:0] state1_branch [4];

  for (genvar x = 0; x < 4; x++) begin : g_branch
    logic       first;
    logic       par;
    logic [1:0] state;

    (* keep *)
    always_ff @(posedge clk) begin
      first <= tag0.first;
      par   <= tag0.par;
      state <= tag0.state[1:0];
    end

    assign first1_branch[x] = first;
    assign par1_branch[x]   = par;
    assign state1_branch[x] = state;
  end

  // ---------------------------------------------------------------------------
  // Stage 1: predecessor read
  // ---------------------------------------------------------------------------
  // The predecessors' alpha is read a stage ahead of the add, which the loop bound allows: a
  // predecessor's alpha is written in stage 4 at least eight cycles before its successor's stage 2.
  logic [15:0] pred_alpha2 [4];

  always_ff @(posedge clk) begin
    for (int x = 0; x < 4; x++) begin
      if (first1_branch[x]) begin
        pred_alpha2[x] <= '0;
      end else begin
        pred_alpha2[x] <= alpha[{par1_branch[x], state1_branch[x], x[1:0]}];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: add
  // ---------------------------------------------------------------------------
  logic signed [9:0] metric2 [4];

  assign metric2[0] = bm0;
  assign metric2[1] = bm1;
  assign metric2[2] = bm2;
  assign metric2[3] = bm3;

  // Each sum is a Kogge-Stone adder with its second prefix level on kept nets. Synthesis would
  // otherwise rebuild it as a chain of up to eight full-adder carries, 9.2 ns at ss.
  logic [15:0] sum2 [4];

  for (genvar x = 0; x < 4; x++) begin : g_add
    logic [15:0] augend;
    logic [15:0] addend;
    logic [15:0] carry [5];
    logic [15:0] propagate [5];
    (* keep *) logic [15:0] level2;

    assign augend       = pred_alpha2[x];
    assign addend       = 16'(metric2[x]);
    assign carry[0]     = augend & addend;
    assign propagate[0] = augend ^ addend;

    for (genvar l = 1; l <= 4; l++) begin : g_level
      localparam int SPAN = 1 << (l - 1);
      logic [15:0] merged;

      assign merged       = carry[l-1] | (propagate[l-1] & (carry[l-1] << SPAN));
      assign propagate[l] = propagate[l-1] & ((propagate[l-1] << SPAN) | 16'((1 << SPAN) - 1));

      if (l == 2) begin : g_kept
        assign level2   = merged;
        assign carry[l] = level2;
      end else begin : g_free
        assign carry[l] = merged;
      end
    end

    assign sum2[x] = propagate[0] ^ (carry[4] << 1);
  end

  tag_t        tag3;
  logic [15:0] candidate3 [4];

  always_ff @(posedge clk) begin
    tag3 <= tag2;
    for (int x = 0; x < 4; x++) begin
      candidate3[x] <= sum2[x];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: compare pairs
  // ---------------------------------------------------------------------------
  logic [15:0] difference01;
  logic [15:0] difference23;

  assign difference01 = candidate3[1] - candidate3[0];
  assign difference23 = candidate3[3] - candidate3[2];

  tag_t        tag4;
  logic        pick1_4;
  logic        pick3_4;
  logic [15:0] best01_4;
  logic [15:0] best23_4;

  always_ff @(posedge clk) begin
    logic greater01;
    logic greater23;
    greater01 = !difference01[15] && (difference01 != 16'd0);
    greater23 = !difference23[15] && (difference23 != 16'd0);
    tag4     <= tag3;
    pick1_4  <= greater01;
    pick3_4  <= greater23;
    best01_4 <= greater01 ? candidate3[1] : candidate3[0];
    best23_4 <= greater23 ? candidate3[3] : candidate3[2];
  end

  // ---------------------------------------------------------------------------
  // Stage 4: final compare and alpha write
  // ---------------------------------------------------------------------------
  logic [15:0] difference_final;
  logic        pick_upper;

  assign difference_final = best23_4 - best01_4;
  assign pick_upper       = !difference_final[15] && (difference_final != 16'd0);

  always_ff @(posedge clk) begin
    decision <= pick_upper ? {1'b1, pick3_4} : {1'b0, pick1_4};
    if (tag4.valid) begin
      alpha[{~tag4.par, tag4.state}] <= pick_upper ? best23_4 : best01_4;
    end
  end

  // ---------------------------------------------------------------------------
  // BM staging, two symbols deep
  // ---------------------------------------------------------------------------
  // Rows group the outgoing branches of four states in backward order, while the metrics arrive by
  // incoming branch in forward order, so a whole symbol is staged before its four rows are written.
  // Packed and indexed by {parity, state, branch}
  logic [127:0][9:0] stage;

  always_ff @(posedge clk) begin
    for (int x = 0; x < 4; x++) begin
      stage[{tag2.par, tag2.state[1:0], x[1:0], tag2.state[3:2]}] <= metric2[x];
    end
  end

  logic [1:0] row_select;

  always_comb begin
    case (c[3:2])
      2'd0:    row_select = 2'd2;
      2'd1:    row_select = 2'd3;
      2'd2:    row_select = 2'd0;
      default: row_select = 2'd1;
    endcase
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int a = 0; a < 4; a++) begin
        bm_wdata[10*(4*j+a) +: 10] = stage[{~f_par, backward_state({row_select, j[1:0]}), 2'(a)}];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Alpha RAM writes, slot c = 12 to the next c = 3
  // ---------------------------------------------------------------------------
  logic [2:0] word;

  assign word               = 3'(c - 4'd12);
  assign alpha_write_enable = f_valid & (c[3:2] == 2'd3 || c[3:2] == 2'd0);
  assign alpha_write_addr   = {f_ring, word};

  always_comb begin
    if (f_first) begin
      alpha_wdata = '0;
    end else begin
      alpha_wdata = {alpha[{f_par, backward_state({word, 1'b1})}], alpha[{f_par, backward_state({word, 1'b0})}]};
    end
  end

  // ---------------------------------------------------------------------------
  // Alpha loop check
  // ---------------------------------------------------------------------------
  // Each predecessor's alpha must come from the slot just before the reader's. The tags have no
  // reset and this clock runs before the reset acts, so a tag counts only once it has entered the
  // pipeline after the last reset, and an entry only once such a tag wrote it.
`ifndef SYNTHESIS
  logic [4:1] tag_live;
  logic [3:0] ring1;
  logic [3:0] ring2;
  logic [3:0] ring3;
  logic [3:0] ring4;
  logic [3:0] alpha_slot [2][16];
  logic       alpha_set  [2][16];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tag_live <= '0;
      for (int p = 0; p < 2; p++) begin
        for (int s = 0; s < 16; s++) begin
          alpha_set[p][s] <= 1'b0;
        end
      end
    end else begin
      tag_live <= {tag_live[3:1], 1'b1};
      if (tag4.valid && tag_live[4]) begin
        alpha_set[~tag4.par][tag4.state] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    ring1 <= f_ring[3:0];
    ring2 <= ring1;
    ring3 <= ring2;
    ring4 <= ring3;
    if (tag4.valid && tag_live[4]) begin
      alpha_slot[~tag4.par][tag4.state] <= ring4 + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && tag1.valid && tag_live[1] && !tag1.first) begin
      for (int x = 0; x < 4; x++) begin
        assert (alpha_set[tag1.par][{tag1.state[1:0], x[1:0]}]
                && alpha_slot[tag1.par][{tag1.state[1:0], x[1:0]}] == ring1)
          else $error("alpha loop: alpha of state %0d read before it was written", {tag1.state[1:0], x[1:0]});
      end
    end
  end
`endif

endmodule
