// ============================================================================
// cordic_stage.sv : vectoring iterations of one pipeline stage
// ============================================================================

module cordic_stage #(
  parameter int FIRST   = 0,
  parameter int COUNT   = 3,
  parameter int Y_WIDTH = 18
) (
  input  logic signed [17:0] x_in,
  input  logic signed [17:0] y_in,
  input  logic signed [17:0] z_in,
  output logic signed [17:0] x_out,
  output logic signed [17:0] y_out,
  output logic signed [17:0] z_out,
  output logic               z_lsb
);

  // atan(2^-i) in units of pi / 32768
  function automatic logic signed [17:0] angle(input int iteration);
    case (iteration)
      0:       angle = 18'sd8192;
      1:       angle = 18'sd4836;
      2:       angle = 18'sd2555;
      3:       angle = 18'sd1297;
      4:       angle = 18'sd651;
      5:       angle = 18'sd326;
      6:       angle = 18'sd163;
      7:       angle = 18'sd81;
      8:       angle = 18'sd41;
      9:       angle = 18'sd20;
      10:      angle = 18'sd10;
      default: angle = 18'sd5;
    endcase
  endfunction

  // The start angle is even and each iteration adds or subtracts its angle,
  // so the LSB of z entering iteration FIRST is the parity of the angles
  // before it, whatever the data.
  function automatic logic entry_lsb(input int iteration);
    entry_lsb = 1'b0;
    for (int i = 0; i < iteration; i++) begin
      entry_lsb = entry_lsb ^ 1'(angle(i));
    end
  endfunction

  assign z_lsb = entry_lsb(FIRST);

  // Y is formed in Y_WIDTH bits. This is exact when every Y of the stage
  // fits, which holds for the widths that cordic_phase gives each stage.
  always_comb begin
    logic signed [17:0]        x;
    logic signed [Y_WIDTH-1:0] y;
    logic signed [17:0]        z;
    logic signed [Y_WIDTH-1:0] x_shift;
    logic signed [17:0]        y_shift;

    x = x_in;
    y = Y_WIDTH'(y_in);
    z = z_in;
    for (int n = 0; n < COUNT; n++) begin
      x_shift = Y_WIDTH'(x >>> (FIRST + n));
      y_shift = 18'(y >>> (FIRST + n));
      if (!y[Y_WIDTH-1]) begin
        x = x + y_shift;
        y = y - x_shift;
        z = z + angle(FIRST + n);
      end else begin
        x = x - y_shift;
        y = y + x_shift;
        z = z - angle(FIRST + n);
      end
    end
    x_out = x;
    y_out = 18'(y);
    z_out = z;
  end

  logic unused_y;
  assign unused_y = ^y_in;

endmodule
