// ============================================================================
// cordic_phase.sv : lag phases by CORDIC vectoring, one lane a cycle
// ============================================================================

module cordic_phase #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   start,
  input  logic [LANES-1:0][37:0] corr_x,
  input  logic [LANES-1:0][37:0] corr_y,

  output logic [LANES-1:0]       phi_valid,
  output logic [LANES-1:0][11:0] phi
);

  localparam int LANE_WIDTH = (LANES > 1) ? $clog2(LANES) : 1;

  // ---------------------------------------------------------------------------
  // Lane feed and stage control
  // ---------------------------------------------------------------------------

  // Lane l enters l cycles after start, which is when its accumulator holds
  // the final sum, and reads it there only.
  logic [LANES-1:0] feed;

  assign feed[0] = start;

  if (LANES > 1) begin : g_feed
    logic [LANES-2:0] feed_delay;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        feed_delay <= '0;
      end else begin
        feed_delay <= feed[LANES-2:0];
      end
    end

    assign feed[LANES-1:1] = feed_delay;
  end

  logic [LANE_WIDTH-1:0] feed_lane;

  always_comb begin
    feed_lane = '0;
    for (int l = 0; l < LANES; l++) begin
      if (feed[l]) begin
        feed_lane = LANE_WIDTH'(l);
      end
    end
  end

  // Iterations 0 to 11 over five stages: three, three, two, two and two
  localparam int STAGES = 5;

  function automatic int stage_first(input int stage);
    stage_first = (stage < 2) ? 3 * stage : 2 * stage + 2;
  endfunction

  function automatic int stage_count(input int stage);
    stage_count = (stage < 2) ? 3 : 2;
  endfunction

  // Largest |Y| entering iterations 3, 6, 8 and 10 over every 16-bit input
  // pair, found by exhaustive search: 16384, 2310, 596 and 151. Each later
  // stage forms Y in the width that holds its bound.
  function automatic int stage_y_width(input int stage);
    case (stage)
      0:       stage_y_width = 18;
      1:       stage_y_width = 16;
      2:       stage_y_width = 13;
      3:       stage_y_width = 11;
      default: stage_y_width = 9;
    endcase
  endfunction

  logic [STAGES:0]                      stage_valid;
  logic [STAGES:0][LANE_WIDTH-1:0]      stage_lane;
  logic                                 norm_valid;
  logic [LANE_WIDTH-1:0]                norm_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_valid  <= 1'b0;
      norm_lane   <= '0;
      stage_valid <= '0;
      stage_lane  <= '0;
      phi_valid   <= '0;
    end else begin
      norm_valid  <= |feed;
      norm_lane   <= feed_lane;
      stage_valid <= {stage_valid[STAGES-1:0], norm_valid};
      stage_lane  <= {stage_lane[STAGES-1:0], norm_lane};
      for (int l = 0; l < LANES; l++) begin
        phi_valid[l] <= stage_valid[STAGES-1] && (stage_lane[STAGES-1] == LANE_WIDTH'(l));
      end
    end
  end

  logic [STAGES-1:0] stage_enable;
  logic [STAGES-1:0] stage_clk;

  assign stage_enable = {stage_valid[STAGES-2:0], norm_valid};

  for (genvar s = 0; s < STAGES; s++) begin : g_gate
    clock_gate u_gate (
      .clk     (clk),
      .enable  (stage_enable[s]),
      .scan_en (scan_en),
      .gclk    (stage_clk[s])
    );
  end

  // ---------------------------------------------------------------------------
  // Normalization to 16 bits and half-plane turn, one unit per lane
  // ---------------------------------------------------------------------------

  // The magnitudes and the exponent take one cycle and the shift and the
  // half-plane turn the next, since together they missed the period after
  // placement. Each lane has its own exponent unit so that the lane select
  // sits at the end of the path through the magnitudes.
  logic [LANES-1:0][4:0] lane_exponent;

  for (genvar l = 0; l < LANES; l++) begin : g_norm
    logic signed [37:0] value_x;
    logic signed [37:0] value_y;
    logic        [37:0] magnitude_x;
    logic        [37:0] magnitude_y;
    logic        [5:0]  length;

    assign value_x     = corr_x[l];
    assign value_y     = corr_y[l];
    assign magnitude_x = value_x[37] ? 38'(-value_x) : value_x;
    assign magnitude_y = value_y[37] ? 38'(-value_y) : value_y;

    bit_length #(
      .WIDTH        (38),
      .LENGTH_WIDTH (6)
    ) u_length (
      .value  (magnitude_x | magnitude_y),
      .length (length)
    );

    assign lane_exponent[l] = (length > 6'd15) ? 5'(length - 6'd15) : 5'd0;
  end

  logic norm_clk;

  clock_gate u_norm_gate (
    .clk     (clk),
    .enable  (|feed),
    .scan_en (scan_en),
    .gclk    (norm_clk)
  );

  logic signed [37:0] norm_x;
  logic signed [37:0] norm_y;
  logic        [4:0]  norm_exponent;

  always_ff @(posedge norm_clk) begin
    norm_x        <= corr_x[feed_lane];
    norm_y        <= corr_y[feed_lane];
    norm_exponent <= lane_exponent[feed_lane];
  end

  logic signed [37:0] shifted_x;
  logic signed [37:0] shifted_y;
  logic signed [17:0] small_x;
  logic signed [17:0] small_y;
  logic signed [17:0] turn_x;
  logic signed [17:0] turn_y;
  logic signed [17:0] turn_z;

  assign shifted_x = norm_x >>> norm_exponent;
  assign shifted_y = norm_y >>> norm_exponent;
  assign small_x   = 18'(signed'(shifted_x[15:0]));
  assign small_y   = 18'(signed'(shifted_y[15:0]));

  always_comb begin
    if (small_x[17]) begin
      turn_x = -small_x;
      turn_y = -small_y;
      turn_z = small_y[17] ? -18'sd32768 : 18'sd32768;
    end else begin
      turn_x = small_x;
      turn_y = small_y;
      turn_z = '0;
    end
  end

  logic unused_shifted;
  assign unused_shifted = ^{shifted_x[37:16], shifted_y[37:16]};

  // ---------------------------------------------------------------------------
  // Iterations
  // ---------------------------------------------------------------------------

  logic signed [17:0] final_x;
  logic signed [17:0] final_y;
  logic signed [17:0] final_z;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic signed [17:0] held_x;
    logic signed [17:0] held_y;
    logic signed [17:0] held_z;
    logic signed [17:0] next_x;
    logic signed [17:0] next_y;
    logic signed [17:0] next_z;
    logic               z_lsb;

    if (s == 0) begin : g_first
      always_ff @(posedge stage_clk[s]) begin
        held_x <= turn_x;
        held_y <= turn_y;
        held_z <= turn_z;
      end

      // Even start angle
      always_ff @(posedge clk) begin
        if (rst_n && stage_enable[s]) begin
          assert (turn_z[0] == z_lsb)
            else $error("start angle of the CORDIC is odd");
        end
      end
    end else begin : g_later
      always_ff @(posedge stage_clk[s]) begin
        held_x       <= g_stage[s-1].next_x;
        held_y       <= g_stage[s-1].next_y;
        held_z[17:1] <= g_stage[s-1].next_z[17:1];
      end

      // The LSB of z is the same for every sample (1, 1, 1 and 0 entering
      // stages 1 to 4), so it is tied instead of held. Synthesis removes such a
      // flop, and the netlist would then no longer match the RTL.
      assign held_z[0] = z_lsb;

      // Checks hold only out of reset, since flops start at random values in simulation.
      always_ff @(posedge clk) begin
        if (rst_n && stage_enable[s]) begin
          assert (g_stage[s-1].next_z[0] == z_lsb)
            else $error("z LSB entering CORDIC stage %0d is not constant", s);
        end
      end
    end

    cordic_stage #(
      .FIRST   (stage_first(s)),
      .COUNT   (stage_count(s)),
      .Y_WIDTH (stage_y_width(s))
    ) u_stage (
      .x_in  (held_x),
      .y_in  (held_y),
      .z_in  (held_z),
      .x_out (next_x),
      .y_out (next_y),
      .z_out (next_z),
      .z_lsb (z_lsb)
    );
  end

  assign final_x = g_stage[STAGES-1].next_x;
  assign final_y = g_stage[STAGES-1].next_y;
  assign final_z = g_stage[STAGES-1].next_z;

  // ---------------------------------------------------------------------------
  // Rounding to 12 bits, 2048 = pi
  // ---------------------------------------------------------------------------

  logic signed [17:0] rounded;
  assign rounded = final_z + 18'sd8;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_ff @(posedge clk) begin
      if (stage_valid[STAGES-1] && (stage_lane[STAGES-1] == LANE_WIDTH'(l))) begin
        phi[l] <= rounded[15:4];
      end
    end
  end

  logic unused_final;
  assign unused_final = ^{final_x, final_y, rounded[17:16], rounded[3:0]};

endmodule
