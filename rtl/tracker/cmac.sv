// ============================================================================
// cmac.sv : complex multiply-accumulate of one lag
// ============================================================================

module cmac (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [31:0]        op_pre,
  input  logic [31:0]        op_post,
  input  logic               op_en,
  input  logic               op_first,

  output logic signed [37:0] acc_i,
  output logic signed [37:0] acc_q
);

  // ---------------------------------------------------------------------------
  // Stage control
  // ---------------------------------------------------------------------------

  logic product_valid;
  logic product_first;
  logic sum_valid;
  logic sum_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      sum_valid     <= 1'b0;
      sum_first     <= 1'b0;
    end else begin
      product_valid <= op_en;
      product_first <= op_first;
      sum_valid     <= product_valid;
      sum_first     <= product_first;
    end
  end

  // ---------------------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------------------

  // Pre sample a + jb times the conjugate of post sample c + jd: a and c are
  // the low halves of the operands, b and d the high halves.

  logic product_clk;

  clock_gate u_product_gate (
    .clk     (clk),
    .enable  (op_en),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  // Each product is formed as two 16 x 8 halves on the post component (the
  // high byte signed, the low byte unsigned) and leaves this stage in
  // carry-save form, as a sum word and a carry word, without a
  // carry-propagate adder. A full 16 x 16 product missed the period after
  // placement; the halves, each through a Booth encoder, its fanout tree,
  // the partial products and a 24-bit carry-propagate adder in one cycle,
  // missed it by 1.1 ns after routing.
  //
  // The signed operands enter in offset binary: a = u - 2^15 for the pre
  // component, and h = v - 2^7 for a high byte (a low byte is v itself).
  // Then a h = u v - o u - 2^15 v + 2^15 o, with o = 2^7 for a high byte and
  // 0 for a low one. A negative row enters inverted, since -x = ~x - (2^w - 1)
  // for a w-bit x. Every row is then non-negative, and their total is
  // a h + K with the constant K below. It stays under 2^25, so two words of
  // 25 bits hold it exactly.
  //
  //   high byte: K = 2^7 (2^16 - 1) + 2^15 (2^8 - 1) - 2^22 = 12,550,016
  //   low byte:  K = 2^15 (2^8 - 1)                       =  8,355,840
  localparam logic [37:0] K_HIGH = 38'd12550016;
  localparam logic [37:0] K_LOW  = 38'd8355840;

  // 3:2 compressor on 25-bit words: [0] sum, [1] carry. With non-negative
  // inputs whose total is under 2^25, no carry leaves the word.
  function automatic logic [1:0][24:0] compress_row(input logic [24:0] a,
                                                    input logic [24:0] b,
                                                    input logic [24:0] c);
    compress_row[0] = a ^ b ^ c;
    compress_row[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Partial-product rows of a 16 x 8 half, reduced in five levels of
  // compressors to two words. u is the pre component in offset binary, v
  // the post byte (in offset binary for a high byte).
  function automatic logic [1:0][24:0] half_product(input logic [15:0] u,
                                                    input logic [7:0]  v,
                                                    input logic        high);
    logic [9:0][24:0] row;
    logic [1:0][24:0] first_a;
    logic [1:0][24:0] first_b;
    logic [1:0][24:0] first_c;
    logic [1:0][24:0] second_a;
    logic [1:0][24:0] second_b;
    logic [1:0][24:0] third;
    logic [1:0][24:0] fourth;

    for (int k = 0; k < 8; k++) begin
      row[k] = {9'd0, {16{v[k]}} & u} << k;
    end
    row[8] = high ? {2'd0, ~u, 7'd0} : 25'd0;
    row[9] = {2'd0, ~v, 15'd0};

    first_a      = compress_row(row[0], row[1], row[2]);
    first_b      = compress_row(row[3], row[4], row[5]);
    first_c      = compress_row(row[6], row[7], row[8]);
    second_a     = compress_row(first_a[0], first_a[1], first_b[0]);
    second_b     = compress_row(first_b[1], first_c[0], first_c[1]);
    third        = compress_row(second_a[0], second_a[1], second_b[0]);
    fourth       = compress_row(third[0], third[1], second_b[1]);
    half_product = compress_row(fourth[0], fourth[1], row[9]);
  endfunction

  logic [15:0] pre_i_offset;
  logic [15:0] pre_q_offset;
  logic [7:0]  post_i_high;
  logic [7:0]  post_i_low;
  logic [7:0]  post_q_high;
  logic [7:0]  post_q_low;

  assign pre_i_offset = {~op_pre[15], op_pre[14:0]};
  assign pre_q_offset = {~op_pre[31], op_pre[30:16]};
  assign post_i_high  = {~op_post[15], op_post[14:8]};
  assign post_i_low   = op_post[7:0];
  assign post_q_high  = {~op_post[31], op_post[30:24]};
  assign post_q_low   = op_post[23:16];

  logic [1:0][24:0] product_ac_high;
  logic [1:0][24:0] product_ac_low;
  logic [1:0][24:0] product_bd_high;
  logic [1:0][24:0] product_bd_low;
  logic [1:0][24:0] product_bc_high;
  logic [1:0][24:0] product_bc_low;
  logic [1:0][24:0] product_ad_high;
  logic [1:0][24:0] product_ad_low;

  always_ff @(posedge product_clk) begin
    product_ac_high <= half_product(pre_i_offset, post_i_high, 1'b1);
    product_ac_low  <= half_product(pre_i_offset, post_i_low, 1'b0);
    product_bd_high <= half_product(pre_q_offset, post_q_high, 1'b1);
    product_bd_low  <= half_product(pre_q_offset, post_q_low, 1'b0);
    product_bc_high <= half_product(pre_q_offset, post_i_high, 1'b1);
    product_bc_low  <= half_product(pre_q_offset, post_i_low, 1'b0);
    product_ad_high <= half_product(pre_i_offset, post_q_high, 1'b1);
    product_ad_low  <= half_product(pre_i_offset, post_q_low, 1'b0);
  end

  // ---------------------------------------------------------------------------
  // Pair sums
  // ---------------------------------------------------------------------------

  // The pair sums leave this stage in carry-save form too, as a sum word and
  // a carry word whose total modulo 2^38 is the pair sum, and the
  // accumulator adds both. A product is its two words less its K, the high
  // half weighted 2^8. The in-phase sum takes its eight words and one
  // constant, -2 (2^8 K_HIGH + K_LOW). The quadrature sum subtracts a d: its
  // four words enter inverted, and their four ones and the two constants,
  // which cancel, leave the constant 4. The arithmetic is exact modulo 2^38,
  // as the accumulator's is.

  // 3:2 compressor on 38-bit words: [0] sum, [1] carry
  function automatic logic [1:0][37:0] compress(input logic [37:0] a,
                                                input logic [37:0] b,
                                                input logic [37:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Nine terms to two in four levels of compressors
  function automatic logic [1:0][37:0] reduce(input logic [8:0][37:0] term);
    logic [1:0][37:0] first_a;
    logic [1:0][37:0] first_b;
    logic [1:0][37:0] first_c;
    logic [1:0][37:0] second_a;
    logic [1:0][37:0] second_b;
    logic [1:0][37:0] third;

    first_a  = compress(term[0], term[1], term[2]);
    first_b  = compress(term[3], term[4], term[5]);
    first_c  = compress(term[6], term[7], term[8]);
    second_a = compress(first_a[0], first_a[1], first_b[0]);
    second_b = compress(first_b[1], first_c[0], first_c[1]);
    third    = compress(second_a[0], second_a[1], second_b[0]);
    reduce   = compress(third[0], third[1], second_b[1]);
  endfunction

  logic [8:0][37:0] term_i;
  logic [8:0][37:0] term_q;

  for (genvar w = 0; w < 2; w++) begin : g_term
    assign term_i[4 * w]     = 38'(product_ac_high[w]) << 8;
    assign term_i[4 * w + 1] = 38'(product_ac_low[w]);
    assign term_i[4 * w + 2] = 38'(product_bd_high[w]) << 8;
    assign term_i[4 * w + 3] = 38'(product_bd_low[w]);
    assign term_q[4 * w]     = 38'(product_bc_high[w]) << 8;
    assign term_q[4 * w + 1] = 38'(product_bc_low[w]);
    assign term_q[4 * w + 2] = ~(38'(product_ad_high[w]) << 8);
    assign term_q[4 * w + 3] = ~38'(product_ad_low[w]);
  end

  assign term_i[8] = -(((K_HIGH << 8) + K_LOW) << 1);
  assign term_q[8] = 38'd4;

  logic sum_clk;

  clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (product_valid),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  logic [1:0][37:0] pair_i;
  logic [1:0][37:0] pair_q;

  assign pair_i = reduce(term_i);
  assign pair_q = reduce(term_q);

  // Bits 35 to 37 of each sum word are 1 for any terms: the constant term's
  // ones reach them, and no compressor below bit 35 carries into them.
  // Only bits 0 to 34 of the sum words are registered, and the carry words
  // whole.
  logic [34:0] sum_i;
  logic [34:0] sum_q;
  logic [37:0] carry_i;
  logic [37:0] carry_q;

  always_ff @(posedge sum_clk) begin
    sum_i   <= pair_i[0][34:0];
    sum_q   <= pair_q[0][34:0];
    carry_i <= pair_i[1];
    carry_q <= pair_q[1];
  end

  // ---------------------------------------------------------------------------
  // Accumulators
  // ---------------------------------------------------------------------------

  logic acc_clk;

  clock_gate u_acc_gate (
    .clk     (clk),
    .enable  (sum_valid),
    .scan_en (scan_en),
    .gclk    (acc_clk)
  );

  // The first term of a window starts from zero
  logic [37:0]      base_i;
  logic [37:0]      base_q;
  logic [1:0][37:0] next_i;
  logic [1:0][37:0] next_q;

  assign base_i = sum_first ? 38'd0 : acc_i;
  assign base_q = sum_first ? 38'd0 : acc_q;
  assign next_i = compress(base_i, {3'b111, sum_i}, carry_i);
  assign next_q = compress(base_q, {3'b111, sum_q}, carry_q);

  always_ff @(posedge acc_clk) begin
    acc_i <= next_i[0] + next_i[1];
    acc_q <= next_q[0] + next_q[1];
  end

endmodule
