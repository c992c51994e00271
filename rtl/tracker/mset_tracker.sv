// ============================================================================
// mset_tracker.sv : tracker partition, one line at a time
// ============================================================================

module mset_tracker #(
  parameter int LAGS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // Line stream
  input  logic        line_valid,
  input  logic [63:0] line_data,
  input  logic        line_first,
  input  logic        line_bank,
  output logic        line_ready,

  // Lateral seed
  output logic        seed_req,
  output logic [5:0]  seed_window,
  output logic        seed_bank,
  input  logic        seed_rsp,
  input  logic [15:0] seed_data,
  input  logic        seed_ok,

  // Window result
  output logic        disp_valid,
  output logic [5:0]  disp_window,
  output logic        disp_bank,
  output logic        disp_last,
  output logic [31:0] disp_data,

  // Strain value
  output logic        strain_valid,
  output logic [5:0]  strain_index,
  output logic        strain_bank,
  output logic        strain_first,
  output logic [31:0] strain_data,
  input  logic        strain_done,

  // Configuration
  input  logic [1:0]  cfg_passes,
  input  logic        cfg_early_exit,
  input  logic [5:0]  cfg_range,
  input  logic [15:0] cfg_thresh,
  input  logic [7:0]  cfg_init_lag,
  input  logic [15:0] cfg_recip,

  // Status
  output logic        stat_busy,
  output logic [7:0]  stat_window_cycles,

  // Memory BIST
  input  logic        bist_en,
  input  logic        bist_port,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_data,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // The chains are stitched by the flow, which replaces this tie.
  logic unused_test;

  assign scan_out    = 4'd0;
  assign unused_test = ^{test_mode, scan_in};

  // ---------------------------------------------------------------------------
  // Line writer
  // ---------------------------------------------------------------------------

  logic        wr_parity;
  logic [10:0] wr_count;
  logic [1:0]  tag_first;
  logic [1:0]  tag_bank;
  logic [10:0] wr_limit;
  logic        wr_enable_lo;
  logic        wr_enable_hi;
  logic [8:0]  wr_addr;
  logic [31:0] wr_pre;
  logic [31:0] wr_post;

  line_writer u_line_writer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .line_valid   (line_valid),
    .line_data    (line_data),
    .line_first   (line_first),
    .line_bank    (line_bank),
    .line_ready   (line_ready),
    .wr_limit     (wr_limit),
    .wr_parity    (wr_parity),
    .wr_count     (wr_count),
    .tag_first    (tag_first),
    .tag_bank     (tag_bank),
    .wr_enable_lo (wr_enable_lo),
    .wr_enable_hi (wr_enable_hi),
    .wr_addr      (wr_addr),
    .wr_pre       (wr_pre),
    .wr_post      (wr_post)
  );

  // ---------------------------------------------------------------------------
  // Window control
  // ---------------------------------------------------------------------------

  logic [1:0]            w_passes;
  logic                  w_early_exit;
  logic [5:0]            w_range;
  logic [15:0]           w_thresh;
  logic [7:0]            w_init_lag;
  logic [15:0]           w_recip;
  logic                  w_pf_req;
  logic [5:0]            w_pf_window;
  logic                  w_pf_first;
  logic                  w_pf_bank;
  logic                  pf_ready;
  logic [7:0]            pf_lag;
  logic                  res_ready;
  logic [3:0]            rd_men;
  logic [8:0]            rd_pre_addr;
  logic [8:0]            rd_post_addr;
  logic [3:0][31:0]      a_dout;
  logic [3:0][31:0]      b_dout;
  logic [3:0]            bist_capture;
  logic [3:0][31:0]      cap_data;
  logic [LAGS-1:0][31:0] w_op_pre;
  logic [31:0]           w_op_pre_energy;
  logic [LAGS:0][31:0]   w_op_post;
  logic [LAGS-1:0]       w_op_en;
  logic [LAGS-1:0]       w_op_first;
  logic                  w_acc_done;
  logic                  ls_valid;
  logic [7:0]            ls_step;
  logic                  ls_bracket;
  logic                  ls_pair;
  logic [11:0]           ls_phi0;
  logic [11:0]           ls_phi1;
  logic                  q_pass;
  logic                  w_win_done;
  logic [5:0]            w_win_index;
  logic                  w_win_bank;
  logic                  w_win_first;
  logic [7:0]            w_win_lc;
  logic [7:0]            w_win_lc_next;
  logic                  w_win_bracket;

  // PASSES, EARLY_EXIT and RANGE act inside window_ctrl only.
  logic unused_working;

  assign unused_working = ^{w_passes, w_early_exit, w_range};

  window_ctrl #(
    .LAGS (LAGS)
  ) u_window_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .cfg_passes         (cfg_passes),
    .cfg_early_exit     (cfg_early_exit),
    .cfg_range          (cfg_range),
    .cfg_thresh         (cfg_thresh),
    .cfg_init_lag       (cfg_init_lag),
    .cfg_recip          (cfg_recip),
    .w_passes           (w_passes),
    .w_early_exit       (w_early_exit),
    .w_range            (w_range),
    .w_thresh           (w_thresh),
    .w_init_lag         (w_init_lag),
    .w_recip            (w_recip),
    .wr_parity          (wr_parity),
    .wr_count           (wr_count),
    .tag_first          (tag_first),
    .tag_bank           (tag_bank),
    .wr_limit           (wr_limit),
    .w_pf_req           (w_pf_req),
    .w_pf_window        (w_pf_window),
    .w_pf_first         (w_pf_first),
    .w_pf_bank          (w_pf_bank),
    .pf_ready           (pf_ready),
    .pf_lag             (pf_lag),
    .res_ready          (res_ready),
    .rd_men             (rd_men),
    .rd_pre_addr        (rd_pre_addr),
    .rd_post_addr       (rd_post_addr),
    .pre_lo_dout        (b_dout[0]),
    .pre_hi_dout        (b_dout[1]),
    .post_lo_dout       (b_dout[2]),
    .post_hi_dout       (b_dout[3]),
    .bist_capture       (bist_capture),
    .cap_data           (cap_data),
    .w_op_pre           (w_op_pre),
    .w_op_pre_energy    (w_op_pre_energy),
    .w_op_post          (w_op_post),
    .w_op_en            (w_op_en),
    .w_op_first         (w_op_first),
    .w_acc_done         (w_acc_done),
    .ls_valid           (ls_valid),
    .ls_step            (ls_step),
    .ls_bracket         (ls_bracket),
    .ls_pair            (ls_pair),
    .q_pass             (q_pass),
    .w_win_done         (w_win_done),
    .w_win_index        (w_win_index),
    .w_win_bank         (w_win_bank),
    .w_win_first        (w_win_first),
    .w_win_lc           (w_win_lc),
    .w_win_lc_next      (w_win_lc_next),
    .w_win_bracket      (w_win_bracket),
    .stat_busy          (stat_busy),
    .stat_window_cycles (stat_window_cycles)
  );

  // ---------------------------------------------------------------------------
  // Correlation and energies
  // ---------------------------------------------------------------------------

  logic [LAGS-1:0][37:0] corr_i;
  logic [LAGS-1:0][37:0] corr_q;
  logic [36:0]           epre;
  logic [36:0]           epost;

  for (genvar k = 0; k < LAGS; k++) begin : g_cmac
    cmac u_cmac (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .op_pre   (w_op_pre[k]),
      .op_post  (w_op_post[k]),
      .op_en    (w_op_en[k]),
      .op_first (w_op_first[k]),
      .acc_i    (corr_i[k]),
      .acc_q    (corr_q[k])
    );
  end

  energy_acc u_energy_acc (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .op_pre   (w_op_pre_energy),
    .op_post  (w_op_post[LAGS]),
    .op_en    (w_op_en[0]),
    .op_first (w_op_first[0]),
    .epre     (epre),
    .epost    (epost)
  );

  // ---------------------------------------------------------------------------
  // Lag step and quality
  // ---------------------------------------------------------------------------

  logic        q_valid;
  logic [15:0] q_value;

  lag_step #(
    .LAGS (LAGS)
  ) u_lag_step (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (w_acc_done),
    .corr_i     (corr_i),
    .corr_q     (corr_q),
    .recip      (w_recip),
    .ls_valid   (ls_valid),
    .ls_step    (ls_step),
    .ls_bracket (ls_bracket),
    .ls_pair    (ls_pair),
    .ls_phi0    (ls_phi0),
    .ls_phi1    (ls_phi1)
  );

  quality u_quality (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (w_acc_done),
    .corr_i   (corr_i[0]),
    .corr_q   (corr_q[0]),
    .epre     (epre),
    .epost    (epost),
    .thresh   (w_thresh),
    .win_done (w_win_done),
    .q_pass   (q_pass),
    .q_valid  (q_valid),
    .q_value  (q_value)
  );

  // ---------------------------------------------------------------------------
  // Seed prefetch
  // ---------------------------------------------------------------------------

  logic results_settled;

  seed_select u_seed_select (
    .clk             (clk),
    .rst_n           (rst_n),
    .w_pf_req        (w_pf_req),
    .w_pf_window     (w_pf_window),
    .w_pf_first      (w_pf_first),
    .w_pf_bank       (w_pf_bank),
    .w_init_lag      (w_init_lag),
    .results_settled (results_settled),
    .pf_ready        (pf_ready),
    .pf_lag          (pf_lag),
    .seed_req        (seed_req),
    .seed_window     (seed_window),
    .seed_bank       (seed_bank),
    .seed_rsp        (seed_rsp),
    .seed_data       (seed_data),
    .seed_ok         (seed_ok)
  );

  // ---------------------------------------------------------------------------
  // Result pipeline
  // ---------------------------------------------------------------------------

  logic        ss_valid;
  logic [15:0] ss_disp;
  logic        fit_start;
  logic        fit_emit;
  logic [15:0] fit_disp;
  logic [15:0] fit_quality;
  logic        fit_valid;
  logic [31:0] fit_value;

  subsample #(
    .LAGS (LAGS)
  ) u_subsample (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .w_win_done    (w_win_done),
    .w_win_lc      (w_win_lc),
    .w_win_lc_next (w_win_lc_next),
    .w_win_bracket (w_win_bracket),
    .ls_phi0       (ls_phi0),
    .ls_phi1       (ls_phi1),
    .ss_valid      (ss_valid),
    .ss_disp       (ss_disp)
  );

  result_port u_result_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .w_win_done      (w_win_done),
    .w_win_index     (w_win_index),
    .w_win_bank      (w_win_bank),
    .w_win_first     (w_win_first),
    .ss_valid        (ss_valid),
    .ss_disp         (ss_disp),
    .q_valid         (q_valid),
    .q_value         (q_value),
    .fit_start       (fit_start),
    .fit_emit        (fit_emit),
    .fit_disp        (fit_disp),
    .fit_quality     (fit_quality),
    .fit_valid       (fit_valid),
    .fit_value       (fit_value),
    .disp_valid      (disp_valid),
    .disp_window     (disp_window),
    .disp_bank       (disp_bank),
    .disp_last       (disp_last),
    .disp_data       (disp_data),
    .strain_valid    (strain_valid),
    .strain_index    (strain_index),
    .strain_bank     (strain_bank),
    .strain_first    (strain_first),
    .strain_data     (strain_data),
    .strain_done     (strain_done),
    .res_ready       (res_ready),
    .results_settled (results_settled)
  );

  strain_fit u_strain_fit (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .fit_start   (fit_start),
    .fit_emit    (fit_emit),
    .fit_disp    (fit_disp),
    .fit_quality (fit_quality),
    .fit_valid   (fit_valid),
    .fit_value   (fit_value)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------

  logic        mem_bist_en;
  logic        mem_bist_a_men;
  logic        mem_bist_b_men;
  logic        mem_bist_wen;
  logic        mem_bist_ren;
  logic [8:0]  mem_bist_addr;
  logic [31:0] mem_bist_din;

  bist_collar u_bist_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bist_en        (bist_en),
    .bist_port      (bist_port),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail),
    .mem_bist_en    (mem_bist_en),
    .mem_bist_a_men (mem_bist_a_men),
    .mem_bist_b_men (mem_bist_b_men),
    .mem_bist_wen   (mem_bist_wen),
    .mem_bist_ren   (mem_bist_ren),
    .mem_bist_addr  (mem_bist_addr),
    .mem_bist_din   (mem_bist_din),
    .mem_a_dout     (a_dout),
    .bist_capture   (bist_capture),
    .cap_b_data     (cap_data)
  );

  // ---------------------------------------------------------------------------
  // Line memories
  // ---------------------------------------------------------------------------

  // Port A writes pre and post words of one sample together, port B reads.
  sram_2p_512x32 u_pre_lo (
    .clk         (clk),
    .a_men       (wr_enable_lo),
    .a_wen       (wr_enable_lo),
    .a_ren       (1'b0),
    .a_addr      (wr_addr),
    .a_din       (wr_pre),
    .a_dout      (a_dout[0]),
    .b_men       (rd_men[0]),
    .b_wen       (1'b0),
    .b_ren       (rd_men[0]),
    .b_addr      (rd_pre_addr),
    .b_din       (32'd0),
    .b_dout      (b_dout[0]),
    .bist_en     (mem_bist_en),
    .bist_a_men  (mem_bist_a_men),
    .bist_a_wen  (mem_bist_wen),
    .bist_a_ren  (mem_bist_ren),
    .bist_a_addr (mem_bist_addr),
    .bist_a_din  (mem_bist_din),
    .bist_b_men  (mem_bist_b_men),
    .bist_b_wen  (mem_bist_wen),
    .bist_b_ren  (mem_bist_ren),
    .bist_b_addr (mem_bist_addr),
    .bist_b_din  (mem_bist_din)
  );

  sram_2p_512x32 u_pre_hi (
    .clk         (clk),
    .a_men       (wr_enable_hi),
    .a_wen       (wr_enable_hi),
    .a_ren       (1'b0),
    .a_addr      (wr_addr),
    .a_din       (wr_pre),
    .a_dout      (a_dout[1]),
    .b_men       (rd_men[1]),
    .b_wen       (1'b0),
    .b_ren       (rd_men[1]),
    .b_addr      (rd_pre_addr),
    .b_din       (32'd0),
    .b_dout      (b_dout[1]),
    .bist_en     (mem_bist_en),
    .bist_a_men  (mem_bist_a_men),
    .bist_a_wen  (mem_bist_wen),
    .bist_a_ren  (mem_bist_ren),
    .bist_a_addr (mem_bist_addr),
    .bist_a_din  (mem_bist_din),
    .bist_b_men  (mem_bist_b_men),
    .bist_b_wen  (mem_bist_wen),
    .bist_b_ren  (mem_bist_ren),
    .bist_b_addr (mem_bist_addr),
    .bist_b_din  (mem_bist_din)
  );

  sram_2p_512x32 u_post_lo (
    .clk         (clk),
    .a_men       (wr_enable_lo),
    .a_wen       (wr_enable_lo),
    .a_ren       (1'b0),
    .a_addr      (wr_addr),
    .a_din       (wr_post),
    .a_dout      (a_dout[2]),
    .b_men       (rd_men[2]),
    .b_wen       (1'b0),
    .b_ren       (rd_men[2]),
    .b_addr      (rd_post_addr),
    .b_din       (32'd0),
    .b_dout      (b_dout[2]),
    .bist_en     (mem_bist_en),
    .bist_a_men  (mem_bist_a_men),
    .bist_a_wen  (mem_bist_wen),
    .bist_a_ren  (mem_bist_ren),
    .bist_a_addr (mem_bist_addr),
    .bist_a_din  (mem_bist_din),
    .bist_b_men  (mem_bist_b_men),
    .bist_b_wen  (mem_bist_wen),
    .bist_b_ren  (mem_bist_ren),
    .bist_b_addr (mem_bist_addr),
    .bist_b_din  (mem_bist_din)
  );

  sram_2p_512x32 u_post_hi (
    .clk         (clk),
    .a_men       (wr_enable_hi),
    .a_wen       (wr_enable_hi),
    .a_ren       (1'b0),
    .a_addr      (wr_addr),
    .a_din       (wr_post),
    .a_dout      (a_dout[3]),
    .b_men       (rd_men[3]),
    .b_wen       (1'b0),
    .b_ren       (rd_men[3]),
    .b_addr      (rd_post_addr),
    .b_din       (32'd0),
    .b_dout      (b_dout[3]),
    .bist_en     (mem_bist_en),
    .bist_a_men  (mem_bist_a_men),
    .bist_a_wen  (mem_bist_wen),
    .bist_a_ren  (mem_bist_ren),
    .bist_a_addr (mem_bist_addr),
    .bist_a_din  (mem_bist_din),
    .bist_b_men  (mem_bist_b_men),
    .bist_b_wen  (mem_bist_wen),
    .bist_b_ren  (mem_bist_ren),
    .bist_b_addr (mem_bist_addr),
    .bist_b_din  (mem_bist_din)
  );

endmodule
