// ============================================================================
// quality.sv : quality test in the loop, normalized quality
// ============================================================================

module quality (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [37:0] corr_i,
  input  logic [37:0] corr_q,
  input  logic [36:0] epre,
  input  logic [36:0] epost,
  input  logic [15:0] thresh,
  input  logic        win_done,

  output logic        q_pass,
  output logic        q_valid,
  output logic [15:0] q_value
);

  // ---------------------------------------------------------------------------
  // Stage control
  // ---------------------------------------------------------------------------

  // Two multipliers are shared over three cycles: one squares cI then cQ, the
  // other forms mp mq and then T2 times each half of it.
  // The exponents are found in the start cycle and the shifts use them a
  // cycle later, since both in one cycle missed the period after placement.
  // The sums stay in their accumulators until the next pass begins.
  logic       begin_pass;
  logic [4:0] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      begin_pass  <= 1'b0;
      stage_valid <= '0;
    end else begin
      begin_pass  <= start;
      stage_valid <= {stage_valid[3:0], begin_pass};
    end
  end

  logic [4:0] stage_enable;
  logic [4:0] stage_clk;

  assign stage_enable = {stage_valid[3:0], begin_pass};

  for (genvar s = 0; s < 5; s++) begin : g_gate
    clock_gate u_gate (
      .clk     (clk),
      .enable  (stage_enable[s]),
      .scan_en (scan_en),
      .gclk    (stage_clk[s])
    );
  end

  // ---------------------------------------------------------------------------
  // Mantissas and exponents
  // ---------------------------------------------------------------------------

  logic [37:0] magnitude_i;
  logic [37:0] magnitude_q;
  logic [5:0]  length_c;
  logic [5:0]  length_pre;
  logic [5:0]  length_post;

  assign magnitude_i = corr_i[37] ? 38'(-corr_i) : corr_i;
  assign magnitude_q = corr_q[37] ? 38'(-corr_q) : corr_q;

  bit_length #(
    .WIDTH        (38),
    .LENGTH_WIDTH (6)
  ) u_length_c (
    .value  (magnitude_i | magnitude_q),
    .length (length_c)
  );

  bit_length #(
    .WIDTH        (37),
    .LENGTH_WIDTH (6)
  ) u_length_pre (
    .value  (epre),
    .length (length_pre)
  );

  bit_length #(
    .WIDTH        (37),
    .LENGTH_WIDTH (6)
  ) u_length_post (
    .value  (epost),
    .length (length_post)
  );

  logic       exponent_clk;
  logic [4:0] exponent_c;
  logic [4:0] exponent_pre;
  logic [4:0] exponent_post;

  clock_gate u_exponent_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (exponent_clk)
  );

  always_ff @(posedge exponent_clk) begin
    exponent_c    <= (length_c > 6'd16) ? 5'(length_c - 6'd16) : 5'd0;
    exponent_pre  <= (length_pre > 6'd16) ? 5'(length_pre - 6'd16) : 5'd0;
    exponent_post <= (length_post > 6'd16) ? 5'(length_post - 6'd16) : 5'd0;
  end

  logic [37:0] shifted_i;
  logic [37:0] shifted_q;
  logic [36:0] shifted_pre;
  logic [36:0] shifted_post;

  assign shifted_i    = magnitude_i >> exponent_c;
  assign shifted_q    = magnitude_q >> exponent_c;
  assign shifted_pre  = epre >> exponent_pre;
  assign shifted_post = epost >> exponent_post;

  // The shift that turns LHS into LHS * 2^j, offset by 10 so that it is never
  // negative: j + 10 = 2 ec + 42 - ep - eq, from 0 to 86.
  logic [6:0] shift_now;
  assign shift_now = 7'({exponent_c, 1'b0}) + 7'd42 - 7'(exponent_pre) - 7'(exponent_post);

  logic [15:0] mant_q;
  logic [6:0]  numerator_shift;
  logic        energies_nonzero;

  always_ff @(posedge stage_clk[0]) begin
    mant_q           <= shifted_q[15:0];
    numerator_shift  <= shift_now;
    energies_nonzero <= (epre != 37'd0) && (epost != 37'd0);
  end

  logic unused_shifted;
  assign unused_shifted = ^{shifted_i[37:16], shifted_q[37:16], shifted_pre[36:16], shifted_post[36:16]};

  // ---------------------------------------------------------------------------
  // Shared multipliers
  // ---------------------------------------------------------------------------

  // The square is summed from its own partial products, each pair u_i u_j
  // once at 2^(i+j+1) and the diagonal u_i at 2^2i, about half the rows of a
  // product. The neighbour pair u_(i-1) u_i falls in column 2i with u_i, and
  // the two add up to u_i !u_(i-1) there and u_i u_(i-1) in the column above.
  function automatic logic [31:0] square_of(input logic [15:0] value);
    logic [31:0] diagonal;

    diagonal    = '0;
    diagonal[0] = value[0];
    for (int i = 1; i < 16; i++) begin
      diagonal[2 * i]     = value[i] && !value[i - 1];
      diagonal[2 * i + 1] = value[i] && value[i - 1];
    end

    square_of = diagonal;
    for (int i = 0; i < 14; i++) begin
      square_of = square_of + ({32{value[i]}} & (32'(value >> (i + 2)) << (2 * i + 3)));
    end
  endfunction

  // The operands are registers that change between uses, so no select sits
  // in front of either multiplier. The right operand of the second use is
  // the low half of the product just formed.
  logic [15:0] square_operand;
  logic [15:0] product_left;
  logic [15:0] product_right;
  logic [31:0] square;
  logic [31:0] product;
  logic [31:0] energy_product;
  logic        operand_clk;

  clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (begin_pass || stage_valid[0] || stage_valid[1]),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (begin_pass) begin
      square_operand <= shifted_i[15:0];
      product_left   <= shifted_pre[15:0];
      product_right  <= shifted_post[15:0];
    end else if (stage_valid[0]) begin
      square_operand <= mant_q;
      product_left   <= thresh;
      product_right  <= product[15:0];
    end else begin
      product_right  <= energy_product[31:16];
    end
  end

  assign square  = square_of(square_operand);
  assign product = product_left * product_right;

  // ---------------------------------------------------------------------------
  // Products over three cycles
  // ---------------------------------------------------------------------------

  logic [31:0] square_i;
  logic [31:0] square_q;
  logic [31:0] rhs_low;
  logic [31:0] rhs_high;
  logic [32:0] lhs;
  logic [6:0]  lhs_shift;

  always_ff @(posedge stage_clk[1]) begin
    square_i       <= square;
    energy_product <= product;
  end

  always_ff @(posedge stage_clk[2]) begin
    square_q <= square;
    rhs_low  <= product;
  end

  always_ff @(posedge stage_clk[3]) begin
    lhs       <= 33'(square_i) + 33'(square_q);
    rhs_high  <= product;
    lhs_shift <= numerator_shift;
  end

  // ---------------------------------------------------------------------------
  // RHS and N = floor(LHS * 2^j)
  // ---------------------------------------------------------------------------

  // N is needed exactly only below 2^64; above that the test passes and the
  // quality saturates, so an overflow flag stands in for the upper bits.
  logic [5:0]  length_lhs;
  logic [7:0]  top_bit;
  logic [73:0] numerator_wide;
  logic        overflow_now;

  bit_length #(
    .WIDTH        (33),
    .LENGTH_WIDTH (6)
  ) u_length_lhs (
    .value  (lhs),
    .length (length_lhs)
  );

  assign top_bit        = 8'(length_lhs) + 8'(lhs_shift);
  assign overflow_now   = (lhs != 33'd0) && (top_bit > 8'd74);
  assign numerator_wide = 74'(lhs) << lhs_shift;

  logic [47:0] rhs;
  logic [63:0] numerator;
  logic        numerator_overflow;

  always_ff @(posedge stage_clk[4]) begin
    rhs                <= 48'(rhs_low) + {rhs_high, 16'd0};
    numerator          <= numerator_wide[73:10];
    numerator_overflow <= overflow_now;
  end

  logic unused_wide;
  assign unused_wide = ^numerator_wide[9:0];

  // ---------------------------------------------------------------------------
  // Test: LHS * 2^k >= RHS is N >= RHS * 2^16
  // ---------------------------------------------------------------------------

  logic saturate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_pass   <= 1'b0;
      saturate <= 1'b0;
    end else if (stage_valid[4]) begin
      q_pass   <= energies_nonzero && (numerator_overflow || (numerator >= {rhs, 16'd0}));
      saturate <= numerator_overflow || (numerator[63:32] >= energy_product);
    end
  end

  // ---------------------------------------------------------------------------
  // Normalized quality: floor(sqrt(min(floor(N / (mp mq)), 2^32 - 1)))
  // ---------------------------------------------------------------------------

  logic        divide_done;
  logic [31:0] quotient;

  serial_divider #(
    .DIVISOR_WIDTH  (32),
    .QUOTIENT_WIDTH (32),
    .STEPS          (2)
  ) u_divider (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (win_done),
    .remainder_init (numerator[63:32]),
    .dividend_low   (numerator[31:0]),
    .divisor        (energy_product),
    .done           (divide_done),
    .quotient       (quotient)
  );

  logic        result_zero;
  logic        result_saturate;
  logic        root_done;
  logic [15:0] root;

  always_ff @(posedge clk) begin
    if (win_done) begin
      result_zero     <= !energies_nonzero;
      result_saturate <= saturate;
    end
  end

  integer_sqrt u_sqrt (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (divide_done),
    .radicand (result_saturate ? 32'hFFFF_FFFF : quotient),
    .done     (root_done),
    .root     (root)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
    end else begin
      q_valid <= root_done;
    end
  end

  always_ff @(posedge clk) begin
    if (root_done) begin
      q_value <= result_zero ? 16'd0 : root;
    end
  end

endmodule
