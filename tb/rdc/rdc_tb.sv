// ============================================================================
// rdc_tb.sv : reset-domain crossing tests of the top
// ============================================================================

`timescale 1ns/1ps

// This testbench reaches inside the design on purpose. A zero-delay
// simulation clears every flop of a reset in the same instant and loads every
// bit of a register from one value, so two hazards of silicon are emulated by
// force and release. A late clear holds one flop of a pulse synchronizer's
// edge detect at its value from before the reset across the next edge of the
// destination clock (force_late, clear_late). A capture of a mixed word is
// loaded into cfg_core_q wherever cfg_hold_q changes within APERTURE of a
// load. A synchronizer's first stage that resolves late is held at its old
// value across one edge. The handshake of the hold register and the core's
// configuration are checked on internal flops. Each emulation is checked to
// have taken effect, so no test passes because its emulation missed.

module rdc_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // 50 ns hold exactly six clk and five hclk cycles, and every fifth hclk
  // edge meets a clk edge in the same picosecond.
  localparam real CLK_PERIOD   = 50.0 / 6.0;
  localparam real HCLK_PERIOD  = 10.0;
  localparam real CLOCK_PHASE  = 5.0;
  localparam real RESET_LENGTH = 8.0 * CLK_PERIOD + 5.0 * HCLK_PERIOD;
  localparam real APERTURE     = 0.2;
  localparam real SLOW_HCLK    = 25.0;
  localparam int  MAX_PRINTED  = 40;

  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_PASSES     = 12'h008;
  localparam logic [11:0] REG_RANGE      = 12'h00C;
  localparam logic [11:0] REG_THRESH     = 12'h010;
  localparam logic [11:0] REG_INIT_LAG   = 12'h014;
  localparam logic [11:0] REG_RECIP      = 12'h018;
  localparam logic [11:0] REG_STATUS     = 12'h01C;
  localparam logic [11:0] REG_BIST       = 12'h020;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h028;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h02C;

  localparam int ST_CORE_RESET   = 0;
  localparam int ST_BUSY         = 1;
  localparam int ST_BIST_BUSY    = 2;
  localparam int ST_BIST_DONE    = 3;
  localparam int ST_BIST_REFUSED = 5;
  localparam int ST_CFG_PENDING  = 8;

  localparam int IRQ_BIST_REFUSED = 1;

  // Configuration word of the core, {RECIP, INIT_LAG, THRESH, RANGE, PASSES,
  // EARLY_EXIT, ENABLE}: the reset values, and a set that differs from them
  // in every field
  localparam logic [49:0] CFG_RESET  = {16'h0100, 8'h00, 16'h4000, 6'd16, 2'd3, 2'b00};
  localparam logic [49:0] CFG_SET    = {16'h0202, 8'h07, 16'h1357, 6'd33, 2'd2, 2'b10};
  localparam logic [49:0] CFG_PASS1  = {16'h0202, 8'h07, 16'h1357, 6'd33, 2'd1, 2'b10};
  localparam logic [49:0] CFG_BASE   = {16'h0100, 8'hF9, 16'h3000, 6'd8, 2'd1, 2'b01};
  localparam logic [49:0] CFG_HALTED = {16'h0100, 8'hF9, 16'h3000, 6'd8, 2'd1, 2'b00};
  localparam logic [49:0] CFG_FIELDS = {16'h0100, 8'h06, 16'hFFFF, 6'd8, 2'd1, 2'b01};
  localparam logic [49:0] EVEN_BITS  = {25{2'b01}};

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk;
  logic         hclk;
  logic         rst_n;
  logic         hresetn;

  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         irq;

  logic         s_iq_tvalid = 1'b0;
  logic         s_iq_tready;
  logic [63:0]  s_iq_tdata  = 64'd0;
  logic         s_iq_tuser  = 1'b0;
  logic         m_strain_tvalid;
  logic [31:0]  m_strain_tdata;
  logic         m_strain_tlast;
  logic         m_strain_tuser;
  logic         thru_out_valid;
  logic [127:0] thru_out_data;
  logic [19:0]  scan_out;

  // Through bus idle, functional mode
  mset_top dut (
    .clk             (clk),
    .hclk            (hclk),
    .rst_n           (rst_n),
    .hresetn         (hresetn),
    .s_iq_tvalid     (s_iq_tvalid),
    .s_iq_tready     (s_iq_tready),
    .s_iq_tdata      (s_iq_tdata),
    .s_iq_tlast      (1'b0),
    .s_iq_tuser      (s_iq_tuser),
    .m_strain_tvalid (m_strain_tvalid),
    .m_strain_tready (1'b1),
    .m_strain_tdata  (m_strain_tdata),
    .m_strain_tlast  (m_strain_tlast),
    .m_strain_tuser  (m_strain_tuser),
    .thru_in_valid   (1'b0),
    .thru_in_data    (128'd0),
    .thru_out_valid  (thru_out_valid),
    .thru_out_data   (thru_out_data),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .irq             (irq),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (20'd0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  string test_name;
  int    error_count = 0;
  bit    status_watch = 1'b0;
  bit    hold_watch   = 1'b0;

  // Sweeps go on after a failure, so only the first messages are printed
  task automatic fail(input string message);
    error_count++;
    if (error_count <= MAX_PRINTED)
      $display("RDC FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  task automatic note(input string message);
    $display("RDC NOTE at %0.3f ns: %s", $realtime, message);
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Edges are placed at absolute times, so the two clocks never drift apart.
  // A change of period starts a new origin at the next rising edge.
  realtime clk_period     = CLK_PERIOD;
  realtime hclk_period    = HCLK_PERIOD;
  realtime reset_length   = RESET_LENGTH;
  realtime clk_origin     = CLOCK_PHASE;
  realtime hclk_origin    = CLOCK_PHASE;
  longint  clk_first      = 0;
  longint  hclk_first     = 0;
  realtime hclk_rise_time = -1.0;
  longint  clk_count      = 0;
  longint  hclk_count     = 0;

  initial begin
    clk = 1'b0;
    for (longint m = 0; ; m++) begin
      #(clk_origin + (m - clk_first) * clk_period - $realtime);
      clk_count = m;
      clk = 1'b1;
      #(clk_origin + (m - clk_first + 0.5) * clk_period - $realtime);
      clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    for (longint n = 0; ; n++) begin
      #(hclk_origin + (n - hclk_first) * hclk_period - $realtime);
      hclk_rise_time = $realtime;
      hclk_count = n;
      hclk = 1'b1;
      #(hclk_origin + (n - hclk_first + 0.5) * hclk_period - $realtime);
      hclk = 1'b0;
    end
  end

  function automatic realtime next_clk_rise();
    return clk_origin + (clk_count + 1 - clk_first) * clk_period;
  endfunction

  function automatic realtime next_hclk_rise();
    return hclk_origin + (hclk_count + 1 - hclk_first) * hclk_period;
  endfunction

  // Each generator has already timed its next rising edge when the falling
  // edge wakes this task, so the new period starts from that edge.
  task automatic set_clocks(input realtime clk_new, input realtime hclk_new, input int hclk_slot);
    @(negedge clk);
    clk_origin = next_clk_rise();
    clk_first = clk_count + 1;
    clk_period = clk_new;
    do
      @(negedge hclk);
    while ((hclk_count + 1) % 5 != hclk_slot);
    hclk_origin = next_hclk_rise();
    hclk_first = hclk_count + 1;
    hclk_period = hclk_new;
    reset_length = 8.0 * clk_period + 5.0 * hclk_period;
  endtask

  // A point at least 0.5 ns from every edge of both clocks
  task automatic wait_quiet_point();
    realtime clk_phase;
    realtime hclk_phase;
    forever begin
      clk_phase = $realtime - clk_origin - $floor(($realtime - clk_origin) / (clk_period / 2.0)) * (clk_period / 2.0);
      hclk_phase = $realtime - hclk_origin - $floor(($realtime - hclk_origin) / (hclk_period / 2.0)) * (hclk_period / 2.0);
      if (clk_phase > 0.5 && clk_phase < clk_period / 2.0 - 0.5 && hclk_phase > 0.5 && hclk_phase < hclk_period / 2.0 - 0.5)
        break;
      #0.25;
    end
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Watchdog
  realtime watchdog_limit = 2_000_000.0;

  initial begin
    while ($realtime < watchdog_limit)
      #(watchdog_limit - $realtime);
    fail($sformatf("watchdog after %0.1f us", watchdog_limit / 1000.0));
    $finish;
  end

  // ==========================================================================
  // AHB-Lite
  // ==========================================================================

  realtime read_edge [64];
  logic [31:0] read_data [64];
  realtime write_end;

  task automatic ahb_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = 12'h0;
    hsize = 3'd2;
    hready = 1'b1;
  endtask

  // Address at a falling edge of hclk, data at the next; write_end is the
  // rising edge that ends the data phase
  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] value);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = addr;
    hsize = 3'd2;
    @(negedge hclk);
    ahb_idle();
    hwdata = value;
    write_end = $realtime + hclk_period / 2.0;
    @(negedge hclk);
    hwdata = 32'h0;
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] value);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr = addr;
    hsize = 3'd2;
    @(negedge hclk);
    ahb_idle();
    value = hrdata;
  endtask

  // Back-to-back reads of one register; read_edge is the edge that samples
  // each address phase
  task automatic ahb_reads(input logic [11:0] addr, input int count);
    for (int i = 0; i <= count; i++) begin
      @(negedge hclk);
      if (i > 0)
        read_data[i - 1] = hrdata;
      if (i < count) begin
        hsel = 1'b1;
        htrans = 2'b10;
        hwrite = 1'b0;
        haddr = addr;
        read_edge[i] = $realtime + hclk_period / 2.0;
      end else begin
        ahb_idle();
      end
    end
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] expected, input string label);
    logic [31:0] value;
    ahb_read(addr, value);
    if (value !== expected)
      fail($sformatf("%s: register %03x reads %08x, expected %08x", label, addr, value, expected));
  endtask

  task automatic poll_status(input logic [31:0] mask, input logic [31:0] match, input int limit,
                             input string label, output logic [31:0] value);
    longint start;
    start = hclk_count;
    forever begin
      ahb_read(REG_STATUS, value);
      if ((value & mask) === match)
        break;
      if (hclk_count - start > limit) begin
        fail($sformatf("%s: STATUS %08x after %0d hclk cycles", label, value, limit));
        $finish;
      end
    end
  endtask

  task automatic wait_core_running(input string label);
    logic [31:0] value;
    poll_status(32'h1 << ST_CORE_RESET, 32'h0, 400, {label, ": core leaves reset"}, value);
  endtask

  task automatic wait_config_applied(input string label);
    logic [31:0] value;
    wait_hclk(40);
    poll_status(32'h1 << ST_CFG_PENDING, 32'h0, 400, {label, ": configuration transfer"}, value);
  endtask

  task automatic program_set(input string label);
    ahb_write(REG_PASSES, 32'h2);
    ahb_write(REG_RANGE, 32'h21);
    ahb_write(REG_THRESH, 32'h1357);
    ahb_write(REG_INIT_LAG, 32'h7);
    ahb_write(REG_RECIP, 32'h0202);
    ahb_write(REG_CTRL, 32'h2);
    wait_config_applied(label);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  realtime reset_asserted_at;
  realtime reset_released_at;
  realtime hresetn_fall_time = -1.0;

  always @(negedge hresetn)
    hresetn_fall_time = $realtime;

  task automatic reset_release(input bit core, input bit ahb);
    if ($realtime < reset_asserted_at + reset_length)
      #(reset_asserted_at + reset_length - $realtime);
    wait_quiet_point();
    if (core)
      rst_n = 1'b1;
    if (ahb)
      hresetn = 1'b1;
    reset_released_at = $realtime;
  endtask

  task automatic power_on();
    ahb_idle();
    hwdata = 32'h0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    reset_asserted_at = 0.0;
    #(4 * reset_length);
    reset_release(1'b1, 1'b1);
    wait_core_running("power-on");
  endtask

  task automatic core_reset(input string label);
    wait_quiet_point();
    rst_n = 1'b0;
    reset_asserted_at = $realtime;
    reset_release(1'b1, 1'b0);
    wait_core_running(label);
    wait_config_applied(label);
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // hrdata and the hclk copy of the core status are read by logic that only
  // the AHB reset clears, so they change at rising edges of hclk alone, and
  // hrdata also at the assertion of hresetn.
  int status_copy_changes = 0;

  always @(hrdata) begin
    if (status_watch && $realtime != hclk_rise_time && $realtime != hresetn_fall_time)
      fail($sformatf("hrdata changes to %08x away from a rising edge of hclk", hrdata));
  end

  always @(dut.u_cfg_cdc.status_out) begin
    if (status_watch) begin
      status_copy_changes++;
      if ($realtime != hclk_rise_time)
        fail($sformatf("cfg_cdc status_out changes to %013x away from a rising edge of hclk",
                       dut.u_cfg_cdc.status_out));
    end
  end

  // Configuration hold register: it may change only while the clk side has
  // no request left to take, meaning the request toggle, both stages of its
  // synchronizer and the seen flop agree or the clk side is in reset, and
  // never within the capture window of a load of cfg_core_q. The state is
  // sampled 0.1 ns before each hclk edge, since only such an edge moves the
  // hold register.
  bit          clk_side_settled = 1'b1;
  int          hold_violations  = 0;
  int          hold_changes     = 0;
  realtime     hold_change_time = -100.0;
  logic [49:0] hold_before;
  logic [49:0] hold_after;
  realtime     load_time        = -100.0;
  int          loads            = 0;
  int          mixes            = 0;

  function automatic bit settled_now();
    logic req;
    req = dut.u_cfg_cdc.cfg_req_q;
    return (dut.u_cfg_cdc.rst_n !== 1'b1) ||
           (dut.u_cfg_cdc.u_cfg_req_sync.sync_stage1 === req &&
            dut.u_cfg_cdc.u_cfg_req_sync.sync_stage2 === req &&
            dut.u_cfg_cdc.cfg_seen_q === req);
  endfunction

  initial begin
    forever begin
      #(next_hclk_rise() - 0.1 - $realtime);
      clk_side_settled = settled_now();
      #0.2;
    end
  end

  logic [49:0] hold_last;

  always @(dut.u_cfg_cdc.cfg_hold_q) begin
    hold_before = hold_last;
    hold_after = dut.u_cfg_cdc.cfg_hold_q;
    hold_last = hold_after;
    hold_change_time = $realtime;
    if (hold_watch) begin
      hold_changes++;
      if (!clk_side_settled) begin
        hold_violations++;
        fail($sformatf("cfg_hold_q changes from %013x to %013x while the clk side has a request to take",
                       hold_before, hold_after));
      end
    end
  end

  // Each bit of cfg_core_q samples its own bit of cfg_hold_q. Where the hold
  // register changes within APERTURE of the loading edge, the bench loads
  // cfg_core_q with the old value in its odd bits and the new in its even
  // bits, one of the captures that silicon can make.
  always @(posedge dut.u_cfg_cdc.cfg_core_clk) begin
    if (dut.u_cfg_cdc.rst_n === 1'b1) begin
      load_time = $realtime;
      loads++;
      #(APERTURE);
      if (hold_watch && hold_change_time >= load_time - APERTURE && hold_change_time <= load_time + APERTURE &&
          hold_before !== hold_after) begin
        mixes++;
        hold_violations++;
        fail($sformatf("cfg_hold_q changes %0.3f ns from the load of cfg_core_q at %0.3f ns, a mix is emulated",
                       hold_change_time - load_time, load_time));
        force dut.u_cfg_cdc.cfg_core_q = (hold_before & ~EVEN_BITS) | (hold_after & EVEN_BITS);
        release dut.u_cfg_cdc.cfg_core_q;
      end
    end
  end

  // Every value of the core configuration since the count was cleared
  logic [49:0] core_values [64];
  int          core_value_count = 0;

  always @(dut.u_cfg_cdc.cfg_core_q) begin
    if (core_value_count < 64)
      core_values[core_value_count] = dut.u_cfg_cdc.cfg_core_q;
    core_value_count++;
  end

  // Interrupt and BIST controller watch
  bit irq_watch  = 1'b0;
  bit bist_watch = 1'b0;

  always @(posedge irq)
    if (irq_watch)
      fail("irq rises with no event raised");

  always @(dut.u_ahb_regs.irq_status_q)
    if (irq_watch && dut.u_ahb_regs.irq_status_q !== 4'h0)
      fail($sformatf("IRQ_STATUS becomes %0h with no event raised", dut.u_ahb_regs.irq_status_q));

  always @(dut.u_mbist_ctrl.state_q or dut.u_mbist_ctrl.busy_q or dut.u_mbist_ctrl.done_q or
           dut.u_mbist_ctrl.refused_q)
    if (bist_watch)
      fail($sformatf("BIST controller moves with no request: state %0d, busy %b, done %b, refused %b",
                     dut.u_mbist_ctrl.state_q, dut.u_mbist_ctrl.busy_q, dut.u_mbist_ctrl.done_q,
                     dut.u_mbist_ctrl.refused_q));

  // BIST start at the controller, sampled at falling edges of clk so that
  // it is seen as the controller's rising edge will see it
  bit      start_watch     = 1'b0;
  int      starts_in_reset = 0;
  int      starts_judged   = 0;
  int      starts_enabled  = 0;
  realtime start_drop_time = -1.0;
  realtime core_release    = -1.0;
  int      idle_breaks     = 0;

  always @(posedge dut.u_mbist_ctrl.rst_n)
    core_release = $realtime;

  always @(negedge clk) begin
    if (start_watch && dut.u_mbist_ctrl.start === 1'b1) begin
      if (dut.u_mbist_ctrl.rst_n !== 1'b1) begin
        starts_in_reset++;
        start_drop_time = $realtime + clk_period / 2.0;
      end else begin
        starts_judged++;
        if (dut.u_mbist_ctrl.cfg_enable === 1'b1)
          starts_enabled++;
      end
    end
  end

  always @(dut.u_mbist_ctrl.state_q or dut.u_mbist_ctrl.busy_q or dut.u_mbist_ctrl.done_q or
           dut.u_mbist_ctrl.bist_en)
    if (start_watch && (dut.u_mbist_ctrl.state_q !== 0 || dut.u_mbist_ctrl.busy_q !== 1'b0 ||
                        dut.u_mbist_ctrl.done_q !== 1'b0 || dut.u_mbist_ctrl.bist_en !== 1'b0)) begin
      idle_breaks++;
      fail($sformatf("BIST controller leaves idle: state %0d, busy %b, done %b, bist_en %b, cfg_enable %b",
                     dut.u_mbist_ctrl.state_q, dut.u_mbist_ctrl.busy_q, dut.u_mbist_ctrl.done_q,
                     dut.u_mbist_ctrl.bist_en, dut.u_mbist_ctrl.cfg_enable));
    end

  // Late first stage of the BIST start synchronizer on clk. The stage keeps
  // the old toggle across the first clk edge after the toggle changes.
  bit   late_toggle_armed = 1'b0;
  int   late_toggles      = 0;
  logic toggle_new;

  always @(dut.u_cfg_cdc.u_bist_start_sync.src_toggle_q) begin
    if (late_toggle_armed) begin
      late_toggle_armed = 1'b0;
      toggle_new = dut.u_cfg_cdc.u_bist_start_sync.src_toggle_q;
      force dut.u_cfg_cdc.u_bist_start_sync.u_toggle_sync.sync_stage1 = ~toggle_new;
      @(posedge clk);
      #0.1;
      release dut.u_cfg_cdc.u_bist_start_sync.u_toggle_sync.sync_stage1;
      if (dut.u_cfg_cdc.u_bist_start_sync.u_toggle_sync.sync_stage1 === ~toggle_new &&
          dut.u_cfg_cdc.u_bist_start_sync.src_toggle_q === toggle_new)
        late_toggles++;
    end
  end

  // ==========================================================================
  // Late clear of one pulse synchronizer flop
  // ==========================================================================

  // The reset is asserted 2 ns before a rising edge of the destination
  // clock. The named flop keeps its value until 1 ns after that edge, then
  // clears, while its partner clears at the assertion.
  typedef enum {
    EVENT_SEEN,
    EVENT_TOGGLE,
    START_SEEN,
    START_TOGGLE
  } late_flop_t;

  function automatic string late_name(input late_flop_t which);
    case (which)
      EVENT_SEEN:   return "event dst_seen_q";
      EVENT_TOGGLE: return "event toggle stage 2";
      START_SEEN:   return "start dst_seen_q";
      default:      return "start toggle stage 2";
    endcase
  endfunction

  task automatic force_late(input late_flop_t which);
    case (which)
      EVENT_SEEN:   force dut.u_cfg_cdc.gen_event[1].u_event_sync.dst_seen_q = 1'b1;
      EVENT_TOGGLE: force dut.u_cfg_cdc.gen_event[1].u_event_sync.u_toggle_sync.sync_stage2 = 1'b1;
      START_SEEN:   force dut.u_cfg_cdc.u_bist_start_sync.dst_seen_q = 1'b1;
      START_TOGGLE: force dut.u_cfg_cdc.u_bist_start_sync.u_toggle_sync.sync_stage2 = 1'b1;
    endcase
  endtask

  task automatic clear_late(input late_flop_t which);
    case (which)
      EVENT_SEEN: begin
        force dut.u_cfg_cdc.gen_event[1].u_event_sync.dst_seen_q = 1'b0;
        release dut.u_cfg_cdc.gen_event[1].u_event_sync.dst_seen_q;
      end
      EVENT_TOGGLE: begin
        force dut.u_cfg_cdc.gen_event[1].u_event_sync.u_toggle_sync.sync_stage2 = 1'b0;
        release dut.u_cfg_cdc.gen_event[1].u_event_sync.u_toggle_sync.sync_stage2;
      end
      START_SEEN: begin
        force dut.u_cfg_cdc.u_bist_start_sync.dst_seen_q = 1'b0;
        release dut.u_cfg_cdc.u_bist_start_sync.dst_seen_q;
      end
      START_TOGGLE: begin
        force dut.u_cfg_cdc.u_bist_start_sync.u_toggle_sync.sync_stage2 = 1'b0;
        release dut.u_cfg_cdc.u_bist_start_sync.u_toggle_sync.sync_stage2;
      end
    endcase
  endtask

  // Both flops of the edge detect, and their XOR as the old pulse was made
  function automatic logic [1:0] edge_flops(input late_flop_t which);
    if (which == EVENT_SEEN || which == EVENT_TOGGLE)
      return {dut.u_cfg_cdc.gen_event[1].u_event_sync.u_toggle_sync.sync_stage2,
              dut.u_cfg_cdc.gen_event[1].u_event_sync.dst_seen_q};
    return {dut.u_cfg_cdc.u_bist_start_sync.u_toggle_sync.sync_stage2,
            dut.u_cfg_cdc.u_bist_start_sync.dst_seen_q};
  endfunction

  task automatic skewed_reset(input late_flop_t which);
    bit      core;
    realtime edge_time;
    core = (which == EVENT_SEEN || which == EVENT_TOGGLE);
    if (edge_flops(which) !== 2'b11)
      fail($sformatf("%s: edge_time detect flops %b before the reset, expected 11", late_name(which), edge_flops(which)));

    // Assertion with one flop late
    edge_time = core ? next_hclk_rise() : next_clk_rise();
    if (edge_time - $realtime < 3.0)
      edge_time = edge_time + (core ? hclk_period : clk_period);
    #(edge_time - 2.0 - $realtime);
    force_late(which);
    if (core)
      rst_n = 1'b0;
    else
      hresetn = 1'b0;
    reset_asserted_at = $realtime;
    #1.0;
    if (^edge_flops(which) !== 1'b1)
      fail($sformatf("%s: the late clear left flops %b, no skew to test", late_name(which), edge_flops(which)));
    #2.0;
    clear_late(which);
    if (edge_flops(which) !== 2'b00)
      fail($sformatf("%s: flops %b after the late clear", late_name(which), edge_flops(which)));
    note($sformatf("%s: flop held 3.0 ns over the reset assertion, across the edge at %0.3f ns",
                   late_name(which), edge_time));

    reset_release(core, !core);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // A refused request sets BIST_REFUSED and its event, so that the event
  // synchronizer and the start synchronizer both rest with their edge
  // detect at 1
  task automatic refused_request(input string label);
    logic [31:0] value;
    ahb_write(REG_CTRL, 32'h1);
    wait_config_applied(label);
    ahb_write(REG_BIST, 32'h1);
    poll_status(32'h1 << ST_BIST_REFUSED, 32'h1 << ST_BIST_REFUSED, 200, {label, ": refusal"}, value);
    wait_hclk(8);
    check_read(REG_IRQ_STATUS, 32'h1 << IRQ_BIST_REFUSED, {label, ": refusal event"});
    ahb_write(REG_CTRL, 32'h0);
    wait_config_applied(label);
  endtask

  // rst_n alone with the event synchronizer's edge detect at 1
  task automatic test_event(input late_flop_t which);
    logic [31:0] value;
    refused_request("event");
    ahb_write(REG_IRQ_STATUS, 32'hF);
    ahb_write(REG_IRQ_ENABLE, 32'hF);
    check_read(REG_IRQ_STATUS, 32'h0, "event: IRQ_STATUS cleared");
    if (irq !== 1'b0)
      fail("event: irq set before the reset");

    irq_watch = 1'b1;
    skewed_reset(which);
    wait_core_running("event");
    wait_config_applied("event");
    wait_hclk(40);
    check_read(REG_IRQ_STATUS, 32'h0, "event: IRQ_STATUS after rst_n");
    check_read(REG_IRQ_ENABLE, 32'hF, "event: IRQ_ENABLE after rst_n");
    ahb_read(REG_STATUS, value);
    if (value[8:1] !== 8'h0)
      fail($sformatf("event: STATUS %08x after rst_n", value));
    if (irq !== 1'b0)
      fail("event: irq after rst_n");
    if (dut.u_mbist_ctrl.state_q !== 0 || dut.u_mbist_ctrl.busy_q !== 1'b0)
      fail($sformatf("event: BIST controller in state %0d", dut.u_mbist_ctrl.state_q));
    irq_watch = 1'b0;

    // The path still carries a real event
    ahb_write(REG_CTRL, 32'h1);
    wait_config_applied("event");
    ahb_write(REG_BIST, 32'h1);
    wait_hclk(60);
    check_read(REG_IRQ_STATUS, 32'h1 << IRQ_BIST_REFUSED, "event: a refusal after the reset");
    if (irq !== 1'b1)
      fail("event: irq low after a refusal");
  endtask

  // hresetn alone with the start synchronizer's edge detect at 1, the core
  // idle with CTRL.ENABLE 0 and no flag set
  task automatic test_start(input late_flop_t which);
    logic [31:0] value;
    refused_request("start");
    core_reset("start: clearing BIST_REFUSED");
    check_read(REG_STATUS, 32'h0, "start: STATUS before hresetn");

    bist_watch = 1'b1;
    skewed_reset(which);
    wait_hclk(8);
    wait_config_applied("start");
    wait_clk(200);
    ahb_read(REG_STATUS, value);
    if (value[ST_BIST_BUSY] !== 1'b0 || value[ST_BIST_DONE] !== 1'b0 || value[ST_BIST_REFUSED] !== 1'b0)
      fail($sformatf("start: STATUS %08x after hresetn, no BIST was requested", value));
    check_read(REG_IRQ_STATUS, 32'h0, "start: IRQ_STATUS after hresetn");
    if (dut.u_mbist_ctrl.state_q !== 0)
      fail($sformatf("start: BIST controller in state %0d", dut.u_mbist_ctrl.state_q));
    bist_watch = 1'b0;

    // The path still carries a real request
    ahb_write(REG_BIST, 32'h1);
    poll_status(32'h1 << ST_BIST_BUSY, 32'h1 << ST_BIST_BUSY, 200, "start: a request after the reset", value);
  endtask

  // One configuration transfer, hresetn in each half cycle of hclk from the
  // write's data phase to the end of the transfer, with the write ending at
  // each of the five hclk edges of the 50 ns pattern in turn
  task automatic test_cfg_transfer();
    realtime     length;
    realtime     offset;
    int          points;
    int          stage;
    int          moved_points;
    int          mixed_points;
    int          broken_points;
    int          violations_before;
    int          mixes_before;
    bit          broken;
    logic [49:0] value;
    string       label;

    // Length of an undisturbed transfer
    program_set("transfer");
    ahb_write(REG_PASSES, 32'h1);
    if (dut.u_cfg_cdc.cfg_pending !== 1'b1)
      fail("transfer: no transfer pending after the write");
    wait (dut.u_cfg_cdc.cfg_pending === 1'b0);
    length = $realtime - write_end;
    note($sformatf("configuration transfer ends %0.1f ns after the write's data phase", length));
    if (dut.u_cfg_cdc.cfg_core_q !== CFG_PASS1)
      fail($sformatf("transfer: cfg_core_q %013x, expected %013x", dut.u_cfg_cdc.cfg_core_q, CFG_PASS1));

    // The reset clears the request toggle, which is a change for the clk
    // side only when the write left it at 1, so both parities are run.
    hold_watch = 1'b1;
    points = 0;
    moved_points = 0;
    mixed_points = 0;
    broken_points = 0;
    for (int parity = 0; parity < 2; parity++) begin
      for (int phase = 0; phase < 5; phase++) begin
        for (offset = -7.5; offset < length + 10.0; offset += 5.0) begin
          label = $sformatf("transfer, toggle to %0d, edge %0d of 5, hresetn at %0.1f ns", parity, phase, offset);
          program_set(label);
          if (dut.u_cfg_cdc.cfg_req_q === 1'(parity)) begin
            ahb_write(REG_PASSES, 32'h2);
            wait_config_applied(label);
          end
          if (dut.u_cfg_cdc.cfg_core_q !== CFG_SET || dut.u_cfg_cdc.cfg_req_q !== 1'(!parity))
            fail($sformatf("%s: cfg_core_q %013x, cfg_req_q %b before the write", label, dut.u_cfg_cdc.cfg_core_q,
                           dut.u_cfg_cdc.cfg_req_q));

          // The write's data phase ends at an edge n with n mod 5 = phase
          while ((hclk_count + 3) % 5 != phase)
            @(negedge hclk);
          core_value_count = 0;
          violations_before = hold_violations;
          mixes_before = mixes;
          fork
            ahb_write(REG_PASSES, 32'h1);
            begin
              #(2.5 * hclk_period + offset);
              hresetn = 1'b0;
              reset_asserted_at = $realtime;
            end
          join
          if ($rtoi((write_end - hclk_origin) / hclk_period + 0.5) % 5 != phase)
            fail($sformatf("%s: write ended at %0.3f ns", label, write_end));
          if (reset_asserted_at - write_end - offset > 0.001 || reset_asserted_at - write_end - offset < -0.001)
            fail($sformatf("%s: reset asserted %0.3f ns after the write", label, reset_asserted_at - write_end));
          reset_release(1'b0, 1'b1);
          wait_hclk(4);
          wait_config_applied(label);
          points++;

          // Configuration kept, then the one in flight, then the reset values
          if (dut.u_cfg_cdc.cfg_core_q !== CFG_RESET)
            fail($sformatf("%s: cfg_core_q %013x after the reset, expected %013x", label,
                           dut.u_cfg_cdc.cfg_core_q, CFG_RESET));
          stage = 0;
          broken = 1'b0;
          if (core_value_count > 64)
            fail($sformatf("%s: cfg_core_q changes %0d times", label, core_value_count));
          for (int i = 0; i < core_value_count && i < 64; i++) begin
            value = core_values[i];
            if (value === CFG_RESET) begin
              stage = 2;
            end else if (value === CFG_PASS1 && stage < 2) begin
              stage = 1;
            end else if (value === CFG_PASS1) begin
              broken = 1'b1;
              fail($sformatf("%s: cfg_core_q takes the configuration in flight after the reset values", label));
            end else begin
              broken = 1'b1;
              fail($sformatf("%s: cfg_core_q takes %013x, which is not the configuration kept, in flight or reset",
                             label, value));
            end
          end
          if (hold_violations != violations_before)
            moved_points++;
          if (mixes != mixes_before)
            mixed_points++;
          if (broken)
            broken_points++;
        end
      end
    end
    hold_watch = 1'b0;
    note($sformatf("%0d reset points, %0d loads of cfg_core_q, %0d changes of cfg_hold_q", points, loads,
                   hold_changes));
    note($sformatf("points with cfg_hold_q moving under a request %0d, with a mix emulated %0d, with a configuration not whole %0d",
                   moved_points, mixed_points, broken_points));
    if (points < 10 * $rtoi(length / 5.0))
      fail($sformatf("only %0d reset points", points));
  endtask

  // rst_n alone at five points of an hclk cycle, STATUS read in every cycle
  // across the assertion
  task automatic test_status_copy();
    realtime delay;
    int      edges;
    int      reset_reads;
    int      changes;
    ahb_write(REG_CTRL, 32'h0);
    wait_config_applied("status");
    check_read(REG_STATUS, 32'h0, "status: STATUS before rst_n");
    reset_reads = 0;
    changes = status_copy_changes;
    status_watch = 1'b1;

    for (int point = 0; point < 5; point++) begin
      delay = 1.0 + 2.0 * point;
      fork
        ahb_reads(REG_STATUS, 20);
        begin
          wait_hclk(4);
          #(hclk_period / 2.0 + delay);
          rst_n = 1'b0;
          reset_asserted_at = $realtime;
          #(4 * reset_length);
          wait_quiet_point();
          rst_n = 1'b1;
          reset_released_at = $realtime;
        end
      join

      // Reads sampled before the assertion see a running core; from the
      // fifth edge after it until the release they see the core in reset.
      for (int i = 0; i < 20; i++) begin
        edges = $rtoi($ceil((read_edge[i] - reset_asserted_at) / hclk_period));
        if (read_edge[i] < reset_asserted_at && read_data[i] !== 32'h0)
          fail($sformatf("status, point %0d: read %0d before rst_n reads %08x", point, i, read_data[i]));
        if (edges >= 5 && read_edge[i] < reset_released_at) begin
          reset_reads++;
          if (read_data[i] !== 32'h1)
            fail($sformatf("status, point %0d: read %0d, edge %0d of rst_n, reads %08x", point, i, edges,
                           read_data[i]));
        end
      end
      wait_core_running("status");
      wait_config_applied("status");
    end
    status_watch = 1'b0;
    note($sformatf("%0d reads in rst_n, %0d changes of the status copy", reset_reads,
                   status_copy_changes - changes));
    if (reset_reads == 0 || status_copy_changes == changes)
      fail("status: no read or no status change in rst_n");
  endtask

  // One BIST.START write with its data phase ending on edge k of hclk after
  // a core reset of minimum length, the reset asserted phase ns after edge
  // 0. The late point also emulates a late first stage in the status copy's
  // synchronizer of the core reset and in the start synchronizer on clk.
  // Returns 0 for a request dropped in the reset, 1 for one refused after
  // the release and 2 for anything else.
  //
  // With the configuration request toggle at 1 the core reset clears the
  // seen flop, and the falling acknowledge blocks the request from edge 2.
  // With the toggle at 0 only the status copy blocks it, so both are run.
  realtime drop_margin;
  int      late_status_points;
  int      status_edges [6];

  task automatic bist_point(input int k, input realtime phase, input bit late, input bit parity,
                            input string label, output int outcome);
    realtime     edge_zero;
    realtime     status_time;
    int          status_edge;
    int          in_reset_before;
    int          judged_before;
    int          enabled_before;
    int          late_before;
    int          held_from;
    logic [31:0] status;
    logic [31:0] events;

    // Before the point
    if (dut.u_cfg_cdc.cfg_req_q !== parity) begin
      ahb_write(REG_CTRL, 32'h1);
      wait_config_applied(label);
    end
    if (dut.u_cfg_cdc.cfg_req_q !== parity)
      fail($sformatf("%s: configuration request toggle %b before the reset", label, dut.u_cfg_cdc.cfg_req_q));
    ahb_read(REG_STATUS, status);
    if ((status & ~(32'h1 << ST_BIST_REFUSED)) !== 32'h0)
      fail($sformatf("%s: STATUS %08x before the reset", label, status));
    check_read(REG_IRQ_STATUS, 32'h0, {label, ": IRQ_STATUS before the reset"});
    if (dut.u_cfg_cdc.cfg_core_q[0] !== 1'b1 || dut.u_cfg_cdc.bist_wait_q !== 1'b0)
      fail($sformatf("%s: core CTRL.ENABLE %b, BIST request waiting %b before the reset", label,
                     dut.u_cfg_cdc.cfg_core_q[0], dut.u_cfg_cdc.bist_wait_q));
    in_reset_before = starts_in_reset;
    judged_before = starts_judged;
    enabled_before = starts_enabled;
    late_before = late_toggles;
    status_time = -1.0;

    // Write and reset
    edge_zero = next_hclk_rise() + 3.0 * hclk_period;
    late_toggle_armed = late;
    fork
      begin
        #(edge_zero + (k - 1.5) * hclk_period - 1.0 - $realtime);
        ahb_write(REG_BIST, 32'h1);
      end
      begin
        #(edge_zero + phase - $realtime);
`ifdef CORE_RUN_SYNC
        if (late)
          force dut.u_cfg_cdc.u_core_run_sync.sync_stage1 = 1'b1;
`endif
        rst_n = 1'b0;
        reset_asserted_at = $realtime;
`ifdef CORE_RUN_SYNC
        if (late) begin
          @(posedge hclk);
          #0.1;
          release dut.u_cfg_cdc.u_core_run_sync.sync_stage1;
          if (dut.u_cfg_cdc.u_core_run_sync.sync_stage1 === 1'b1 && dut.u_cfg_cdc.hcore_rst_n === 1'b0)
            late_status_points++;
        end
`endif
        reset_release(1'b1, 1'b0);
      end
      begin
        wait (dut.u_cfg_cdc.status_out[0] === 1'b1);
        status_time = $realtime;
      end
    join
    if (write_end - edge_zero - k * hclk_period > 0.001 || write_end - edge_zero - k * hclk_period < -0.001)
      fail($sformatf("%s: write ended %0.3f ns after edge 0", label, write_end - edge_zero));
    if (reset_released_at - reset_asserted_at < reset_length)
      fail($sformatf("%s: reset %0.3f ns long", label, reset_released_at - reset_asserted_at));
    wait (dut.u_mbist_ctrl.rst_n === 1'b1);

    // A snapshot taken as the reset arrives can bring the reset status
    // before the synchronizer does, so edge 3 (4 when late) is the latest.
    // Edge 0 stands for a copy that took it at the assertion.
    status_edge = $rtoi($floor((status_time - edge_zero) / hclk_period + 0.001));
    status_edges[status_edge > 5 ? 5 : (status_edge < 0 ? 0 : status_edge)]++;
    if (status_edge > (late ? 4 : 3))
      fail($sformatf("%s: status copy shows the reset from edge %0d", label, status_edge));

    // Core running, the configuration repeated and any request judged
    wait_core_running(label);
    wait_config_applied(label);
    wait_hclk(20);
    wait_clk(20);
    late_toggle_armed = 1'b0;

    ahb_read(REG_STATUS, status);
    ahb_read(REG_IRQ_STATUS, events);
    if (status[ST_BIST_BUSY] !== 1'b0 || status[ST_BIST_DONE] !== 1'b0)
      fail($sformatf("%s: STATUS %08x, a BIST run started", label, status));
    if (dut.u_cfg_cdc.bist_wait_q !== 1'b0 || dut.u_cfg_cdc.u_bist_start_sync.src_pending_q !== 1'b0 ||
        dut.u_cfg_cdc.u_bist_start_sync.src_toggle_q !== dut.u_cfg_cdc.u_bist_start_sync.src_ack)
      fail($sformatf("%s: the BIST request is still in flight", label));
    if (late && late_toggles == late_before)
      fail($sformatf("%s: no late start synchronizer stage emulated", label));

    // Dropped in the reset, or held and refused after the release
    if (status === 32'h0 && events === 32'h0 && starts_in_reset == in_reset_before + 1 &&
        starts_judged == judged_before) begin
      outcome = 0;
      if (core_release - start_drop_time < drop_margin)
        drop_margin = core_release - start_drop_time;
    end else if (status === (32'h1 << ST_BIST_REFUSED) && events === (32'h1 << IRQ_BIST_REFUSED) &&
                 starts_in_reset == in_reset_before && starts_judged == judged_before + 1 &&
                 starts_enabled == enabled_before + 1) begin
      outcome = 1;
    end else begin
      outcome = 2;
      fail($sformatf("%s: STATUS %08x, IRQ_STATUS %08x, %0d starts in the reset, %0d judged (%0d with ENABLE 1)",
                     label, status, events, starts_in_reset - in_reset_before, starts_judged - judged_before,
                     starts_enabled - enabled_before));
    end

    // A request still waiting after edge 4 (5 when late) must be held
    held_from = late ? 5 : 4;
    if (k >= held_from && outcome != 1)
      fail($sformatf("%s: a request written on edge %0d is not held over the reset", label, k));

    ahb_write(REG_IRQ_STATUS, 32'h1 << IRQ_BIST_REFUSED);
  endtask

  // Every point of one clock setup, with a one-line summary
  task automatic bist_sweep(input realtime phase_step, input int last_edge);
    int      outcome;
    int      counts [3];
    int      points;
    int      last_dropped [2];
    int      first_held [2];
    int      last_dropped_free;
    realtime phase;
    string   label;
    string   setup;

    setup = $sformatf("hclk %0.3f ns, clk %0.3f ns, rst_n %0.3f ns", hclk_period, clk_period, reset_length);
    ahb_write(REG_CTRL, 32'h1);
    wait_config_applied(setup);
    check_read(REG_CTRL, 32'h1, {setup, ": CTRL"});
    ahb_write(REG_IRQ_STATUS, 32'hF);
    check_read(REG_IRQ_STATUS, 32'h0, {setup, ": IRQ_STATUS cleared"});

    counts = '{0, 0, 0};
    last_dropped = '{-1, -1};
    first_held = '{-1, -1};
    last_dropped_free = -1;
    points = 0;
    drop_margin = 1.0e9;
    late_status_points = 0;
    late_toggles = 0;
    for (int i = 0; i < 6; i++)
      status_edges[i] = 0;
    start_watch = 1'b1;
    for (int parity = 0; parity < 2; parity++) begin
      for (int late = 0; late < 2; late++) begin
        for (phase = 1.0; phase < hclk_period; phase += phase_step) begin
          for (int k = 0; k <= last_edge; k++) begin
            label = $sformatf("%s, toggle at %0d, %s, reset %0.1f ns after edge 0, write ending on edge %0d", setup,
                              parity, late ? "late" : "not late", phase, k);
            bist_point(k, phase, 1'(late), 1'(parity), label, outcome);
            counts[outcome]++;
            points++;
            if (outcome == 0 && k > last_dropped[late])
              last_dropped[late] = k;
            if (outcome == 1 && (first_held[late] < 0 || k < first_held[late]))
              first_held[late] = k;
            if (parity == 0 && outcome == 0 && k > last_dropped_free)
              last_dropped_free = k;
          end
        end
      end
    end
    start_watch = 1'b0;

    note($sformatf("%s: %0d points, %0d dropped in reset, %0d held and refused, %0d other; dropped up to edge %0d (%0d late), held from edge %0d (%0d late); closest drop %0.1f clk cycles before the core release; status copy in reset at the assertion/edge 1/2/3/4 in %0d/%0d/%0d/%0d/%0d points; late stages %0d status, %0d start",
                   setup, points, counts[0], counts[1], counts[2], last_dropped[0], last_dropped[1], first_held[0],
                   first_held[1], drop_margin / clk_period, status_edges[0], status_edges[1], status_edges[2],
                   status_edges[3], status_edges[4], late_status_points, late_toggles));
    if (counts[0] == 0)
      fail($sformatf("%s: no request reached the core in reset", setup));
    if (counts[1] == 0)
      fail($sformatf("%s: no request was held over the reset", setup));
`ifdef CORE_RUN_SYNC
    if (late_status_points != points / 2)
      fail($sformatf("%s: late status stage emulated in %0d of %0d points", setup, late_status_points, points / 2));

    // The synchronizer leaves a window in which a request is still sent
    if (last_dropped_free < 3)
      fail($sformatf("%s: with the toggle at 0 no request written after edge %0d reached the core in reset", setup,
                     last_dropped_free));
`else
    note("no status copy synchronizer of the core reset, its late stage is not emulated");
`endif
  endtask

  // Nominal clocks, then hclk at 25 ns, every hclk edge 3.333 ns after a clk
  // edge
  task automatic test_bist_in_reset();
    watchdog_limit = 6_000_000.0;
    bist_sweep(2.0, $rtoi($ceil(reset_length / hclk_period)));

    rst_n = 1'b0;
    hresetn = 1'b0;
    reset_asserted_at = $realtime;
    set_clocks(CLK_PERIOD, SLOW_HCLK, 2);
    #(4 * reset_length);
    reset_release(1'b1, 1'b1);
    wait_core_running("slow hclk");
    bist_sweep(3.0, $rtoi($ceil(reset_length / hclk_period)));
  endtask

  // ==========================================================================
  // Configuration across a core reset
  // ==========================================================================

  // Frame on s_iq, a frame start first, until beat_limit beats are taken
  int      beat_limit      = 64;
  int      beats_taken     = 0;
  realtime first_beat_time = -1.0;

  task automatic offer_frame();
    beats_taken = 0;
    first_beat_time = -1.0;
    s_iq_tdata = 64'h0040_0000_0040_0000;
    s_iq_tuser = 1'b1;
    s_iq_tvalid = 1'b1;
  endtask

  always @(posedge clk) begin
    if (s_iq_tvalid === 1'b1 && s_iq_tready === 1'b1) begin
      if (beats_taken == 0)
        first_beat_time = $realtime;
      beats_taken++;
      s_iq_tuser <= 1'b0;
      s_iq_tdata <= s_iq_tdata + 64'h0003_0005_0003_0005;
      if (beats_taken >= beat_limit)
        s_iq_tvalid <= 1'b0;
    end
  end

  // Point record from the assertion: core configuration values and loads,
  // hold register loads (transfer starts), s_iq_tready and, from the
  // release, the rising edges of both clocks
  localparam int LOG_SIZE = 4096;

  bit          point_watch     = 1'b0;
  bit          edge_log        = 1'b0;
  bit          assert_pending  = 1'b0;
  bit          assert_toggle   = 1'b0;
  int          cfg_changes     = 0;
  logic [49:0] cfg_change_value [16];
  realtime     cfg_change_time [16];
  int          cfg_loads       = 0;
  logic [49:0] cfg_load_value [16];
  realtime     cfg_load_time [16];
  realtime     cfg_load_edge;
  int          hold_starts     = 0;
  realtime     hold_start_time [16];
  int          ready_rises     = 0;
  realtime     ready_rise_time = -1.0;
  int          clk_edges       = 0;
  realtime     clk_edge_time [LOG_SIZE];
  int          hclk_edges      = 0;
  realtime     hclk_edge_time [LOG_SIZE];

  always @(dut.u_cfg_cdc.cfg_out) begin
    if (point_watch) begin
      if (cfg_changes < 16) begin
        cfg_change_value[cfg_changes] = dut.u_cfg_cdc.cfg_out;
        cfg_change_time[cfg_changes] = $realtime;
      end
      cfg_changes++;
    end
  end

  always @(posedge dut.u_cfg_cdc.cfg_core_clk) begin
    if (point_watch && dut.u_cfg_cdc.rst_n === 1'b1) begin
      cfg_load_edge = $realtime;
      #0.01;
      if (cfg_loads < 16) begin
        cfg_load_value[cfg_loads] = dut.u_cfg_cdc.cfg_out;
        cfg_load_time[cfg_loads] = cfg_load_edge;
      end
      cfg_loads++;
    end
  end

  always @(posedge dut.u_cfg_cdc.cfg_hold_clk) begin
    if (point_watch) begin
      if (hold_starts < 16)
        hold_start_time[hold_starts] = $realtime;
      hold_starts++;
    end
  end

  always @(posedge s_iq_tready) begin
    if (point_watch) begin
      if (ready_rises == 0)
        ready_rise_time = $realtime;
      ready_rises++;
    end
  end

  always @(posedge clk) begin
    if (edge_log) begin
      if (clk_edges < LOG_SIZE)
        clk_edge_time[clk_edges] = $realtime;
      clk_edges++;
    end
  end

  always @(posedge hclk) begin
    if (edge_log) begin
      if (hclk_edges < LOG_SIZE)
        hclk_edge_time[hclk_edges] = $realtime;
      hclk_edges++;
    end
  end

  // Fields that partition 0 takes at its first line start, read on the
  // falling edge after the start
  int          line_starts = 0;
  logic [48:0] line_fields;

  always @(negedge clk) begin
    if (point_watch && dut.u_tracker0.u_window_ctrl.line_start === 1'b1) begin
      @(negedge clk);
      if (line_starts == 0)
        line_fields = {dut.u_tracker0.u_window_ctrl.w_recip, dut.u_tracker0.u_window_ctrl.w_init_lag,
                       dut.u_tracker0.u_window_ctrl.w_thresh, dut.u_tracker0.u_window_ctrl.w_range,
                       dut.u_tracker0.u_window_ctrl.w_passes, dut.u_tracker0.u_window_ctrl.w_early_exit};
      line_starts++;
    end
  end

  // Late first stage of the configuration request synchronizer on clk. The
  // stage keeps the old request across the first clk edge after the first
  // change following the release. A change while the synchronizer is still in
  // reset cannot resolve late, so it is only counted.
  bit   late_request_armed = 1'b0;
  int   late_requests      = 0;
  int   late_request_idle  = 0;
  logic request_new;

  always @(dut.u_cfg_cdc.cfg_req_q) begin
    if (late_request_armed) begin
      late_request_armed = 1'b0;
      request_new = dut.u_cfg_cdc.cfg_req_q;
      if (dut.u_cfg_cdc.rst_n !== 1'b1) begin
        late_request_idle++;
      end else begin
        force dut.u_cfg_cdc.u_cfg_req_sync.sync_stage1 = ~request_new;
        @(posedge clk);
        #0.1;
        release dut.u_cfg_cdc.u_cfg_req_sync.sync_stage1;
        if (dut.u_cfg_cdc.u_cfg_req_sync.sync_stage1 === ~request_new &&
            dut.u_cfg_cdc.cfg_req_q === request_new)
          late_requests++;
      end
    end
  end

  // Clock edges logged after one time and up to another
  function automatic int clk_edges_in(input realtime after, input realtime upto);
    int count;
    count = 0;
    for (int i = 0; i < clk_edges && i < LOG_SIZE; i++)
      if (clk_edge_time[i] > after + 0.001 && clk_edge_time[i] <= upto + 0.001)
        count++;
    return count;
  endfunction

  // An hclk edge at least some cycles ahead whose index is slot modulo 5
  function automatic realtime hclk_edge_ahead(input int cycles, input int slot);
    longint n;
    n = hclk_count + cycles;
    while (n % 5 != slot)
      n++;
    return hclk_origin + (n - hclk_first) * hclk_period;
  endfunction

  // Last hclk edge after edge 0 that falls in a minimum-length reset
  // asserted phase ns after edge 0
  function automatic int last_edge_in_reset(input realtime phase);
    return $rtoi($ceil((phase + reset_length) / hclk_period)) - 1;
  endfunction

  task automatic check_write_edge(input realtime expected, input string label);
    if (write_end - expected > 0.001 || write_end - expected < -0.001)
      fail($sformatf("%s: write ended at %0.3f ns, expected %0.3f ns", label, write_end, expected));
  endtask

  // Request toggle at the given value, with the base configuration in the
  // core. With the toggle cleared by every core reset, a toggle at 1 is what
  // an odd number of transfers since the last core reset leaves.
  task automatic settle_toggle(input bit parity, input string label);
    wait_config_applied(label);
    if (dut.u_cfg_cdc.cfg_req_q !== parity) begin
      ahb_write(REG_CTRL, 32'h1);
      wait_config_applied(label);
    end
    if (dut.u_cfg_cdc.cfg_out !== CFG_BASE || dut.u_cfg_cdc.cfg_req_q !== parity)
      fail($sformatf("%s: core configuration %013x, request toggle %b before the reset", label,
                     dut.u_cfg_cdc.cfg_out, dut.u_cfg_cdc.cfg_req_q));
  endtask

  // Minimum-length core reset from the next quiet point, with a frame offered
  // from the release. late_start holds the first stage of the core reset's
  // synchronizer on hclk at 0 across the first hclk edge after the release,
  // late_clock that of its synchronizer on clk across the first clk edge and
  // the request synchronizer's across the first clk edge after the request
  // changes.
  int late_starts   = 0;
  int late_releases = 0;

  task automatic point_reset(input realtime edge_zero, input bit late_start, input bit late_clock,
                             input string label);
    wait_quiet_point();
    if ($realtime <= edge_zero || $realtime >= edge_zero + hclk_period)
      fail($sformatf("%s: reset asserted %0.3f ns after edge 0", label, $realtime - edge_zero));
    cfg_changes = 0;
    cfg_loads = 0;
    hold_starts = 0;
    ready_rises = 0;
    ready_rise_time = -1.0;
    clk_edges = 0;
    hclk_edges = 0;
    line_starts = 0;
    assert_pending = dut.u_cfg_cdc.cfg_pending;
    assert_toggle = dut.u_cfg_cdc.cfg_req_q;
    point_watch = 1'b1;
    rst_n = 1'b0;
    reset_asserted_at = $realtime;
    #0.01;
    if (dut.u_cfg_cdc.cfg_out !== CFG_RESET || s_iq_tready !== 1'b0)
      fail($sformatf("%s: core configuration %013x, s_iq_tready %b at the assertion", label,
                     dut.u_cfg_cdc.cfg_out, s_iq_tready));

    #(reset_asserted_at + reset_length - $realtime);
    wait_quiet_point();
    if (late_start)
      force dut.u_core_reset_hclk_sync.sync_stage1 = 1'b0;
    if (late_clock)
      force dut.u_core_reset_sync.sync_stage1 = 1'b0;
    rst_n = 1'b1;
    reset_released_at = $realtime;
    edge_log = 1'b1;
    late_request_armed = late_clock;
    offer_frame();
    fork
      if (late_start) begin
        @(posedge hclk);
        #0.1;
        release dut.u_core_reset_hclk_sync.sync_stage1;
        if (dut.u_core_reset_hclk_sync.sync_stage1 === 1'b0 && rst_n === 1'b1)
          late_starts++;
      end
      if (late_clock) begin
        @(posedge clk);
        #0.1;
        release dut.u_core_reset_sync.sync_stage1;
        if (dut.u_core_reset_sync.sync_stage1 === 1'b0 && rst_n === 1'b1)
          late_releases++;
      end
    join
  endtask

  // From the assertion the core holds the reset configuration until its
  // first load after the release, which must bring the expected word whole
  task automatic check_core_configuration(input logic [49:0] expected, input string label);
    int first;
    if (cfg_changes == 0 || cfg_change_time[0] > reset_asserted_at + 0.001 || cfg_change_value[0] !== CFG_RESET)
      fail($sformatf("%s: the probe on the core configuration saw no change to the reset values at the assertion",
                     label));
    first = -1;
    for (int i = 0; i < cfg_loads && i < 16; i++)
      if (first < 0 && cfg_load_time[i] > reset_released_at)
        first = i;
    if (first < 0)
      fail($sformatf("%s: the core takes no configuration after the release", label));
    else if (cfg_load_value[first] !== expected)
      fail($sformatf("%s: the core first takes %013x at %0.3f ns, %0.3f ns after the release, expected %013x",
                     label, cfg_load_value[first], cfg_load_time[first],
                     cfg_load_time[first] - reset_released_at, expected));
    if (cfg_changes > 16)
      fail($sformatf("%s: the core configuration changes %0d times", label, cfg_changes));
    for (int i = 0; i < cfg_changes && i < 16; i++)
      if (cfg_change_time[i] > reset_asserted_at + 0.001 &&
          (first < 0 || cfg_change_time[i] < cfg_load_time[first] - 0.001))
        fail($sformatf("%s: the core configuration becomes %013x at %0.3f ns, %0.3f ns after the assertion",
                       label, cfg_change_value[i], cfg_change_time[i], cfg_change_time[i] - reset_asserted_at));
  endtask

  // No transfer starts from edge 4 after the assertion, the later of the
  // edges from which the hclk side sees the reset, and the first one after
  // the release starts on hclk edge start_edge after the release
  task automatic check_transfer_start(input realtime edge_zero, input int start_edge, input string label);
    realtime start_time;
    int      first;
    if (hclk_edges < start_edge) begin
      fail($sformatf("%s: only %0d hclk edges logged after the release", label, hclk_edges));
      return;
    end
    start_time = hclk_edge_time[start_edge - 1];
    first = -1;
    for (int i = 0; i < hold_starts && i < 16; i++) begin
      if (hold_start_time[i] > edge_zero + 4.0 * hclk_period - 0.001 && hold_start_time[i] < start_time - 0.001)
        fail($sformatf("%s: a transfer starts at %0.3f ns, %0.3f ns after the release, before hclk edge %0d",
                       label, hold_start_time[i], hold_start_time[i] - reset_released_at, start_edge));
      if (first < 0 && hold_start_time[i] > start_time - 0.001)
        first = i;
    end
    if (first < 0)
      fail($sformatf("%s: no transfer starts after the release", label));
    else if (hold_start_time[first] > start_time + 0.001)
      fail($sformatf("%s: the first transfer after the release starts at %0.3f ns, expected hclk edge %0d at %0.3f ns",
                     label, hold_start_time[first], start_edge, start_time));
  endtask

  // --------------------------------------------------------------------------
  // CTRL.ENABLE cleared during a core reset
  // --------------------------------------------------------------------------

  // A write of 0 to CTRL ends on hclk edge write_edge after edge 0, and the
  // reset is asserted phase ns after edge 0. For cycle 0 or more, a write of
  // CTRL.ENABLE 1 is also in flight: the reset falls in cycle cycle of its
  // transfer, cycle 0 being its data phase.
  int enable_points   = 0;
  int pending_points  = 0;
  int toggle_points   = 0;

  task automatic enable_point(input bit parity, input int cycle, input int write_edge, input int slot,
                              input realtime phase, input string label);
    realtime edge_zero;
    realtime in_flight_end;
    ahb_write(REG_CTRL, 32'h1);
    settle_toggle(parity, label);

    edge_zero = hclk_edge_ahead(cycle + 6, slot);
    in_flight_end = edge_zero + (1 - cycle) * hclk_period;
    fork
      begin
        if (cycle >= 0) begin
          #(in_flight_end - 1.5 * hclk_period - 1.0 - $realtime);
          ahb_write(REG_CTRL, 32'h1);
          check_write_edge(in_flight_end, label);
        end
        #(edge_zero + (write_edge - 1.5) * hclk_period - 1.0 - $realtime);
        ahb_write(REG_CTRL, 32'h0);
        check_write_edge(edge_zero + write_edge * hclk_period, label);
      end
      begin
        #(edge_zero + phase - $realtime);
        point_reset(edge_zero, 1'b0, 1'b0, label);
      end
    join
    enable_points++;
    if (assert_pending)
      pending_points++;
    if (assert_toggle)
      toggle_points++;

    // No beat long after the release
    while (clk_edges < 300)
      @(negedge clk);
    if (ready_rises != 0 || beats_taken != 0)
      fail($sformatf("%s: s_iq_tready rises %0.3f ns after the release, %0d beats taken", label,
                     ready_rise_time - reset_released_at, beats_taken));
    if (beats_taken == 0 && (s_iq_tvalid !== 1'b1 || s_iq_tuser !== 1'b1))
      fail($sformatf("%s: no frame start offered after the release", label));
    s_iq_tvalid = 1'b0;
    s_iq_tuser = 1'b0;

    wait_core_running(label);
    wait_config_applied(label);
    check_core_configuration(CFG_HALTED, label);
    for (int i = 0; i < cfg_changes && i < 16; i++)
      if (cfg_change_time[i] > reset_asserted_at - 0.001 && cfg_change_value[i][0] === 1'b1)
        fail($sformatf("%s: the core has CTRL.ENABLE 1 again at %0.3f ns, %0.3f ns after the assertion", label,
                       cfg_change_time[i], cfg_change_time[i] - reset_asserted_at));
    check_transfer_start(edge_zero, 6, label);
    if (dut.u_cfg_cdc.cfg_out !== CFG_HALTED || ready_rises != 0 || beats_taken != 0)
      fail($sformatf("%s: core configuration %013x, %0d rises of s_iq_tready, %0d beats after the reset", label,
                     dut.u_cfg_cdc.cfg_out, ready_rises, beats_taken));
    point_watch = 1'b0;
    edge_log = 1'b0;
  endtask

  // CTRL 0 written in a minimum-length core reset, with a frame start offered
  // from the release. The bench probes the core configuration (cfg_cdc's
  // cfg_out) and the hold register's loads, because an ENABLE 1 that reaches
  // the core only briefly need not show as a beat. The write ends on every
  // hclk edge of the reset, with the request toggle at 0 and at 1. Then a
  // write of ENABLE 1 is in flight at the assertion, swept over every hclk
  // cycle from its data phase to the cycle after CFG_PENDING falls, at five
  // phases of clk to hclk.
  task automatic test_cfg_enable_in_reset();
    realtime length;
    realtime longest;
    realtime phase;
    int      cycles;
    int      slot;
    string   label;

    watchdog_limit = 4_000_000.0;
    ahb_write(REG_PASSES, 32'h1);
    ahb_write(REG_RANGE, 32'h8);
    ahb_write(REG_THRESH, 32'h3000);
    ahb_write(REG_INIT_LAG, 32'hF9);
    ahb_write(REG_CTRL, 32'h1);
    wait_config_applied("enable");
    if (dut.u_cfg_cdc.cfg_out !== CFG_BASE)
      fail($sformatf("enable: core configuration %013x, expected %013x", dut.u_cfg_cdc.cfg_out, CFG_BASE));

    // Write ending on each edge of the reset
    for (int parity = 0; parity < 2; parity++) begin
      for (int k = 1; k <= 13; k++) begin
        slot = (k + 2 * parity) % 5;
        phase = 1.0 + 1.75 * ((3 * k + parity) % 5);
        if (k > last_edge_in_reset(phase))
          continue;
        label = $sformatf("enable, toggle at %0d, reset %0.2f ns after edge 0 (slot %0d), CTRL written on edge %0d",
                          parity, phase, slot, k);
        enable_point(1'(parity), -1, k, slot, phase, label);
      end
    end
    note($sformatf("CTRL 0 written in the reset: %0d points, %0d with the request toggle at 1 at the assertion",
                   enable_points, toggle_points));

    // Transfer length, at each of the five hclk edges of the 50 ns pattern
    longest = 0.0;
    for (slot = 0; slot < 5; slot++) begin
      while ((hclk_count + 3) % 5 != slot)
        @(negedge hclk);
      ahb_write(REG_CTRL, 32'h1);
      if (dut.u_cfg_cdc.cfg_pending !== 1'b1)
        fail("enable: no transfer pending after the write");
      wait (dut.u_cfg_cdc.cfg_pending === 1'b0);
      length = $realtime - write_end;
      if (length > longest)
        longest = length;
      wait_config_applied("enable");
    end
    cycles = $rtoi($ceil(longest / hclk_period)) + 1;
    note($sformatf("transfer ends at most %0.1f ns after its write's data phase, cycles 0 to %0d swept",
                   longest, cycles));

    // Transfer in flight
    enable_points = 0;
    pending_points = 0;
    toggle_points = 0;
    for (slot = 0; slot < 5; slot++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int cycle = 0; cycle <= cycles; cycle++) begin
          phase = 1.0 + 1.75 * ((slot + cycle) % 5);
          label = $sformatf("enable, toggle at %0d, reset in cycle %0d of a transfer, %0.2f ns after edge 0 (slot %0d)",
                            parity, cycle, phase, slot);
          enable_point(1'(parity), cycle, 7, slot, phase, label);
        end
      end
    end
    note($sformatf("transfer in flight: %0d points, %0d with CFG_PENDING 1 and %0d with the request toggle at 1 at the assertion",
                   enable_points, pending_points, toggle_points));
    if (pending_points == 0 || pending_points == enable_points || toggle_points == 0)
      fail("enable: the sweep missed transfers in flight or completed ones");
  endtask

  // --------------------------------------------------------------------------
  // Fields written during a core reset
  // --------------------------------------------------------------------------

  int fields_points   = 0;
  int rise_counts [2][2];
  int release_binds   = 0;
  int earliest_edge;
  int latest_edge;

  task automatic fields_point(input bit parity, input bit late_start, input bit late_clock, input int slot,
                              input realtime phase, input string label);
    realtime edge_zero;
    int      last_edge;
    int      start_edge;
    int      before_start;
    int      after_release;
    int      early_end;
    int      late_end;
    int      starts_before;
    int      releases_before;
    int      requests_before;
    int      idle_before;

    ahb_write(REG_THRESH, 32'h3000);
    ahb_write(REG_INIT_LAG, 32'hF9);
    settle_toggle(parity, label);
    starts_before = late_starts;
    releases_before = late_releases;
    requests_before = late_requests;
    idle_before = late_request_idle;

    edge_zero = hclk_edge_ahead(6, slot);
    last_edge = last_edge_in_reset(phase);
    fork
      begin
        #(edge_zero + 1.5 * hclk_period - 1.0 - $realtime);
        ahb_write(REG_THRESH, 32'hFFFF);
        check_write_edge(edge_zero + 3.0 * hclk_period, label);
        #(edge_zero + (last_edge - 1.5) * hclk_period - 1.0 - $realtime);
        ahb_write(REG_INIT_LAG, 32'h6);
        check_write_edge(edge_zero + last_edge * hclk_period, label);
      end
      begin
        #(edge_zero + phase - $realtime);
        point_reset(edge_zero, late_start, late_clock, label);
      end
    join
    start_edge = late_start ? 7 : 6;
    while ((line_starts == 0 || hclk_edges <= start_edge) && clk_edges < 400)
      @(negedge clk);
    fields_points++;

    // Core configuration and transfer start
    check_core_configuration(CFG_FIELDS, label);
    check_transfer_start(edge_zero, start_edge, label);

    // First rise of s_iq_tready, counted in clk edges after the release: the
    // later of edge 4 or 5 after the transfer start and edge 6 or 7 after the
    // release, and edge 10 to 14 at the nominal clocks
    if (ready_rises == 0) begin
      fail($sformatf("%s: s_iq_tready does not rise after the release", label));
    end else if (hclk_edges >= start_edge) begin
      before_start = clk_edges_in(reset_released_at, hclk_edge_time[start_edge - 1]);
      after_release = clk_edges_in(reset_released_at, ready_rise_time);
      early_end = (before_start + 4 > 6) ? before_start + 4 : 6;
      late_end = (before_start + 5 > 7) ? before_start + 5 : 7;
      if (ready_rise_time < reset_released_at || after_release < early_end || after_release > late_end)
        fail($sformatf("%s: s_iq_tready first rises %0.3f ns after the release, on clk edge %0d, expected %0d to %0d (hclk edge %0d after clk edge %0d)",
                       label, ready_rise_time - reset_released_at, after_release, early_end, late_end, start_edge,
                       before_start));
      if (clk_period == CLK_PERIOD && hclk_period == HCLK_PERIOD && (after_release < 10 || after_release > 14))
        fail($sformatf("%s: s_iq_tready first rises on clk edge %0d after the release at the nominal clocks",
                       label, after_release));
      if (after_release >= early_end && after_release <= late_end)
        rise_counts[start_edge - 6][after_release - early_end]++;
      if (before_start + 4 < 6)
        release_binds++;
      if (after_release < earliest_edge)
        earliest_edge = after_release;
      if (after_release > latest_edge)
        latest_edge = after_release;
    end
    if (first_beat_time >= 0.0 && first_beat_time < ready_rise_time)
      fail($sformatf("%s: a beat is taken %0.3f ns after the release, before s_iq_tready rises", label,
                     first_beat_time - reset_released_at));

    // First line of the frame
    if (line_starts == 0)
      fail($sformatf("%s: partition 0 starts no line, %0d beats taken", label, beats_taken));
    else if (line_fields !== CFG_FIELDS[49:1])
      fail($sformatf("%s: partition 0 starts its first line with fields %013x, expected %013x", label,
                     line_fields, CFG_FIELDS[49:1]));

    // Emulations
    if (late_start && late_starts != starts_before + 1)
      fail($sformatf("%s: no late first stage of the core reset synchronizer emulated", label));
    if (late_clock && late_releases != releases_before + 1)
      fail($sformatf("%s: no late first stage of the core reset synchronizer on clk emulated", label));
    if (late_clock && late_requests == requests_before && late_request_idle == idle_before)
      fail($sformatf("%s: no late first stage of the request synchronizer emulated", label));

    while (beats_taken < beat_limit && clk_edges < 600)
      @(negedge clk);
    s_iq_tvalid = 1'b0;
    s_iq_tuser = 1'b0;
    wait_core_running(label);
    wait_config_applied(label);
    if (dut.u_cfg_cdc.cfg_out !== CFG_FIELDS)
      fail($sformatf("%s: core configuration %013x after the reset, expected %013x", label,
                     dut.u_cfg_cdc.cfg_out, CFG_FIELDS));
    late_request_armed = 1'b0;
    point_watch = 1'b0;
    edge_log = 1'b0;
  endtask

  // Both toggle values and every combination of the two late stages, with
  // the reset asserted in slots 0 to slots - 1 of the 50 ns pattern
  task automatic fields_sweep(input int slots);
    realtime phase;
    string   setup;
    string   stages;
    string   label;

    setup = $sformatf("hclk %0.3f ns, clk %0.3f ns, rst_n %0.3f ns", hclk_period, clk_period, reset_length);
    ahb_write(REG_PASSES, 32'h1);
    ahb_write(REG_RANGE, 32'h8);
    ahb_write(REG_CTRL, 32'h1);
    fields_points = 0;
    for (int i = 0; i < 2; i++)
      for (int j = 0; j < 2; j++)
        rise_counts[i][j] = 0;
    release_binds = 0;
    earliest_edge = 1000;
    latest_edge = -1;
    late_starts = 0;
    late_releases = 0;
    late_requests = 0;
    late_request_idle = 0;
    for (int slot = 0; slot < slots; slot++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int late = 0; late < 4; late++) begin
          phase = 1.0 + (hclk_period - 3.0) * ((slot + late + parity) % 5) / 4.0;
          case (late)
            0:       stages = "none";
            1:       stages = "hclk";
            2:       stages = "clk";
            default: stages = "hclk and clk";
          endcase
          label = $sformatf("fields, %s, toggle at %0d, late stages %s, reset %0.2f ns after edge 0 (slot %0d)",
                            setup, parity, stages, phase, slot);
          fields_point(1'(parity), late[0], late[1], slot, phase, label);
        end
      end
    end
    note($sformatf("%s: %0d points; s_iq_tready first 1 at the early/late end of its bound in %0d/%0d points with the transfer on hclk edge 6 and %0d/%0d on edge 7, on clk edge %0d to %0d after the release, the release's term binding in %0d; late stages %0d on hclk, %0d on clk, %0d in the request synchronizer (%0d requests with it still in reset)",
                   setup, fields_points, rise_counts[0][0], rise_counts[0][1], rise_counts[1][0], rise_counts[1][1],
                   earliest_edge, latest_edge, release_binds, late_starts, late_releases, late_requests,
                   late_request_idle));
    if (rise_counts[0][0] == 0 || rise_counts[1][1] == 0)
      fail($sformatf("%s: the sweep missed an end of the bound for s_iq_tready", setup));
  endtask

  // THRESH 0xFFFF on hclk edge 3 and INIT_LAG 6 on the last hclk edge of a
  // minimum-length core reset, CTRL.ENABLE left at 1 and a frame start
  // offered from the release. The bench probes the core configuration and
  // the hold register's loads, and reads the fields that partition 0 takes
  // at its first line start. It emulates a late first stage in the core
  // reset's synchronizer on hclk, and in its synchronizer on clk together
  // with the request synchronizer, which move the first rise of s_iq_tready
  // to the late ends of its bound. Nominal clocks, then clk at 30 ns, where
  // the bound's term from the release can be the later one, then hclk at
  // 25 ns.
  task automatic test_cfg_fields_in_reset();
    watchdog_limit = 4_000_000.0;
    fields_sweep(5);

    rst_n = 1'b0;
    hresetn = 1'b0;
    reset_asserted_at = $realtime;
    set_clocks(30.0, HCLK_PERIOD, 0);
    #(4 * reset_length);
    reset_release(1'b1, 1'b1);
    wait_core_running("slow clk");
    fields_sweep(3);
    if (release_binds == 0)
      fail("fields: with clk at 30 ns the release's term of the bound never binds");

    rst_n = 1'b0;
    hresetn = 1'b0;
    reset_asserted_at = $realtime;
    set_clocks(CLK_PERIOD, SLOW_HCLK, 2);
    #(4 * reset_length);
    reset_release(1'b1, 1'b1);
    wait_core_running("slow hclk");
    fields_sweep(3);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "event_seen";
    $display("RDC NOTE test %s", test_name);
    power_on();

    if (test_name == "event_seen")
      test_event(EVENT_SEEN);
    else if (test_name == "event_toggle")
      test_event(EVENT_TOGGLE);
    else if (test_name == "start_seen")
      test_start(START_SEEN);
    else if (test_name == "start_toggle")
      test_start(START_TOGGLE);
    else if (test_name == "cfg_transfer")
      test_cfg_transfer();
    else if (test_name == "status_copy")
      test_status_copy();
    else if (test_name == "bist_in_reset")
      test_bist_in_reset();
    else if (test_name == "cfg_enable_in_reset")
      test_cfg_enable_in_reset();
    else if (test_name == "cfg_fields_in_reset")
      test_cfg_fields_in_reset();
    else
      fail($sformatf("unknown test %s", test_name));

    wait_hclk(10);
    if (error_count == 0)
      $display("RDC PASS");
    else
      $display("RDC FAIL with %0d errors", error_count);
    $finish(0);
  end

endmodule
