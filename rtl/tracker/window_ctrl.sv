// ============================================================================
// window_ctrl.sv : line, window and pass sequencing, port B reads
// ============================================================================

module window_ctrl #(
  parameter int LAGS = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [1:0]                cfg_passes,
  input  logic                      cfg_early_exit,
  input  logic [5:0]                cfg_range,
  input  logic [15:0]               cfg_thresh,
  input  logic [7:0]                cfg_init_lag,
  input  logic [15:0]               cfg_recip,

  output logic [1:0]                w_passes,
  output logic                      w_early_exit,
  output logic [5:0]                w_range,
  output logic [15:0]               w_thresh,
  output logic [7:0]                w_init_lag,
  output logic [15:0]               w_recip,

  input  logic                      wr_parity,
  input  logic [10:0]               wr_count,
  input  logic [1:0]                tag_first,
  input  logic [1:0]                tag_bank,
  output logic [10:0]               wr_limit,

  output logic                      w_pf_req,
  output logic [5:0]                w_pf_window,
  output logic                      w_pf_first,
  output logic                      w_pf_bank,
  input  logic                      pf_ready,
  input  logic [7:0]                pf_lag,

  input  logic                      res_ready,

  output logic [3:0]                rd_men,
  output logic [8:0]                rd_pre_addr,
  output logic [8:0]                rd_post_addr,
  input  logic [31:0]               pre_lo_dout,
  input  logic [31:0]               pre_hi_dout,
  input  logic [31:0]               post_lo_dout,
  input  logic [31:0]               post_hi_dout,
  input  logic [3:0]                bist_capture,
  output logic [3:0][31:0]          cap_data,

  output logic [LAGS-1:0][31:0]     w_op_pre,
  output logic [31:0]               w_op_pre_energy,
  output logic [LAGS:0][31:0]       w_op_post,
  output logic [LAGS-1:0]           w_op_en,
  output logic [LAGS-1:0]           w_op_first,
  output logic                      w_acc_done,

  input  logic                      ls_valid,
  input  logic [7:0]                ls_step,
  input  logic                      ls_bracket,
  input  logic                      ls_pair,
  input  logic                      q_pass,

  output logic                      w_win_done,
  output logic [5:0]                w_win_index,
  output logic                      w_win_bank,
  output logic                      w_win_first,
  output logic [7:0]                w_win_lc,
  output logic [7:0]                w_win_lc_next,
  output logic                      w_win_bracket,

  output logic                      stat_busy,
  output logic [7:0]                stat_window_cycles
);


  localparam int READS       = 32 + LAGS - 1;
  localparam int COUNT_WIDTH = 6;

  // ---------------------------------------------------------------------------
  // Configuration pins and working configuration
  // ---------------------------------------------------------------------------

  logic [1:0]  pin_passes;
  logic        pin_early_exit;
  logic [5:0]  pin_range;
  logic [15:0] pin_thresh;
  logic [7:0]  pin_init_lag;
  logic [15:0] pin_recip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_passes     <= 2'd3;
      pin_early_exit <= 1'b0;
      pin_range      <= 6'd16;
      pin_thresh     <= 16'h4000;
      pin_init_lag   <= 8'd0;
      pin_recip      <= 16'h0100;
    end else begin
      pin_passes     <= cfg_passes;
      pin_early_exit <= cfg_early_exit;
      pin_range      <= cfg_range;
      pin_thresh     <= cfg_thresh;
      pin_init_lag   <= cfg_init_lag;
      pin_recip      <= cfg_recip;
    end
  end

  logic line_start;

  // A zero in PASSES or RANGE is taken as 1, as the register would store it.
  // Kept on the free-running clock, so that a reset held from time zero
  // also sets them in a four-state simulation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_passes     <= 2'd3;
      w_early_exit <= 1'b0;
      w_range      <= 6'd16;
      w_thresh     <= 16'h4000;
      w_init_lag   <= 8'd0;
      w_recip      <= 16'h0100;
    end else if (line_start) begin
      w_passes     <= (pin_passes == 2'd0) ? 2'd1 : pin_passes;
      w_early_exit <= pin_early_exit;
      w_range      <= (pin_range == 6'd0) ? 6'd1 : pin_range;
      w_thresh     <= pin_thresh;
      w_init_lag   <= pin_init_lag;
      w_recip      <= pin_recip;
    end
  end

  // ---------------------------------------------------------------------------
  // Lag clamp
  // ---------------------------------------------------------------------------

  logic signed [8:0] lag_low;
  logic signed [8:0] lag_high;

  assign lag_low  = -9'(signed'({1'b0, w_range}));
  assign lag_high = 9'(signed'({1'b0, w_range})) - 9'(LAGS - 1);

  function automatic logic [7:0] clamp(input logic signed [8:0] value,
                                       input logic signed [8:0] low,
                                       input logic signed [8:0] high);
    if (value < low) begin
      clamp = low[7:0];
    end else if (value > high) begin
      clamp = high[7:0];
    end else begin
      clamp = value[7:0];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Line numbering and write-behind guard
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    LINE_WAIT,
    WINDOW_WAIT,
    PASS_RUN
  } state_t;

  state_t      state;
  logic        trk_parity;
  logic [5:0]  window;
  logic        same_line;
  logic [10:0] written;
  logic        line_present;
  logic [11:0] guard_signed;
  logic [10:0] guard;

  assign same_line    = (wr_parity == trk_parity);
  assign written      = same_line ? wr_count : 11'd1024;
  assign line_present = (written != 11'd0);

  // Guard 16 w - R - 4: no later read of this line goes below 16 w - R.
  assign guard_signed = {2'b00, window, 4'b0000} - 12'(w_range) - 12'd4;
  assign guard        = guard_signed[11] ? 11'd0 : guard_signed[10:0];
  assign wr_limit     = same_line ? 11'd1024 : guard;

  // ---------------------------------------------------------------------------
  // Start conditions
  // ---------------------------------------------------------------------------

  // The window that would start next needs min(1024, 16 w + 32 + R) samples.
  // The flag is one cycle old, which is safe because written never falls
  // while the tracker stays on its line.
  logic [5:0]  target_window;
  logic [11:0] need;
  logic        samples_ok;

  assign target_window = (state == PASS_RUN) ? window + 6'd1 : window;
  assign need          = {2'b00, target_window, 4'b0000} + 12'd32 + 12'(w_range);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples_ok <= 1'b0;
    end else begin
      samples_ok <= ({1'b0, written} >= need) || (written == 11'd1024);
    end
  end

  // pf_ok is cleared with every request, because seed_select lowers
  // pf_ready only in the cycle after it sees the request.
  logic       pf_ok;
  logic [7:0] pf_clamp;
  logic       request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pf_ok <= 1'b0;
    end else if (request) begin
      pf_ok <= 1'b0;
    end else begin
      pf_ok <= pf_ready && !w_pf_req;
    end
  end

  always_ff @(posedge clk) begin
    if (pf_ready) begin
      pf_clamp <= clamp(9'(signed'(pf_lag)), lag_low, lag_high);
    end
  end

  logic go;
  assign go = samples_ok && pf_ok && res_ready;

  // ---------------------------------------------------------------------------
  // Loop decision
  // ---------------------------------------------------------------------------

  logic [1:0]        pass;
  logic [7:0]        lag;
  logic              seed_lateral;
  logic [7:0]        lag_next;
  logic              last_pass;
  logic              decision;
  logic [7:0]        seed;

  assign decision = (state == PASS_RUN) && ls_valid;

  // The step arrives late in the decision cycle, so with a bracket rule the
  // seven clamped candidates are formed from the held lag beforehand and the
  // step only selects one.
  if (LAGS == 1) begin : g_newton_next
    logic signed [8:0] lag_sum;

    assign lag_sum  = 9'(signed'(lag)) + 9'(signed'(ls_step));
    assign lag_next = clamp(lag_sum, lag_low, lag_high);
  end else begin : g_candidate_next
    logic [6:0][7:0] candidate;

    for (genvar c = 0; c < 7; c++) begin : g_candidate
      assign candidate[c] = clamp(9'(signed'(lag)) + 9'(c - 3), lag_low, lag_high);
    end

    always_comb begin
      case (ls_step[2:0])
        3'b101:  lag_next = candidate[0];
        3'b110:  lag_next = candidate[1];
        3'b111:  lag_next = candidate[2];
        3'b001:  lag_next = candidate[4];
        3'b010:  lag_next = candidate[5];
        3'b011:  lag_next = candidate[6];
        default: lag_next = candidate[3];
      endcase
    end

    logic unused_step;
    assign unused_step = ^ls_step[7:3];
  end

  assign last_pass = (pass == w_passes) || (w_early_exit && ls_bracket);
  assign seed      = q_pass ? lag_next : pf_clamp;

  assign w_win_done    = decision && last_pass;
  assign w_win_index   = window;
  assign w_win_lc      = lag + {7'd0, ls_pair};
  assign w_win_lc_next = lag_next;
  assign w_win_bracket = ls_bracket;

  // ---------------------------------------------------------------------------
  // Line, window and pass sequencing
  // ---------------------------------------------------------------------------

  logic                   rd_active;
  logic [COUNT_WIDTH-1:0] rd_count;
  logic [10:0]            rd_offset;
  logic                   launch_pass;
  logic                   launch_window;
  logic [7:0]             launch_lag;
  logic                   line_end;

  always_comb begin
    line_start    = 1'b0;
    launch_pass   = 1'b0;
    launch_window = 1'b0;
    launch_lag    = lag;
    line_end      = 1'b0;
    case (state)
      LINE_WAIT: begin
        line_start = line_present && res_ready;
      end
      WINDOW_WAIT: begin
        launch_window = go;
        launch_lag    = seed_lateral ? pf_clamp : lag;
      end
      default: begin
        if (decision && !last_pass) begin
          launch_pass = 1'b1;
          launch_lag  = lag_next;
        end else if (decision && (window == 6'd62)) begin
          line_end = 1'b1;
        end else if (decision) begin
          launch_window = go;
          launch_lag    = seed;
        end
      end
    endcase
  end

  assign request = line_start || (launch_window && (window != 6'd62) && (state == WINDOW_WAIT))
                 || (launch_window && (window != 6'd61) && (state == PASS_RUN));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= LINE_WAIT;
      trk_parity   <= 1'b0;
      window       <= '0;
      pass         <= 2'd1;
      lag          <= '0;
      seed_lateral <= 1'b1;
      w_win_first  <= 1'b0;
      w_win_bank   <= 1'b0;
    end else begin
      if (line_start) begin
        state        <= WINDOW_WAIT;
        pass         <= 2'd1;
        seed_lateral <= 1'b1;
        w_win_first  <= tag_first[trk_parity];
        w_win_bank   <= tag_bank[trk_parity];
      end

      if (launch_pass) begin
        lag  <= launch_lag;
        pass <= pass + 2'd1;
      end

      if (launch_window) begin
        state <= PASS_RUN;
        lag   <= launch_lag;
      end

      if (decision && last_pass) begin
        pass <= 2'd1;
        if (line_end) begin
          state      <= LINE_WAIT;
          trk_parity <= !trk_parity;
          window     <= '0;
        end else begin
          window <= window + 6'd1;
          if (!launch_window) begin
            state        <= WINDOW_WAIT;
            lag          <= lag_next;
            seed_lateral <= !q_pass;
          end
        end
      end
    end
  end

  // Seed prefetch for the window after the one being started
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_pf_req    <= 1'b0;
      w_pf_window <= '0;
    end else begin
      w_pf_req <= request;
      if (line_start) begin
        w_pf_window <= '0;
      end else if (request) begin
        w_pf_window <= (state == PASS_RUN) ? window + 6'd2 : window + 6'd1;
      end
    end
  end

  assign w_pf_first = w_win_first;
  assign w_pf_bank  = w_win_bank;

  // ---------------------------------------------------------------------------
  // Read sequencer
  // ---------------------------------------------------------------------------

  logic [5:0] launch_window_index;
  assign launch_window_index = (state == PASS_RUN && !launch_pass) ? window + 6'd1 : window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_active <= 1'b0;
      rd_count  <= '0;
      rd_offset <= '0;
    end else if (launch_pass || launch_window) begin
      rd_active <= 1'b1;
      rd_count  <= '0;
      rd_offset <= {1'b0, launch_window_index, 4'b0000};
    end else if (rd_active) begin
      rd_active <= (rd_count != COUNT_WIDTH'(READS - 1));
      rd_count  <= rd_count + COUNT_WIDTH'(1);
      rd_offset <= rd_offset + 11'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Port B addresses
  // ---------------------------------------------------------------------------

  logic        pre_read;
  logic        post_read;
  logic [11:0] post_index;
  logic        post_inside;

  assign post_index  = {1'b0, rd_offset} + {{4{lag[7]}}, lag};
  assign post_inside = (post_index[11:10] == 2'b00);
  assign pre_read    = rd_active && (rd_count < COUNT_WIDTH'(32));
  assign post_read   = rd_active && post_inside;

  assign rd_men[0]    = pre_read && !rd_offset[9];
  assign rd_men[1]    = pre_read && rd_offset[9];
  assign rd_men[2]    = post_read && !post_index[9];
  assign rd_men[3]    = post_read && post_index[9];
  assign rd_pre_addr  = rd_offset[8:0];
  assign rd_post_addr = post_index[8:0];

  // ---------------------------------------------------------------------------
  // Read data capture
  // ---------------------------------------------------------------------------

  logic                   capture_valid;
  logic [COUNT_WIDTH-1:0] capture_count;
  logic                   capture_pre_high;
  logic                   capture_post_high;
  logic                   capture_post_inside;
  logic [3:0]             capture_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid       <= 1'b0;
      capture_count       <= '0;
      capture_pre_high    <= 1'b0;
      capture_post_high   <= 1'b0;
      capture_post_inside <= 1'b0;
      capture_read        <= '0;
    end else begin
      capture_valid       <= rd_active;
      capture_count       <= rd_count;
      capture_pre_high    <= rd_offset[9];
      capture_post_high   <= post_index[9];
      capture_post_inside <= post_inside;
      capture_read        <= rd_men;
    end
  end

  // The capture flops sit beside the macro pins with nothing in the data path.
  logic [31:0] dout [4];

  assign dout[0] = pre_lo_dout;
  assign dout[1] = pre_hi_dout;
  assign dout[2] = post_lo_dout;
  assign dout[3] = post_hi_dout;

  for (genvar m = 0; m < 4; m++) begin : g_capture
    logic        capture_clk;
    logic [31:0] captured;

    clock_gate u_capture_gate (
      .clk     (clk),
      .enable  (capture_read[m] || bist_capture[m]),
      .scan_en (scan_en),
      .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= dout[m];
    end

    assign cap_data[m] = captured;
  end

  // ---------------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------------

  logic                   operand_valid;
  logic [COUNT_WIDTH-1:0] operand_count;
  logic                   operand_pre_high;
  logic                   operand_post_high;
  logic                   operand_post_inside;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid       <= 1'b0;
      operand_count       <= '0;
      operand_pre_high    <= 1'b0;
      operand_post_high   <= 1'b0;
      operand_post_inside <= 1'b0;
    end else begin
      operand_valid       <= capture_valid;
      operand_count       <= capture_count;
      operand_pre_high    <= capture_pre_high;
      operand_post_high   <= capture_post_high;
      operand_post_inside <= capture_post_inside;
    end
  end

  logic operand_clk;

  clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (operand_valid),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  // Each multiplier array gets its own operand copy (post copy k for lag k,
  // the last post copy and the pre copy for the energies). One shared
  // register drove both arrays through about 1.3 ns of fanout buffers at
  // the slow corner. The copies are kept, or synthesis merges them again.
  always_ff @(posedge operand_clk) begin
    w_op_pre[0] <= operand_pre_high ? cap_data[1] : cap_data[0];
  end

  (* keep *) always_ff @(posedge operand_clk) begin
    w_op_pre_energy <= operand_pre_high ? cap_data[1] : cap_data[0];
  end

  // Post samples outside the line enter as zero, which also leaves them out of Epost.
  for (genvar copy = 0; copy <= LAGS; copy++) begin : g_post_copy
    (* keep *) always_ff @(posedge operand_clk) begin
      if (!operand_post_inside) begin
        w_op_post[copy] <= '0;
      end else if (operand_post_high) begin
        w_op_post[copy] <= cap_data[3];
      end else begin
        w_op_post[copy] <= cap_data[2];
      end
    end
  end

  // Lag k pairs post sample t with pre sample t - k.
  for (genvar k = 1; k < LAGS; k++) begin : g_pre_delay
    always_ff @(posedge operand_clk) begin
      w_op_pre[k] <= w_op_pre[k-1];
    end
  end

  logic [3:0] last_term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_op_en    <= '0;
      w_op_first <= '0;
      last_term  <= '0;
    end else begin
      for (int k = 0; k < LAGS; k++) begin
        w_op_en[k]    <= operand_valid && (operand_count >= COUNT_WIDTH'(k)) && (operand_count <= COUNT_WIDTH'(31 + k));
        w_op_first[k] <= operand_valid && (operand_count == COUNT_WIDTH'(k));
      end
      last_term <= {last_term[2:0], operand_valid && (operand_count == COUNT_WIDTH'(31))};
    end
  end

  // Lag 0 and the energies take their last term from read 31. Its operands
  // are seen in one cycle and summed three edges later; lag k follows k
  // cycles behind.
  assign w_acc_done = last_term[3];

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  logic [6:0] drain;
  logic       window_timing;
  logic [7:0] window_count;
  logic       window_first_read;

  assign window_first_read = launch_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= '0;
    end else if (line_end) begin
      drain <= 7'd127;
    end else if (drain != 7'd0) begin
      drain <= drain - 7'd1;
    end
  end

  // A window lasts from its first read to the next window's first read. The
  // last window of a line ends where that read would be without a stall.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_timing      <= 1'b0;
      window_count       <= '0;
      stat_window_cycles <= '0;
    end else begin
      if (window_first_read) begin
        window_timing <= 1'b1;
        window_count  <= 8'd1;
      end else if (line_end) begin
        window_timing <= 1'b0;
      end else if (window_timing && (window_count != 8'd255)) begin
        window_count <= window_count + 8'd1;
      end

      if ((window_first_read || line_end) && window_timing && (window_count > stat_window_cycles)) begin
        stat_window_cycles <= window_count;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_busy <= 1'b0;
    end else begin
      stat_busy <= (state != LINE_WAIT) || line_present || (drain != 7'd0) || !res_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Read checks
  // ---------------------------------------------------------------------------

  // Every sample read is written and not yet overwritten by the next line.
  // The checks hold only out of reset, since flops start at random values.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (pre_read) begin
        if (same_line) begin
          assert ({1'b0, rd_offset} < {1'b0, wr_count});
        end else begin
          assert (rd_offset >= wr_count);
          assert (rd_offset >= wr_limit);
        end
      end
      if (post_read) begin
        assert (post_index < 12'd1024);
        if (same_line) begin
          assert (post_index[10:0] < wr_count);
        end else begin
          assert (post_index[10:0] >= wr_count);
          assert (post_index[10:0] >= wr_limit);
        end
      end
    end
  end

endmodule
