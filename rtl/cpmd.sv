// =============================================================================
// cpmd.sv  Noncoherent ARTM CPM soft-output detector
// =============================================================================
module cpmd #(
  parameter int LANES = 8
) (
  input  logic        core_clk,
  input  logic        axil_clk,
  input  logic        core_rst_n,
  input  logic        axil_rst_n,

  // sample stream
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic [31:0] s_axis_tdata,

  // LLR stream
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [31:0] m_axis_tdata,

  // AXI4-Lite
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [7:0]  s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic core_rst;
  logic axil_rst;

  cpmd_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_rst)
  );

  cpmd_reset_sync u_axil_reset_sync (
    .clk      (axil_clk),
    .rst_n_in (axil_rst_n),
    .rst      (axil_rst)
  );

  // Scan chains are stitched in the layout.
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------
  logic [7:0]  reg_gain;
  logic [2:0]  reg_llr_shift;
  logic        reg_h_first;
  logic        reg_h_cont;
  logic        busy;
  logic [31:0] symbol_count;
  logic [31:0] burst_count;

  cpmd_axil_regs #(.LANES(LANES)) u_regs (
    .clk            (axil_clk),
    .rst            (axil_rst),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .gain           (reg_gain),
    .llr_shift      (reg_llr_shift),
    .h_first        (reg_h_first),
    .h_cont         (reg_h_cont),
    .busy           (busy),
    .symbol_count   (symbol_count),
    .burst_count    (burst_count)
  );

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  logic        beat_valid;
  logic        beat_last;
  logic        pop;
  logic        burst_sent;
  logic        advance;
  logic [3:0]  c;
  logic [7:0]  slot_gain;
  logic [4:0]  slot_phi;
  logic        slot_hidx;
  logic        f_valid;
  logic        f_first;
  logic        f_par;
  logic        f_load;
  logic        f_load_par;
  logic        f_load_first;
  logic        f_leave;
  logic        f_hidx;
  logic [5:0]  f_ring;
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
  logic        bm_enable;
  logic        bm_write;
  logic [7:0]  bm_addr;
  logic        alpha_read_enable;
  logic [8:0]  alpha_read_addr;
  logic [1:0]  bank_free;
  logic        llr_we;

  cpmd_ctrl u_ctrl (
    .clk               (core_clk),
    .rst               (core_rst),
    .beat_valid        (beat_valid),
    .beat_last         (beat_last),
    .pop               (pop),
    .reg_gain          (reg_gain),
    .reg_llr_shift     (reg_llr_shift),
    .reg_h_first       (reg_h_first),
    .reg_h_cont        (reg_h_cont),
    .busy              (busy),
    .symbol_count      (symbol_count),
    .burst_count       (burst_count),
    .burst_sent        (burst_sent),
    .advance           (advance),
    .c                 (c),
    .slot_gain         (slot_gain),
    .slot_phi          (slot_phi),
    .slot_hidx         (slot_hidx),
    .f_valid           (f_valid),
    .f_first           (f_first),
    .f_par             (f_par),
    .f_leave           (f_leave),
    .f_hidx            (f_hidx),
    .f_ring            (f_ring),
    .f_load            (f_load),
    .f_load_par        (f_load_par),
    .f_load_first      (f_load_first),
    .tr_valid          (tr_valid),
    .tr_first          (tr_first),
    .tr_last           (tr_last),
    .tr_keep           (tr_keep),
    .tr_bank           (tr_bank),
    .ou_valid          (ou_valid),
    .ou_first          (ou_first),
    .ou_last           (ou_last),
    .ou_init_hold      (ou_init_hold),
    .ou_hold_bank      (ou_hold_bank),
    .ou_j              (ou_j),
    .ou_llr_shift      (ou_llr_shift),
    .ou_win_bank       (ou_win_bank),
    .ou_len            (ou_len),
    .ou_burst_end      (ou_burst_end),
    .bm_enable         (bm_enable),
    .bm_write          (bm_write),
    .bm_addr           (bm_addr),
    .alpha_read_enable (alpha_read_enable),
    .alpha_read_addr   (alpha_read_addr),
    .bank_free         (bank_free),
    .llr_we            (llr_we),
    .out_valid         (m_axis_tvalid)
  );

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  // Every datapath register and every macro stops while no slot runs, so a stall between slots is
  // invisible to the pipelines and to reads in flight.
  logic front_clk;
  logic bmu_clk;
  logic fwd_clk;
  logic train_clk;
  logic out_clk;
  logic ram_clk;

  cpmd_clock_gate u_front_gate (.clk(core_clk), .enable(advance), .test_enable(scan_en), .gated_clk(front_clk));
  cpmd_clock_gate u_bmu_gate   (.clk(core_clk), .enable(advance), .test_enable(scan_en), .gated_clk(bmu_clk));
  cpmd_clock_gate u_fwd_gate   (.clk(core_clk), .enable(advance), .test_enable(scan_en), .gated_clk(fwd_clk));
  cpmd_clock_gate u_train_gate (.clk(core_clk), .enable(advance), .test_enable(scan_en), .gated_clk(train_clk));
  cpmd_clock_gate u_out_gate   (.clk(core_clk), .enable(advance), .test_enable(scan_en), .gated_clk(out_clk));
  cpmd_clock_gate u_ram_gate   (.clk(core_clk), .enable(advance), .test_enable(scan_en), .gated_clk(ram_clk));

  // ---------------------------------------------------------------------------
  // Input and front end
  // ---------------------------------------------------------------------------
  logic [31:0]       sym_data;
  logic              sym_last;
  logic signed [5:0] y_i0;
  logic signed [5:0] y_q0;
  logic signed [5:0] y_i1;
  logic signed [5:0] y_q1;
  logic              y_hidx;
  logic [15:0]       z0;
  logic [15:0]       z1;
  logic [15:0]       z2;
  logic [15:0]       z3;

  cpmd_input u_input (
    .clk           (core_clk),
    .rst           (core_rst),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdata  (s_axis_tdata),
    .beat_valid    (beat_valid),
    .beat_last     (beat_last),
    .pop           (pop),
    .sym_data      (sym_data),
    .sym_last      (sym_last)
  );

  cpmd_scaler u_scaler (
    .clk      (front_clk),
    .sym_data (sym_data),
    .gain     (slot_gain),
    .phi      (slot_phi),
    .hidx     (slot_hidx),
    .y_i0     (y_i0),
    .y_q0     (y_q0),
    .y_i1     (y_i1),
    .y_q1     (y_q1),
    .y_hidx   (y_hidx)
  );

  cpmd_mf_bank #(.LANES(LANES)) u_mf_bank (
    .clk    (front_clk),
    .c      (c),
    .y_i0   (y_i0),
    .y_q0   (y_q0),
    .y_i1   (y_i1),
    .y_q1   (y_q1),
    .y_hidx (y_hidx),
    .z0     (z0),
    .z1     (z1),
    .z2     (z2),
    .z3     (z3)
  );

  // ---------------------------------------------------------------------------
  // Branch metrics and forward recursion
  // ---------------------------------------------------------------------------
  logic [9:0]   bm0;
  logic [9:0]   bm1;
  logic [9:0]   bm2;
  logic [9:0]   bm3;
  logic [1:0]   decision;
  logic         mf_write_enable;
  logic [7:0]   mf_write_addr;
  logic [31:0]  mf_wdata0;
  logic [31:0]  mf_wdata1;
  logic         mf_read_enable;
  logic [7:0]   mf_read_addr;
  logic [31:0]  mf_rdata0;
  logic [31:0]  mf_rdata1;
  logic [159:0] bm_wdata;
  logic [159:0] bm_rdata;
  logic         alpha_write_enable;
  logic [8:0]   alpha_write_addr;
  logic [31:0]  alpha_wdata;
  logic [31:0]  alpha_rdata;

  cpmd_bmu u_bmu (
    .clk             (bmu_clk),
    .rst             (core_rst),
    .c               (c),
    .z0              (z0),
    .z1              (z1),
    .z2              (z2),
    .z3              (z3),
    .f_valid         (f_valid),
    .f_first         (f_first),
    .f_par           (f_par),
    .f_leave         (f_leave),
    .f_hidx          (f_hidx),
    .f_ring          (f_ring),
    .f_load          (f_load),
    .f_load_par      (f_load_par),
    .f_load_first    (f_load_first),
    .decision        (decision),
    .bm0             (bm0),
    .bm1             (bm1),
    .bm2             (bm2),
    .bm3             (bm3),
    .mf_write_enable (mf_write_enable),
    .mf_write_addr   (mf_write_addr),
    .mf_wdata0       (mf_wdata0),
    .mf_wdata1       (mf_wdata1),
    .mf_read_enable  (mf_read_enable),
    .mf_read_addr    (mf_read_addr),
    .mf_rdata0       (mf_rdata0),
    .mf_rdata1       (mf_rdata1)
  );

  cpmd_fwd u_fwd (
    .clk                (fwd_clk),
    .rst                (core_rst),
    .c                  (c),
    .f_valid            (f_valid),
    .f_first            (f_first),
    .f_par              (f_par),
    .f_ring             (f_ring),
    .bm0                (bm0),
    .bm1                (bm1),
    .bm2                (bm2),
    .bm3                (bm3),
    .decision           (decision),
    .bm_wdata           (bm_wdata),
    .alpha_write_enable (alpha_write_enable),
    .alpha_write_addr   (alpha_write_addr),
    .alpha_wdata        (alpha_wdata)
  );

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------
  cpmd_sram_256x32 #(.READ_PORT1(1'b1)) u_mf_ram0 (
    .clk         (ram_clk),
    .capture_clk (ram_clk),
    .test_mode   (test_mode),
    .p0_enable   (mf_write_enable),
    .p0_write    (1'b1),
    .p0_addr     (mf_write_addr),
    .p0_wdata    (mf_wdata0),
    .p0_rdata    (),
    .p1_enable   (mf_read_enable),
    .p1_addr     (mf_read_addr),
    .p1_rdata    (mf_rdata0)
  );

  cpmd_sram_256x32 #(.READ_PORT1(1'b1)) u_mf_ram1 (
    .clk         (ram_clk),
    .capture_clk (ram_clk),
    .test_mode   (test_mode),
    .p0_enable   (mf_write_enable),
    .p0_write    (1'b1),
    .p0_addr     (mf_write_addr),
    .p0_wdata    (mf_wdata1),
    .p0_rdata    (),
    .p1_enable   (mf_read_enable),
    .p1_addr     (mf_read_addr),
    .p1_rdata    (mf_rdata1)
  );

  cpmd_sram_256x32 #(.READ_PORT1(1'b0)) u_bm_ram0 (
    .clk         (ram_clk),
    .capture_clk (ram_clk),
    .test_mode   (test_mode),
    .p0_enable   (bm_enable),
    .p0_write    (bm_write),
    .p0_addr     (bm_addr),
    .p0_wdata    (bm_wdata[31:0]),
    .p0_rdata    (bm_rdata[31:0]),
    .p1_enable   (1'b0),
    .p1_addr     (8'd0),
    .p1_rdata    ()
  );

  cpmd_sram_256x32 #(.READ_PORT1(1'b0)) u_bm_ram1 (
    .clk         (ram_clk),
    .capture_clk (ram_clk),
    .test_mode   (test_mode),
    .p0_enable   (bm_enable),
    .p0_write    (bm_write),
    .p0_addr     (bm_addr),
    .p0_wdata    (bm_wdata[63:32]),
    .p0_rdata    (bm_rdata[63:32]),
    .p1_enable   (1'b0),
    .p1_addr     (8'd0),
    .p1_rdata    ()
  );

  cpmd_sram_256x32 #(.READ_PORT1(1'b0)) u_bm_ram2 (
    .clk         (ram_clk),
    .capture_clk (ram_clk),
    .test_mode   (test_mode),
    .p0_enable   (bm_enable),
    .p0_write    (bm_write),
    .p0_addr     (bm_addr),
    .p0_wdata    (bm_wdata[95:64]),
    .p0_rdata    (bm_rdata[95:64]),
    .p1_enable   (1'b0),
    .p1_addr     (8'd0),
    .p1_rdata    ()
  );

  cpmd_sram_256x32 #(.READ_PORT1(1'b0)) u_bm_ram3 (
    .clk         (ram_clk),
    .capture_clk (ram_clk),
    .test_mode   (test_mode),
    .p0_enable   (bm_enable),
    .p0_write    (bm_write),
    .p0_addr     (bm_addr),
    .p0_wdata    (bm_wdata[127:96]),
    .p0_rdata    (bm_rdata[127:96]),
    .p1_enable   (1'b0),
    .p1_addr     (8'd0),
    .p1_rdata    ()
  );

  cpmd_sram_256x32 #(.READ_PORT1(1'b0)) u_bm_ram4 (
    .clk         (ram_clk),
    .capture_clk (ram_clk),
    .test_mode   (test_mode),
    .p0_enable   (bm_enable),
    .p0_write    (bm_write),
    .p0_addr     (bm_addr),
    .p0_wdata    (bm_wdata[159:128]),
    .p0_rdata    (bm_rdata[159:128]),
    .p1_enable   (1'b0),
    .p1_addr     (8'd0),
    .p1_rdata    ()
  );

  cpmd_sram_512x32 u_alpha_ram (
    .clk         (ram_clk),
    .capture_clk (ram_clk),
    .test_mode   (test_mode),
    .p0_enable   (alpha_write_enable),
    .p0_write    (1'b1),
    .p0_addr     (alpha_write_addr),
    .p0_wdata    (alpha_wdata),
    .p0_rdata    (),
    .p1_enable   (alpha_read_enable),
    .p1_addr     (alpha_read_addr),
    .p1_rdata    (alpha_rdata)
  );

  // ---------------------------------------------------------------------------
  // Backward recursions and LLR output
  // ---------------------------------------------------------------------------
  logic        hold_we;
  logic        hold_bank;
  logic [3:0]  hold_state;
  logic [15:0] hold_beta;
  logic        llr_bank;
  logic [3:0]  llr_index;
  logic [15:0] llr_data;
  logic        done_we;
  logic        done_bank;
  logic [4:0]  done_len;
  logic        done_last;

  cpmd_bwd_train u_bwd_train (
    .clk        (train_clk),
    .rst        (core_rst),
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

  cpmd_bwd_out u_bwd_out (
    .clk          (out_clk),
    .rst          (core_rst),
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

  cpmd_llr_out u_llr_out (
    .clk           (core_clk),
    .rst           (core_rst),
    .advance       (advance),
    .llr_we        (llr_we),
    .llr_bank      (llr_bank),
    .llr_index     (llr_index),
    .llr_data      (llr_data),
    .done_we       (done_we),
    .done_bank     (done_bank),
    .done_len      (done_len),
    .done_last     (done_last),
    .bank_free     (bank_free),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .burst_sent    (burst_sent)
  );

endmodule
