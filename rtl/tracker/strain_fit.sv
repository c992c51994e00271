// ============================================================================
// strain_fit.sv : weighted least-squares slope over eight windows
// ============================================================================

module strain_fit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fit_start,
  input  logic        fit_emit,
  input  logic [15:0] fit_disp,
  input  logic [15:0] fit_quality,

  output logic        fit_valid,
  output logic [31:0] fit_value
);

  // ---------------------------------------------------------------------------
  // Window history
  // ---------------------------------------------------------------------------

  // Entry 0 holds the newest window of the fit and entry 7 the oldest. During
  // the sums the history rotates once through entry 7, which feeds the
  // multiplier without a read multiplexer and is back in place afterwards.
  // The entries are packed so that synthesis keeps them as plain flops under
  // their own names. Unpacked, they were mapped as a memory of paired entries
  // that no longer matched the RTL register by register.
  logic [7:0][15:0] history_disp;
  logic [7:0][15:0] history_quality;
  logic             history_clk;
  logic             rotate;

  clock_gate u_history_gate (
    .clk     (clk),
    .enable  (fit_start || rotate),
    .scan_en (scan_en),
    .gclk    (history_clk)
  );

  always_ff @(posedge history_clk) begin
    for (int e = 1; e < 8; e++) begin
      history_disp[e]    <= history_disp[e - 1];
      history_quality[e] <= history_quality[e - 1];
    end
    if (fit_start) begin
      history_disp[0]    <= fit_disp;
      history_quality[0] <= fit_quality;
    end else begin
      history_disp[0]    <= history_disp[7];
      history_quality[0] <= history_quality[7];
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencing
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    SUMS,
    PRODUCTS,
    DIVIDE
  } fit_state_t;

  localparam int SUM_CYCLES     = 9;
  localparam int PRODUCT_CYCLES = 12;

  fit_state_t  state;
  logic [3:0]  step;
  logic        divide_start;
  logic        divide_done;
  logic        zero_slope;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      step         <= 4'd0;
      divide_start <= 1'b0;
    end else begin
      divide_start <= 1'b0;
      case (state)
        IDLE: begin
          if (fit_start && fit_emit) begin
            state <= SUMS;
            step  <= 4'd0;
          end
        end
        SUMS: begin
          step <= step + 4'd1;
          if (step == 4'(SUM_CYCLES - 1)) begin
            state <= PRODUCTS;
            step  <= 4'd0;
          end
        end
        PRODUCTS: begin
          step <= step + 4'd1;
          if (step == 4'(PRODUCT_CYCLES - 1)) begin
            state        <= DIVIDE;
            divide_start <= 1'b1;
          end
        end
        DIVIDE: begin
          if (divide_done || (divide_start && zero_slope)) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Weighted sums
  // ---------------------------------------------------------------------------

  // The windows reach the multiplier oldest first, so the sums are taken over
  // the reflected position u = 7 - x, from u = 7 down to u = 0. Running sums
  // of running sums give the u and u^2 weights without a multiply by u:
  //   sum_q  = sum q              sum_qx  = sum q u
  //   sum_q3 = sum q u (u + 1) / 2, so sum q u^2 = 2 sum_q3 - sum_qx
  //   sum_qy = sum q y            sum_qxy = sum q u y
  // The reflection leaves den as it is and negates num.
  logic               product_valid;
  logic               product_origin;
  logic [15:0]        product_quality;
  logic signed [31:0] product_qy;
  logic               accumulate_first;
  logic               pipe_clk;

  assign rotate = (state == SUMS) && (step < 4'd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= rotate;
    end
  end

  clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (rotate),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    product_origin   <= (step == 4'd7);
    product_quality  <= history_quality[7];
    product_qy       <= $signed({1'b0, history_quality[7]}) * $signed(history_disp[7]);
    accumulate_first <= (step == 4'd0);
  end

  logic [18:0]        sum_q;
  logic [20:0]        sum_qx;
  logic [23:0]        sum_q3;
  logic signed [34:0] sum_qy;
  logic signed [37:0] sum_qxy;
  logic [18:0]        sum_q_next;
  logic [20:0]        sum_qx_next;
  logic [23:0]        sum_q3_next;
  logic signed [34:0] sum_qy_next;
  logic signed [37:0] sum_qxy_next;

  always_comb begin
    if (accumulate_first) begin
      sum_q_next  = {3'd0, product_quality};
      sum_qy_next = 35'(product_qy);
    end else begin
      sum_q_next  = sum_q + {3'd0, product_quality};
      sum_qy_next = sum_qy + 35'(product_qy);
    end
    if (accumulate_first) begin
      sum_qx_next  = 21'(sum_q_next);
      sum_q3_next  = 24'(sum_q_next);
      sum_qxy_next = 38'(sum_qy_next);
    end else if (product_origin) begin
      sum_qx_next  = sum_qx;
      sum_q3_next  = sum_q3;
      sum_qxy_next = sum_qxy;
    end else begin
      sum_qx_next  = sum_qx + 21'(sum_q_next);
      sum_q3_next  = sum_q3 + 24'(sum_qx_next);
      sum_qxy_next = sum_qxy + 38'(sum_qy_next);
    end
  end

  // ---------------------------------------------------------------------------
  // Numerator and denominator
  // ---------------------------------------------------------------------------

  // num = Sw Sxy - Sx Sy and den = Sw Sxx - Sx^2, both by Horner's rule over
  // radix-4 Booth digits of Sw and Sx, most significant digit first. A
  // negated term is added inverted, and its carry goes into the two low bits
  // that the shift of the accumulator leaves free.
  logic [22:0]        digits_q;
  logic [22:0]        digits_qx;
  logic [23:0]        sum_qxx;
  logic signed [57:0] numerator;
  logic signed [44:0] denominator;
  logic signed [57:0] numerator_next;
  logic signed [44:0] denominator_next;
  logic [2:0]         booth_q;
  logic [2:0]         booth_qx;
  logic [1:0]         carry;
  logic signed [57:0] multiple_qxy;
  logic signed [57:0] multiple_qy;
  logic signed [44:0] multiple_qxx;
  logic signed [44:0] multiple_qx;

  // Digit -2 b2 + b1 + b0 as {negative, double, single}
  function automatic logic [2:0] booth(input logic [2:0] bits);
    booth[2] = bits[2] && !(bits[1] && bits[0]);
    booth[1] = (bits == 3'b011) || (bits == 3'b100);
    booth[0] = bits[1] ^ bits[0];
  endfunction

  assign booth_q  = booth(digits_q[22:20]);
  assign booth_qx = booth(digits_qx[22:20]);

  always_comb begin
    multiple_qxy = '0;
    multiple_qxx = '0;
    multiple_qy  = '0;
    multiple_qx  = '0;
    if (booth_q[1]) begin
      multiple_qxy = 58'(sum_qxy) <<< 1;
      multiple_qxx = {20'd0, sum_qxx, 1'b0};
    end else if (booth_q[0]) begin
      multiple_qxy = 58'(sum_qxy);
      multiple_qxx = {21'd0, sum_qxx};
    end
    if (booth_qx[1]) begin
      multiple_qy = 58'(sum_qy) <<< 1;
      multiple_qx = {23'd0, sum_qx, 1'b0};
    end else if (booth_qx[0]) begin
      multiple_qy = 58'(sum_qy);
      multiple_qx = {24'd0, sum_qx};
    end
  end

  assign carry = {booth_q[2] && !booth_qx[2], booth_q[2] ^ !booth_qx[2]};

  assign numerator_next = ((numerator <<< 2) | 58'(carry))
                        + (booth_q[2] ? ~multiple_qxy : multiple_qxy)
                        + (booth_qx[2] ? multiple_qy : ~multiple_qy);

  assign denominator_next = ((denominator <<< 2) | 45'(carry))
                          + (booth_q[2] ? ~multiple_qxx : multiple_qxx)
                          + (booth_qx[2] ? multiple_qx : ~multiple_qx);

  logic work_clk;

  clock_gate u_work_gate (
    .clk     (clk),
    .enable  (product_valid || (state == PRODUCTS)),
    .scan_en (scan_en),
    .gclk    (work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (product_valid) begin
      sum_q   <= sum_q_next;
      sum_qx  <= sum_qx_next;
      sum_q3  <= sum_q3_next;
      sum_qy  <= sum_qy_next;
      sum_qxy <= sum_qxy_next;
    end else if (step == 4'd0) begin
      digits_q    <= {3'd0, sum_q, 1'b0};
      digits_qx   <= {1'd0, sum_qx, 1'b0};
      sum_qxx     <= {sum_q3[22:0], 1'b0} - {3'd0, sum_qx};
      numerator   <= '0;
      denominator <= '0;
    end else begin
      digits_q    <= {digits_q[20:0], 2'b00};
      digits_qx   <= {digits_qx[20:0], 2'b00};
      numerator   <= numerator_next;
      denominator <= denominator_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Division
  // ---------------------------------------------------------------------------

  // Every pairwise slope is at most 65535 in magnitude, so |num| <= 65535 den
  // and the quotient |num| 4096 / den stays below 2^28. The 32-bit saturation
  // can never be reached, and 28 quotient bits starting from |num| >> 16 are
  // exact.
  logic        negative;
  logic [56:0] magnitude;
  logic [27:0] quotient;

  assign magnitude  = numerator[57] ? 57'(-numerator) : 57'(numerator);
  assign zero_slope = (denominator == '0);

  // Sign of the slope, taken from the reflected numerator
  always_ff @(posedge clk) begin
    if (divide_start) begin
      negative <= !numerator[57];
    end
  end

  serial_divider #(
    .DIVISOR_WIDTH  (43),
    .QUOTIENT_WIDTH (28),
    .STEPS          (2)
  ) u_divider (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (divide_start && !zero_slope),
    .remainder_init ({2'b00, magnitude[56:16]}),
    .dividend_low   ({magnitude[15:0], 12'd0}),
    .divisor        (denominator[42:0]),
    .done           (divide_done),
    .quotient       (quotient)
  );

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_valid <= 1'b0;
    end else begin
      fit_valid <= (state == DIVIDE) && (divide_done || (divide_start && zero_slope));
    end
  end

  always_ff @(posedge clk) begin
    if (divide_start && zero_slope) begin
      fit_value <= 32'd0;
    end else if (divide_done) begin
      fit_value <= negative ? -{4'd0, quotient} : {4'd0, quotient};
    end
  end

  // Checks hold only out of reset, since flops start at random values in simulation.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (divide_start && !zero_slope) begin
        assert ({2'b00, magnitude[56:16]} < denominator[42:0])
          else $error("strain quotient exceeds 28 bits");
      end
    end
  end

endmodule
