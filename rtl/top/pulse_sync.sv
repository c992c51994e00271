// ============================================================================
// pulse_sync.sv : acknowledged toggle synchronizer for event pulses
// ============================================================================

module pulse_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,

  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  logic src_toggle_q;
  logic src_pending_q;
  logic src_ack;
  logic src_idle;
  logic dst_toggle;
  logic dst_seen_q;
  logic dst_pulse_q;

  // Source toggle, one per event
  // An event that arrives before the previous toggle is acknowledged is
  // merged into one pending toggle, so no toggle is ever too short to be seen.
  assign src_idle = (src_toggle_q == src_ack);

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      src_toggle_q  <= 1'b0;
      src_pending_q <= 1'b0;
    end else if (src_idle) begin
      if (src_pulse || src_pending_q) begin
        src_toggle_q  <= ~src_toggle_q;
        src_pending_q <= 1'b0;
      end
    end else if (src_pulse) begin
      src_pending_q <= 1'b1;
    end
  end

  // Destination edge detect
  sync_2ff u_toggle_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_toggle_q),
    .q     (dst_toggle)
  );

  // The pulse leaves from a flop. dst_toggle and dst_seen_q are cleared with
  // some skew between them, and their XOR would show that skew as a pulse to
  // a consumer on another reset. A flop output only falls at a reset.
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_seen_q  <= 1'b0;
      dst_pulse_q <= 1'b0;
    end else begin
      dst_seen_q  <= dst_toggle;
      dst_pulse_q <= dst_toggle ^ dst_seen_q;
    end
  end

  assign dst_pulse = dst_pulse_q;

  // Acknowledge back to the source
  sync_2ff u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (dst_seen_q),
    .q     (src_ack)
  );

endmodule
