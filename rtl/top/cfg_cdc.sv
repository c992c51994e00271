// ============================================================================
// cfg_cdc.sv : configuration, status and events between hclk and clk
// ============================================================================

module cfg_cdc #(
  parameter int                      CFG_WIDTH    = 50,
  parameter logic [CFG_WIDTH-1:0]    CFG_RESET    = {16'h0100, 8'h00, 16'h4000, 6'd16, 2'd3, 2'b00},
  parameter int                      STATUS_WIDTH = 49,
  parameter logic [STATUS_WIDTH-1:0] STATUS_RESET = 49'd1
) (
  input  logic                    scan_en,

  // hclk side
  input  logic                    hclk,
  input  logic                    hrst_n,
  input  logic                    hcore_rst_n,
  input  logic [CFG_WIDTH-1:0]    cfg_in,
  input  logic                    cfg_write,
  output logic                    cfg_pending,
  output logic [STATUS_WIDTH-1:0] status_out,
  input  logic                    bist_start_in,
  output logic [3:0]              event_out,

  // clk side
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ahb_rst_n,
  output logic [CFG_WIDTH-1:0]    cfg_out,
  input  logic [STATUS_WIDTH-1:0] status_in,
  output logic                    bist_start_out,
  input  logic [3:0]              event_in
);

  logic [1:0]              hclk_run_q;
  logic                    hcore_run;

  logic                    cfg_req_q;
  logic                    cfg_ack;
  logic                    cfg_busy;
  logic                    cfg_wait_q;
  logic                    cfg_start_q;
  logic                    cfg_hold_clk;
  logic [CFG_WIDTH-1:0]    cfg_hold_q;
  logic                    cfg_req_sync;
  logic                    cfg_seen_q;
  logic                    cfg_load;
  logic                    cfg_core_clk;
  logic [CFG_WIDTH-1:0]    cfg_core_q;

  logic                    status_req_q;
  logic                    status_ack;
  logic                    status_load_q;
  logic                    status_enable;
  logic                    status_clk;
  logic [STATUS_WIDTH-1:0] status_q;
  logic                    status_req_sync;
  logic                    status_seen_q;
  logic                    status_capture;
  logic                    snapshot_clk;
  logic [STATUS_WIDTH-1:0] snapshot_q;

  logic                    bist_wait_q;
  logic                    bist_send;

  // ==========================================================================
  // hclk side after an AHB reset
  // ==========================================================================

  // The acknowledge synchronizers restart from their reset value, so neither
  // handshake starts until they show the clk side again, two edges after the
  // release.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      hclk_run_q <= 2'b00;
    end else begin
      hclk_run_q <= {hclk_run_q[0], 1'b1};
    end
  end

  // ==========================================================================
  // Configuration, hclk to clk
  // ==========================================================================

  // The hold register is loaded with the request toggle and stays still until
  // the acknowledge returns, so the clk side can take it whole. The start is
  // a flop, which an AHB reset clears without a glitch, so the hold register
  // keeps the word in flight through the reset and until the transfer has
  // been acknowledged after the release.
  assign cfg_busy = cfg_req_q ^ cfg_ack;

  // A core reset clears the clk side of the handshake, so the request is
  // cleared here too, on the synchronized core reset, and no transfer starts
  // until the core runs again. A word sent before the reset is then never
  // taken after it, and the first transfer after the release carries the
  // registers as they are then. The core reset's minimum length covers the
  // synchronizer, so the request is back at 0 before the clk side releases.
  // The transfer is repeated until the status copy shows the core running.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      cfg_req_q   <= 1'b0;
      cfg_wait_q  <= 1'b1;
      cfg_start_q <= 1'b0;
    end else begin
      cfg_start_q <= cfg_wait_q & ~cfg_busy & hclk_run_q[1] & hcore_run & ~cfg_start_q;
      if (!hcore_run) begin
        cfg_req_q <= 1'b0;
      end else if (cfg_start_q) begin
        cfg_req_q <= ~cfg_req_q;
      end
      if (cfg_write || status_q[0] || !hcore_run) begin
        cfg_wait_q <= 1'b1;
      end else if (cfg_start_q) begin
        cfg_wait_q <= 1'b0;
      end
    end
  end

  clock_gate u_cfg_hold_gate (
    .clk     (hclk),
    .enable  (cfg_start_q),
    .scan_en (scan_en),
    .gclk    (cfg_hold_clk)
  );

  always_ff @(posedge cfg_hold_clk) begin
    cfg_hold_q <= cfg_in;
  end

  sync_2ff u_cfg_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req_q),
    .q     (cfg_req_sync)
  );

  assign cfg_load = cfg_req_sync ^ cfg_seen_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_seen_q <= 1'b0;
    end else begin
      cfg_seen_q <= cfg_req_sync;
    end
  end

  clock_gate u_cfg_core_gate (
    .clk     (clk),
    .enable  (cfg_load),
    .scan_en (scan_en),
    .gclk    (cfg_core_clk)
  );

  always_ff @(posedge cfg_core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_core_q <= CFG_RESET;
    end else begin
      cfg_core_q <= cfg_hold_q;
    end
  end

  sync_2ff u_cfg_ack_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (cfg_seen_q),
    .q     (cfg_ack)
  );

  assign cfg_pending = cfg_wait_q | cfg_busy;
  assign cfg_out     = cfg_core_q;

  // ==========================================================================
  // Status snapshot, clk to hclk
  // ==========================================================================

  // The request toggles again as soon as each snapshot has been taken, so the
  // snapshot repeats for as long as both sides run. The load is a flop, like
  // the configuration start.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      status_req_q  <= 1'b0;
      status_load_q <= 1'b0;
    end else begin
      status_load_q <= hclk_run_q[1] & (status_req_q == status_ack) & ~status_load_q;
      if (status_load_q) begin
        status_req_q <= ~status_req_q;
      end
    end
  end

  sync_2ff u_status_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_req_q),
    .q     (status_req_sync)
  );

  assign status_capture = status_req_sync ^ status_seen_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_seen_q <= 1'b0;
    end else begin
      status_seen_q <= status_req_sync;
    end
  end

  clock_gate u_snapshot_gate (
    .clk     (clk),
    .enable  (status_capture),
    .scan_en (scan_en),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_q <= STATUS_RESET;
    end else begin
      snapshot_q <= status_in;
    end
  end

  sync_2ff u_status_ack_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (status_seen_q),
    .q     (status_ack)
  );

  // The status copy is read by registers that only the AHB reset clears, so
  // it changes only on hclk edges. It has no reset of its own: it takes the
  // reset status on every edge while the synchronized core reset says that
  // the core is in reset, and keeps its value through an AHB reset alone.
  sync_2ff u_core_run_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (hcore_rst_n),
    .q     (hcore_run)
  );

  assign status_enable = status_load_q | ~hcore_run;

  clock_gate u_status_gate (
    .clk     (hclk),
    .enable  (status_enable),
    .scan_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!hcore_run) begin
      status_q <= STATUS_RESET;
    end else begin
      status_q <= snapshot_q;
    end
  end

  assign status_out = status_q;

  // ==========================================================================
  // BIST start, hclk to clk
  // ==========================================================================

  // The start waits for any configuration transfer, so that the core judges
  // it against the CTRL.ENABLE written before it.
  assign bist_send = bist_wait_q & ~cfg_pending;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      bist_wait_q <= 1'b0;
    end else if (bist_start_in) begin
      bist_wait_q <= 1'b1;
    end else if (bist_send) begin
      bist_wait_q <= 1'b0;
    end
  end

  // Both sides follow hresetn, so an AHB reset drops a start in flight.
  pulse_sync u_bist_start_sync (
    .src_clk   (hclk),
    .src_rst_n (hrst_n),
    .src_pulse (bist_send),
    .dst_clk   (clk),
    .dst_rst_n (ahb_rst_n),
    .dst_pulse (bist_start_out)
  );

  // ==========================================================================
  // Events, clk to hclk
  // ==========================================================================

  // Both sides follow rst_n, so a core reset never makes a false event.
  for (genvar e = 0; e < 4; e++) begin : gen_event
    pulse_sync u_event_sync (
      .src_clk   (clk),
      .src_rst_n (rst_n),
      .src_pulse (event_in[e]),
      .dst_clk   (hclk),
      .dst_rst_n (hcore_rst_n),
      .dst_pulse (event_out[e])
    );
  end

endmodule
