// ============================================================================
// energy_acc.sv : pre and post window energies
// ============================================================================

module energy_acc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] op_pre,
  input  logic [31:0] op_post,
  input  logic        op_en,
  input  logic        op_first,

  output logic [36:0] epre,
  output logic [36:0] epost
);

  // ---------------------------------------------------------------------------
  // Stage control
  // ---------------------------------------------------------------------------

  logic square_valid;
  logic square_first;
  logic sum_valid;
  logic sum_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_first <= 1'b0;
      sum_valid    <= 1'b0;
      sum_first    <= 1'b0;
    end else begin
      square_valid <= op_en;
      square_first <= op_first;
      sum_valid    <= square_valid;
      sum_first    <= square_first;
    end
  end

  // ---------------------------------------------------------------------------
  // Squares
  // ---------------------------------------------------------------------------

  // Each square is summed from its own partial products, about half the rows
  // of a general product, with each neighbour pair folded into the diagonal.
  // The sign bit weighs -2^15, so x^2 = u^2 - s u 2^16 + s 2^30 for the low
  // bits u and the sign s. The negative term enters as the inverted u plus
  // s 2^16, and 31 bits are exact since x^2 is at most 2^30.
  function automatic logic [30:0] square(input logic [15:0] sample);
    logic [14:0] low;
    logic        sign;
    logic [30:0] diagonal;

    low  = sample[14:0];
    sign = sample[15];

    diagonal    = '0;
    diagonal[0] = low[0];
    for (int i = 1; i < 15; i++) begin
      diagonal[2 * i]     = low[i] && !low[i - 1];
      diagonal[2 * i + 1] = low[i] && low[i - 1];
    end
    diagonal[30] = sign;

    square = diagonal + ({31{sign}} & {~low, 16'd0}) + {14'd0, sign, 16'd0};
    for (int i = 0; i < 13; i++) begin
      square = square + ({31{low[i]}} & (31'(low >> (i + 2)) << (2 * i + 3)));
    end
  endfunction

  logic square_clk;

  clock_gate u_square_gate (
    .clk     (clk),
    .enable  (op_en),
    .scan_en (scan_en),
    .gclk    (square_clk)
  );

  logic [30:0] square_pre_i;
  logic [30:0] square_pre_q;
  logic [30:0] square_post_i;
  logic [30:0] square_post_q;

  always_ff @(posedge square_clk) begin
    square_pre_i  <= square(op_pre[15:0]);
    square_pre_q  <= square(op_pre[31:16]);
    square_post_i <= square(op_post[15:0]);
    square_post_q <= square(op_post[31:16]);
  end

  // ---------------------------------------------------------------------------
  // Sample energies
  // ---------------------------------------------------------------------------

  logic sum_clk;

  clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (square_valid),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  logic [31:0] sum_pre;
  logic [31:0] sum_post;

  always_ff @(posedge sum_clk) begin
    sum_pre  <= 32'(square_pre_i) + 32'(square_pre_q);
    sum_post <= 32'(square_post_i) + 32'(square_post_q);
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

  always_ff @(posedge acc_clk) begin
    epre  <= (sum_first ? 37'd0 : epre) + 37'(sum_pre);
    epost <= (sum_first ? 37'd0 : epost) + 37'(sum_post);
  end

endmodule
