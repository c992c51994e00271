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

  // Pre sample a + jb times the conjugate of post sample c + jd
  logic signed [15:0] pre_i;
  logic signed [15:0] pre_q;

  assign pre_i  = op_pre[15:0];
  assign pre_q  = op_pre[31:16];

  logic product_clk;

  clock_gate u_product_gate (
    .clk     (clk),
    .enable  (op_en),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  // Each product is formed from four 16 x 4 products on the nibbles of the
  // post operand, the top nibble signed and the others unsigned. A full
  // 16 x 16 product missed the period after placement, and two 16 x 8
  // halves still missed it by 1.1 ns after routing (a Booth encoder, its
  // fanout tree, four partial products and a 24-bit carry-propagate adder
  // in one cycle). A 16 x 4 product has three Booth rows.
  logic [3:0][4:0] post_i_nibble;
  logic [3:0][4:0] post_q_nibble;

  for (genvar n = 0; n < 3; n++) begin : g_low_nibble
    assign post_i_nibble[n] = {1'b0, op_post[4 * n +: 4]};
    assign post_q_nibble[n] = {1'b0, op_post[16 + 4 * n +: 4]};
  end

  assign post_i_nibble[3] = {op_post[15], op_post[15:12]};
  assign post_q_nibble[3] = {op_post[31], op_post[31:28]};

  logic [3:0][20:0] product_ac;
  logic [3:0][20:0] product_bd;
  logic [3:0][20:0] product_bc;
  logic [3:0][20:0] product_ad;

  for (genvar n = 0; n < 4; n++) begin : g_nibble_product
    logic signed [20:0] ac;
    logic signed [20:0] bd;
    logic signed [20:0] bc;
    logic signed [20:0] ad;

    assign ac = pre_i * signed'(post_i_nibble[n]);
    assign bd = pre_q * signed'(post_q_nibble[n]);
    assign bc = pre_q * signed'(post_i_nibble[n]);
    assign ad = pre_i * signed'(post_q_nibble[n]);

    always_ff @(posedge product_clk) begin
      product_ac[n] <= ac;
      product_bd[n] <= bd;
      product_bc[n] <= bc;
      product_ad[n] <= ad;
    end
  end

  // ---------------------------------------------------------------------------
  // Pair sums
  // ---------------------------------------------------------------------------

  // The pair sums leave this stage in carry-save form, as a sum word and a
  // carry word whose total modulo 2^38 is the pair sum, and the accumulator
  // adds both. Every term enters sign-extended to the accumulator's 38 bits,
  // so the arithmetic is exact modulo 2^38, as the accumulator's is. The
  // subtracted products of the quadrature sum enter inverted, with their
  // four ones as one constant term.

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

  for (genvar n = 0; n < 4; n++) begin : g_term
    assign term_i[2 * n]     = 38'(signed'(product_ac[n])) << (4 * n);
    assign term_i[2 * n + 1] = 38'(signed'(product_bd[n])) << (4 * n);
    assign term_q[2 * n]     = 38'(signed'(product_bc[n])) << (4 * n);
    assign term_q[2 * n + 1] = ~(38'(signed'(product_ad[n])) << (4 * n));
  end

  assign term_i[8] = 38'd0;
  assign term_q[8] = 38'd4;

  logic sum_clk;

  clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (product_valid),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  logic [1:0][37:0] sum_i;
  logic [1:0][37:0] sum_q;

  always_ff @(posedge sum_clk) begin
    sum_i <= reduce(term_i);
    sum_q <= reduce(term_q);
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
  assign next_i = compress(base_i, sum_i[0], sum_i[1]);
  assign next_q = compress(base_q, sum_q[0], sum_q[1]);

  always_ff @(posedge acc_clk) begin
    acc_i <= next_i[0] + next_i[1];
    acc_q <= next_q[0] + next_q[1];
  end

endmodule
