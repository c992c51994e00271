// ============================================================================
// mset_tb.sv : Mayenne-SET top-level self-checking testbench
// ============================================================================

`timescale 1ns/1ps

module mset_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  LINE_BEATS  = 1024;
  localparam int  LINE_VALUES = 56;
  localparam int  MAX_LINES   = 128;
  localparam int  MAX_BEATS   = MAX_LINES * LINE_BEATS;
  localparam int  MAX_VALUES  = MAX_LINES * LINE_VALUES;
  localparam int  QUEUE_LINES = 256;
  localparam int  JOB_LINES   = 256;
  localparam int  MAX_OPS     = 64;
  localparam int  MAX_ERRORS  = 20;
  localparam real HCLK_PERIOD = 10.0;
  localparam real HCLK_PHASE  = 3.1;
  localparam int  STATUS_LAG  = 32;

  // Register map
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_PASSES        = 12'h008;
  localparam logic [11:0] REG_RANGE         = 12'h00C;
  localparam logic [11:0] REG_THRESH        = 12'h010;
  localparam logic [11:0] REG_INIT_LAG      = 12'h014;
  localparam logic [11:0] REG_RECIP         = 12'h018;
  localparam logic [11:0] REG_STATUS        = 12'h01C;
  localparam logic [11:0] REG_BIST          = 12'h020;
  localparam logic [11:0] REG_BIST_FAIL     = 12'h024;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h028;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h02C;
  localparam logic [11:0] REG_LINES         = 12'h030;
  localparam logic [11:0] REG_WINDOW_CYCLES = 12'h034;

  localparam logic [31:0] ID_VALUE = 32'h4D53_4554;

  // STATUS bits
  localparam int ST_CORE_RESET   = 0;
  localparam int ST_BUSY         = 1;
  localparam int ST_BIST_BUSY    = 2;
  localparam int ST_BIST_DONE    = 3;
  localparam int ST_BIST_FAIL    = 4;
  localparam int ST_BIST_REFUSED = 5;
  localparam int ST_FRAME_ERR    = 6;
  localparam int ST_LINE_ERR     = 7;
  localparam int ST_CFG_PENDING  = 8;

  // IRQ_STATUS bits
  localparam int IRQ_BIST_DONE    = 0;
  localparam int IRQ_BIST_REFUSED = 1;
  localparam int IRQ_FRAME_ERR    = 2;
  localparam int IRQ_LINE_ERR     = 3;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk;
  logic         hclk;
  logic         rst_n;
  logic         hresetn;

  logic         s_iq_tvalid;
  logic         s_iq_tready;
  logic [63:0]  s_iq_tdata;
  logic         s_iq_tlast;
  logic         s_iq_tuser;

  logic         m_strain_tvalid;
  logic         m_strain_tready;
  logic [31:0]  m_strain_tdata;
  logic         m_strain_tlast;
  logic         m_strain_tuser;

  logic         thru_in_valid;
  logic [127:0] thru_in_data;
  logic         thru_out_valid;
  logic [127:0] thru_out_data;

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

  logic         scan_en;
  logic         test_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  mset_top dut (
    .clk             (clk),
    .hclk            (hclk),
    .rst_n           (rst_n),
    .hresetn         (hresetn),
    .s_iq_tvalid     (s_iq_tvalid),
    .s_iq_tready     (s_iq_tready),
    .s_iq_tdata      (s_iq_tdata),
    .s_iq_tlast      (s_iq_tlast),
    .s_iq_tuser      (s_iq_tuser),
    .m_strain_tvalid (m_strain_tvalid),
    .m_strain_tready (m_strain_tready),
    .m_strain_tdata  (m_strain_tdata),
    .m_strain_tlast  (m_strain_tlast),
    .m_strain_tuser  (m_strain_tuser),
    .thru_in_valid   (thru_in_valid),
    .thru_in_data    (thru_in_data),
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
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Run state and reporting
  // ==========================================================================

  string       test_name;
  string       case_argument;
  int          seed;
  int          error_count;
  longint      watchdog_cycles;
  logic [17:0] fault_mask;
  logic [17:0] bist_expected;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] x;
    x = (value == 32'h0) ? 32'h1234_5679 : value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endtask

  task automatic note(input string message);
    $display("BENCH NOTE at %0.3f ns: %s", $realtime, message);
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real     clk_period;
  real     clk_high;
  real     clk_low;
  realtime clk_last_edge;
  realtime clk_next_edge;
  realtime hclk_last_edge;
  realtime hclk_next_edge;
  longint  clk_cycle;
  longint  hclk_cycle;
  int      core_release_edges;
  real     reset_min_length;
  real     transfer_bound;

  task automatic start_clocks();
    int period_ps;
    period_ps = $rtoi(clk_period * 1000.0 + 0.5);
    clk_high = (period_ps / 2) / 1000.0;
    clk_low = (period_ps - period_ps / 2) / 1000.0;
    reset_min_length = 8.0 * clk_period + 5.0 * HCLK_PERIOD;
    transfer_bound = 16.0 * clk_period + 8.0 * HCLK_PERIOD;
    fork
      forever begin
        clk_next_edge = $realtime + clk_low;
        #(clk_low);
        clk = 1'b1;
        clk_cycle++;
        if (rst_n !== 1'b1)
          core_release_edges = 0;
        else if (core_release_edges < 1000)
          core_release_edges++;
        clk_last_edge = $realtime;
        clk_next_edge = $realtime + clk_high;
        #(clk_high);
        clk = 1'b0;
        clk_last_edge = $realtime;
      end
      begin
        hclk_next_edge = HCLK_PHASE;
        #(HCLK_PHASE);
        forever begin
          hclk = ~hclk;
          if (hclk)
            hclk_cycle++;
          hclk_last_edge = $realtime;
          hclk_next_edge = $realtime + HCLK_PERIOD / 2.0;
          #(HCLK_PERIOD / 2.0);
        end
      end
    join_none
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  // A point at least 0.4 ns away from every edge of both clocks
  task automatic wait_quiet_point();
    forever begin
      if (clk_next_edge - $realtime > 0.4 && $realtime - clk_last_edge > 0.4 &&
          hclk_next_edge - $realtime > 0.4 && $realtime - hclk_last_edge > 0.4)
        break;
      #0.25;
    end
  endtask

  // Watchdog
  always @(negedge clk) begin
    if (clk_cycle > watchdog_cycles) begin
      $display("BENCH FAIL at %0.3f ns: watchdog after %0d clk cycles", $realtime, clk_cycle);
      $finish;
    end
  end

  // ==========================================================================
  // Through bus
  // ==========================================================================

  int           thru_valid_pct;
  logic [31:0]  thru_random;
  int           thru_edges;
  logic         thru_stage1_valid;
  logic         thru_stage2_valid;
  logic [127:0] thru_stage1_data;
  logic [127:0] thru_stage2_data;
  bit           thru_stage1_known;
  bit           thru_stage2_known;
  longint       thru_beats_checked;

  // Two stages on clk, each data stage loaded only by its valid
  always @(negedge clk) if (clk_cycle > 0) begin
    if (thru_stage1_valid) begin
      thru_stage2_data = thru_stage1_data;
      thru_stage2_known = thru_stage1_known;
    end
    thru_stage2_valid = thru_stage1_valid;
    if (thru_in_valid) begin
      thru_stage1_data = thru_in_data;
      thru_stage1_known = 1'b1;
    end
    thru_stage1_valid = thru_in_valid;
    if (thru_edges < 2)
      thru_edges++;

    if (thru_edges >= 2) begin
      assert (thru_out_valid === thru_stage2_valid)
        else fail($sformatf("thru_out_valid is %b, expected %b", thru_out_valid, thru_stage2_valid));
      if (thru_stage2_known) begin
        assert (thru_out_data === thru_stage2_data)
          else fail($sformatf("thru_out_data is %032x, expected %032x", thru_out_data, thru_stage2_data));
        if (thru_stage2_valid)
          thru_beats_checked++;
      end
    end

    thru_random = xorshift(thru_random);
    thru_in_valid = (thru_random % 100) < thru_valid_pct;
    for (int word = 0; word < 4; word++) begin
      thru_random = xorshift(thru_random);
      thru_in_data[32 * word +: 32] = thru_random;
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [63:0] case_iq     [MAX_BEATS + 1];
  logic [3:0]  case_user   [MAX_BEATS + 1];
  logic [31:0] case_strain [MAX_VALUES + 1];
  logic [31:0] case_meta   [8];
  int          case_lines;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string stem;
    int    beats;
    int    values;
    stem = {"tests/cases/", name};
    foreach (case_meta[i])
      case_meta[i] = 32'hFFFF_FFFF;
    if (!file_exists({stem, ".meta.hex"}) || !file_exists({stem, ".iq.hex"}) ||
        !file_exists({stem, ".user.hex"}) || !file_exists({stem, ".strain.hex"})) begin
      fail($sformatf("case %s: a file is missing in tests/cases", name));
      $finish;
    end
    $readmemh({stem, ".meta.hex"}, case_meta);
    case_lines = case_meta[0];
    beats = case_lines * LINE_BEATS;
    values = case_lines * LINE_VALUES;
    if (case_lines < 1 || case_lines > MAX_LINES || case_meta[7] != beats) begin
      fail($sformatf("case %s: %0d lines and %0d beats cannot be played", name, case_meta[0], case_meta[7]));
      $finish;
    end

    // Sentinels just before and after the end catch short and long files
    case_iq[beats - 1] = 64'hDEAD_0001_BEEF_0001;
    case_iq[beats] = 64'hDEAD_0002_BEEF_0002;
    case_user[beats - 1] = 4'hF;
    case_user[beats] = 4'hF;
    case_strain[values - 1] = 32'hDEAD_BEEF;
    case_strain[values] = 32'hDEAD_BEEF;
    $readmemh({stem, ".iq.hex"}, case_iq);
    $readmemh({stem, ".user.hex"}, case_user);
    $readmemh({stem, ".strain.hex"}, case_strain);
    if (case_iq[beats - 1] == 64'hDEAD_0001_BEEF_0001 || case_iq[beats] != 64'hDEAD_0002_BEEF_0002 ||
        case_user[beats - 1] == 4'hF || case_user[beats] != 4'hF ||
        case_strain[values - 1] == 32'hDEAD_BEEF || case_strain[values] != 32'hDEAD_BEEF) begin
      fail($sformatf("case %s: file lengths disagree with %0d lines", name, case_lines));
      $finish;
    end
    if (case_user[0] != 4'h1) begin
      fail($sformatf("case %s: the first beat is not a frame start", name));
      $finish;
    end
    note($sformatf("case %s: %0d lines, CTRL %0h PASSES %0d RANGE %0d THRESH %04h INIT_LAG %02h RECIP %04h",
                   name, case_lines, case_meta[1], case_meta[2], case_meta[3], case_meta[4],
                   case_meta[5], case_meta[6]));
  endtask

  function automatic bit case_frame_start(input int line);
    return case_user[line * LINE_BEATS] == 4'h1;
  endfunction

  // ==========================================================================
  // IQ input stream
  // ==========================================================================

  // Case lines to send, appended by the tests
  int          job_source [JOB_LINES];
  bit          job_frame  [JOB_LINES];
  int          job_length;
  int          job_line;
  int          job_beat;
  int          stream_gap_pct;
  bit          stream_hold;
  bit          offering;
  int          error_line;
  int          error_tlast_beat;
  int          error_tuser_beat;
  logic [31:0] stream_random;

  // The design's view of the stream
  bit          discarding;
  int          dut_beat;
  longint      beats_accepted;
  longint      beats_discarded;
  int          lines_started;
  bit          expect_frame_err;
  bit          expect_line_err;
  longint      last_accept_cycle;
  realtime     first_accept_time;
  longint      last_progress_cycle;

  // Expected output lines, in arrival order
  int          exp_source      [QUEUE_LINES];
  bit          exp_first       [QUEUE_LINES];
  longint      exp_start_cycle [QUEUE_LINES];
  longint      exp_end_cycle   [QUEUE_LINES];
  realtime     exp_end_time    [QUEUE_LINES];
  bit          exp_unchecked   [QUEUE_LINES];
  bit          unchecked_frame;
  int          exp_head;
  int          exp_tail;
  int          exp_value;
  longint      values_received;
  longint      values_compared;
  longint      values_unchecked;

  task automatic push_line(input int source, input bit first);
    if (exp_tail - exp_head >= QUEUE_LINES) begin
      fail("expected-line queue overflow");
      $finish;
    end
    exp_source[exp_tail % QUEUE_LINES] = source;
    exp_first[exp_tail % QUEUE_LINES] = first;
    exp_start_cycle[exp_tail % QUEUE_LINES] = clk_cycle;
    if (first)
      unchecked_frame = 1'b0;
    exp_unchecked[exp_tail % QUEUE_LINES] = unchecked_frame;
    exp_tail++;
  endtask

  // A line that a partition starts while the core holds the reset values of
  // an AHB reset is tracked with them, and its lateral seeds reach every later
  // group of the frame. Such lines, up to the next frame start, are checked
  // for their framing only.
  task automatic mark_unchecked();
    for (int line = exp_head; line < exp_tail; line++)
      exp_unchecked[line % QUEUE_LINES] = 1'b1;
    unchecked_frame = 1'b1;
  endtask

  task automatic enqueue_line(input int source, input bit frame);
    if (job_length >= JOB_LINES) begin
      fail("stream job overflow");
      $finish;
    end
    job_source[job_length] = source;
    job_frame[job_length] = frame;
    job_length++;
    last_progress_cycle = clk_cycle;
  endtask

  task automatic enqueue_case_lines(input int first, input int count);
    for (int line = first; line < first + count; line++)
      enqueue_line(line, case_frame_start(line));
  endtask

  task automatic offer_beat();
    int          source;
    logic [63:0] data;
    logic        last;
    logic        user;
    source = job_source[job_line];
    data = case_iq[source * LINE_BEATS + job_beat];
    user = (job_beat == 0) && job_frame[job_line];
    last = (job_beat == LINE_BEATS - 1);
    if (job_line == error_line && job_beat == error_tlast_beat)
      last = !last;
    if (job_line == error_line && job_beat == error_tuser_beat)
      user = 1'b1;
    s_iq_tdata = data;
    s_iq_tlast = last;
    s_iq_tuser = user;
    s_iq_tvalid = 1'b1;
    offering = 1'b1;
  endtask

  task automatic idle_beat();
    stream_random = xorshift(stream_random);
    s_iq_tvalid = 1'b0;
    s_iq_tdata = {stream_random, ~stream_random};
    s_iq_tlast = stream_random[3];
    s_iq_tuser = stream_random[7];
  endtask

  task automatic accept_beat();
    beats_accepted++;
    if (beats_accepted == 1)
      first_accept_time = $realtime;
    last_accept_cycle = clk_cycle;
    last_progress_cycle = clk_cycle;
    offering = 1'b0;
    if (discarding && !s_iq_tuser) begin
      beats_discarded++;
    end else begin
      if (discarding) begin
        discarding = 1'b0;
        dut_beat = 0;
      end
      if (dut_beat == 0) begin
        push_line(job_source[job_line], s_iq_tuser);
        lines_started++;
      end else if (s_iq_tuser) begin
        expect_frame_err = 1'b1;
      end
      if (s_iq_tlast != (dut_beat == LINE_BEATS - 1))
        expect_line_err = 1'b1;
      dut_beat = (dut_beat + 1) % LINE_BEATS;
    end
    job_beat++;
    if (job_beat == LINE_BEATS) begin
      job_beat = 0;
      job_line++;
    end
  endtask

  // Offer at the falling edge, and count a beat when valid and ready are
  // both 1 there, since both hold until the next rising edge
  always @(negedge clk) if (clk_cycle > 0) begin
    if (!offering) begin
      stream_random = xorshift(stream_random);
      if (job_line < job_length && !stream_hold && (stream_random % 100) >= stream_gap_pct)
        offer_beat();
      else
        idle_beat();
    end
    if (offering && s_iq_tready === 1'b1)
      accept_beat();
  end

  // ==========================================================================
  // Strain output stream
  // ==========================================================================

  int          strain_ready_mode;
  int          strain_ready_pct;
  int          stall_at_line;
  logic [31:0] strain_random;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  task automatic receive_value();
    int   slot;
    int   source;
    int   index;
    logic expect_last;
    logic expect_user;
    values_received++;
    last_progress_cycle = clk_cycle;
    if (exp_head == exp_tail) begin
      fail($sformatf("strain value %08x arrived with no line outstanding", m_strain_tdata));
      return;
    end
    slot = exp_head % QUEUE_LINES;
    source = exp_source[slot];
    index = exp_value;
    expect_last = (index == LINE_VALUES - 1);
    expect_user = exp_first[slot] && (index == 0);
    assert (m_strain_tlast === expect_last)
      else fail($sformatf("line %0d value %0d: m_strain_tlast is %b", exp_head, index, m_strain_tlast));
    assert (m_strain_tuser === expect_user)
      else fail($sformatf("line %0d value %0d: m_strain_tuser is %b", exp_head, index, m_strain_tuser));
    if (exp_unchecked[slot]) begin
      values_unchecked++;
    end else begin
      values_compared++;
      assert (m_strain_tdata === case_strain[source * LINE_VALUES + index])
        else fail($sformatf("line %0d (case line %0d) value %0d: strain %08x, model %08x",
                            exp_head, source, index, m_strain_tdata,
                            case_strain[source * LINE_VALUES + index]));
    end
    if (expect_last) begin
      exp_end_cycle[slot] = clk_cycle;
      exp_end_time[slot] = $realtime;
      exp_head++;
      exp_value = 0;
    end else begin
      exp_value++;
    end
  endtask

  // Ready for the next rising edge, and the transfer at that edge
  always @(negedge clk) if (clk_cycle > 0) begin
    strain_random = xorshift(strain_random);
    case (strain_ready_mode)
      READY_ALWAYS: m_strain_tready = 1'b1;
      READY_RANDOM: m_strain_tready = (strain_random % 100) < strain_ready_pct;
      default:      m_strain_tready = 1'b0;
    endcase
    if (m_strain_tvalid === 1'b1 && m_strain_tready) begin
      receive_value();
      if (exp_head == stall_at_line && exp_value == 0)
        strain_ready_mode = READY_LOW;
    end
  end

  // AXI4-Stream: valid and data hold until ready, except through a core reset
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || clk_cycle < 3)
                   (m_strain_tvalid && !m_strain_tready) |=>
                   (m_strain_tvalid && $stable({m_strain_tdata, m_strain_tlast, m_strain_tuser})))
    else fail("m_strain_tvalid fell or m_strain data changed before m_strain_tready");

  // ==========================================================================
  // Port rules
  // ==========================================================================

  bit ahb_reset_held;

  always @(negedge clk) begin
    if (clk_cycle >= 2) begin
      assert (!$isunknown({s_iq_tready, m_strain_tvalid, thru_out_valid}))
        else fail("a clk control output is unknown");
      if (m_strain_tvalid === 1'b1) begin
        assert (!$isunknown({m_strain_tdata, m_strain_tlast, m_strain_tuser}))
          else fail("m_strain data is unknown while valid");
      end
      // Closed from the assertion until the release has passed two stages
      if (rst_n !== 1'b1 || core_release_edges <= 2) begin
        assert (s_iq_tready === 1'b0)
          else fail($sformatf("s_iq_tready is 1 in core reset (%0d edges after release)", core_release_edges));
        assert (m_strain_tvalid === 1'b0)
          else fail($sformatf("m_strain_tvalid is 1 in core reset (%0d edges after release)", core_release_edges));
      end
    end
  end

  // No wait state and no error response, in reset too
  assert property (@(posedge hclk) disable iff (hclk_cycle < 2) hreadyout === 1'b1 && hresp === 1'b0)
    else fail($sformatf("hreadyout %b, hresp %b", hreadyout, hresp));

  always @(negedge hclk) if (hclk_cycle > 0) begin
    if (hclk_cycle >= 2) begin
      assert (!$isunknown({irq, hrdata}))
        else fail("irq or hrdata is unknown");
      if (hresetn !== 1'b1 && ahb_reset_held) begin
        assert (hrdata === 32'h0)
          else fail($sformatf("hrdata is %08x during hresetn", hrdata));
        assert (irq === 1'b0)
          else fail("irq is 1 during hresetn");
      end
    end
    ahb_reset_held = (hresetn !== 1'b1);
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  typedef enum int {
    OP_IDLE,
    OP_READ,
    OP_WRITE,
    OP_BUSY,
    OP_OTHER_SLAVE,
    OP_NOT_READY
  } op_kind_t;

  op_kind_t    op_kind  [MAX_OPS];
  logic [11:0] op_addr  [MAX_OPS];
  logic [2:0]  op_size  [MAX_OPS];
  logic [31:0] op_wdata [MAX_OPS];
  logic [31:0] op_rdata [MAX_OPS];
  realtime     op_edge  [MAX_OPS];
  int          op_count;
  logic [31:0] ahb_random;

  // Register copy kept by the bench, indexed by word address
  logic [31:0] reg_copy [16];

  function automatic logic [31:0] lane_mask(input logic [11:0] addr, input logic [2:0] size);
    case (size)
      3'd0:    return 32'h0000_00FF << (8 * addr[1:0]);
      3'd1:    return 32'h0000_FFFF << (16 * addr[1]);
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(input int index);
    case (index)
      1:       return 32'h0000_0003;
      2:       return 32'h0000_0003;
      3:       return 32'h0000_003F;
      4:       return 32'h0000_FFFF;
      5:       return 32'h0000_00FF;
      6:       return 32'h0000_FFFF;
      11:      return 32'h0000_000F;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input int index);
    case (index)
      0:       return ID_VALUE;
      2:       return 32'h0000_0003;
      3:       return 32'h0000_0010;
      4:       return 32'h0000_4000;
      6:       return 32'h0000_0100;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit is_rw(input logic [11:0] addr);
    return addr[11:6] == 6'h0 && field_mask(int'(addr[5:2])) != 32'h0;
  endfunction

  // Value a register holds after a write of data on the given lanes
  function automatic logic [31:0] written_value(input int index, input logic [31:0] old,
                                                input logic [31:0] data, input logic [31:0] lanes);
    logic [31:0] merged;
    merged = ((old & ~lanes) | (data & lanes)) & field_mask(index);
    if (index == 2 && lanes[0])
      merged = (data[7:0] == 8'd0) ? 32'h1 : (data[7:0] > 8'd3) ? 32'h3 : 32'(data[1:0]);
    if (index == 3 && lanes[0] && merged[5:0] == 6'd0)
      merged = 32'h1;
    return merged;
  endfunction

  function automatic logic [31:0] place_lanes(input logic [11:0] addr, input logic [2:0] size,
                                              input logic [31:0] value, input logic [31:0] filler);
    logic [31:0] data;
    data = filler;
    case (size)
      3'd0:    data[8 * addr[1:0] +: 8] = value[7:0];
      3'd1:    data[16 * addr[1] +: 16] = value[15:0];
      default: data = value;
    endcase
    return data;
  endfunction

  task automatic copy_reset();
    for (int i = 0; i < 16; i++)
      reg_copy[i] = reset_value(i);
  endtask

  task automatic copy_write(input logic [11:0] addr, input logic [2:0] size, input logic [31:0] data);
    if (is_rw(addr))
      reg_copy[addr[5:2]] = written_value(int'(addr[5:2]), reg_copy[addr[5:2]], data, lane_mask(addr, size));
  endtask

  task automatic ops_clear();
    op_count = 0;
  endtask

  task automatic op_add(input op_kind_t kind, input logic [11:0] addr, input logic [2:0] size,
                        input logic [31:0] value);
    if (op_count >= MAX_OPS) begin
      fail("AHB sequence too long");
      $finish;
    end
    ahb_random = xorshift(ahb_random);
    op_kind[op_count] = kind;
    op_addr[op_count] = addr;
    op_size[op_count] = size;
    op_wdata[op_count] = place_lanes(addr, size, value, ahb_random);
    op_rdata[op_count] = 32'h0;
    op_count++;
  endtask

  // Write whose unselected lanes carry the given filler instead of noise
  task automatic op_add_filled(input logic [11:0] addr, input logic [2:0] size, input logic [31:0] value,
                               input logic [31:0] filler);
    op_add(OP_WRITE, addr, size, value);
    op_wdata[op_count - 1] = place_lanes(addr, size, value, filler);
  endtask

  task automatic drive_idle();
    ahb_random = xorshift(ahb_random);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = ahb_random[0];
    haddr = ahb_random[15:4];
    hsize = 3'd2;
    hready = 1'b1;
  endtask

  task automatic drive_address(input int index);
    ahb_random = xorshift(ahb_random);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr = op_addr[index];
    hsize = op_size[index];
    hready = 1'b1;
    case (op_kind[index])
      OP_WRITE: hwrite = 1'b1;
      OP_IDLE: begin
        hsel = ahb_random[0];
        htrans = 2'b00;
        hwrite = ahb_random[1];
      end
      OP_BUSY: begin
        htrans = 2'b01;
        hwrite = 1'b1;
      end
      OP_OTHER_SLAVE: begin
        hsel = 1'b0;
        hwrite = 1'b1;
      end
      OP_NOT_READY: begin
        hwrite = 1'b1;
        hready = 1'b0;
      end
      default: ;
    endcase
  endtask

  // One transfer a cycle: address at a falling edge, write data at the
  // next, read data sampled there too
  task automatic ops_run();
    for (int c = 0; c <= op_count; c++) begin
      @(negedge hclk);
      ahb_random = xorshift(ahb_random);
      if (c > 0 && op_kind[c - 1] == OP_READ)
        op_rdata[c - 1] = hrdata;
      if (c > 0 && op_kind[c - 1] == OP_WRITE)
        hwdata = op_wdata[c - 1];
      else
        hwdata = ahb_random;
      if (c < op_count) begin
        drive_address(c);
        op_edge[c] = $realtime + HCLK_PERIOD / 2.0;
      end else begin
        drive_idle();
      end
    end
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] value, input logic [2:0] size = 3'd2);
    ops_clear();
    op_add(OP_WRITE, addr, size, value);
    ops_run();
    copy_write(addr, size, op_wdata[0]);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] value);
    ops_clear();
    op_add(OP_READ, addr, 3'd2, 32'h0);
    ops_run();
    value = op_rdata[0];
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] expected, input string label);
    logic [31:0] value;
    ahb_read(addr, value);
    assert (value === expected)
      else fail($sformatf("%s: register %03x reads %08x, expected %08x", label, addr, value, expected));
  endtask

  task automatic check_copies(input string label);
    for (int index = 1; index < 12; index++)
      if (field_mask(index) != 32'h0)
        check_read(12'(index * 4), reg_copy[index], label);
  endtask

  task automatic read_status(output logic [31:0] value);
    ahb_read(REG_STATUS, value);
  endtask

  // Polls STATUS until (STATUS & mask) == match, a read every 4 hclk cycles
  task automatic poll_status(input logic [31:0] mask, input logic [31:0] match, input longint limit_hclk,
                             input string label, output logic [31:0] value);
    longint start;
    start = hclk_cycle;
    forever begin
      read_status(value);
      if ((value & mask) == match)
        break;
      if (hclk_cycle - start > limit_hclk) begin
        fail($sformatf("%s: STATUS %08x after %0d hclk cycles", label, value, limit_hclk));
        $finish;
      end
      wait_hclk(2);
    end
  endtask

  task automatic wait_core_running(input string label);
    logic [31:0] value;
    poll_status(32'h1 << ST_CORE_RESET, 32'h0, 200, {label, ": core leaves reset"}, value);
  endtask

  task automatic wait_config_applied(input string label);
    logic [31:0] value;
    wait_hclk(STATUS_LAG + 8);
    poll_status(32'h1 << ST_CFG_PENDING, 32'h0, 200, {label, ": configuration transfer"}, value);
  endtask

  // Case configuration as back-to-back writes, CTRL last
  task automatic program_case(input bit enable, input string label);
    logic [31:0] ctrl;
    ctrl = enable ? (case_meta[1] | 32'h1) : (case_meta[1] & ~32'h1);
    ops_clear();
    op_add(OP_WRITE, REG_PASSES, 3'd2, case_meta[2]);
    op_add(OP_WRITE, REG_RANGE, 3'd2, case_meta[3]);
    op_add(OP_WRITE, REG_THRESH, 3'd2, case_meta[4]);
    op_add(OP_WRITE, REG_INIT_LAG, 3'd2, case_meta[5]);
    op_add(OP_WRITE, REG_RECIP, 3'd2, case_meta[6]);
    op_add(OP_WRITE, REG_CTRL, 3'd2, ctrl);
    ops_run();
    for (int i = 0; i < op_count; i++)
      copy_write(op_addr[i], op_size[i], op_wdata[i]);
    wait_config_applied(label);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  realtime reset_asserted_at;
  realtime reset_released_at;

  task automatic core_reset_bookkeeping();
    bist_expected = 18'h0;
    exp_tail = exp_head;
    exp_value = 0;
    discarding = 1'b1;
    dut_beat = 0;
    lines_started = 0;
    expect_frame_err = 1'b0;
    expect_line_err = 1'b0;
  endtask

  // Asserts a quarter period after a rising edge of clk, so every port
  // sample at the falling edge already sees the reset
  task automatic assert_now(input bit core, input bit ahb);
    if (core) begin
      rst_n = 1'b0;
      core_reset_bookkeeping();
    end
    if (ahb) begin
      hresetn = 1'b0;
      copy_reset();
    end
    reset_asserted_at = $realtime;
  endtask

  task automatic reset_assert(input bit core, input bit ahb);
    @(posedge clk);
    #(clk_period / 4.0);
    assert_now(core, ahb);
  endtask

  task automatic reset_release(input bit core, input bit ahb, input real length);
    if ($realtime < reset_asserted_at + length)
      #(reset_asserted_at + length - $realtime);
    wait_quiet_point();
    if (core)
      rst_n = 1'b1;
    if (ahb)
      hresetn = 1'b1;
    reset_released_at = $realtime;
  endtask

  // Reads every cycle across a reset release, then their outcomes: reads
  // of an AHB reset are not taken until the release has passed two stages
  task automatic reads_across_release(input logic [11:0] addr, input int count, input bit core, input bit ahb,
                                      input real length);
    fork
      begin
        if ($realtime < reset_asserted_at + length - 3.0 * HCLK_PERIOD)
          #(reset_asserted_at + length - 3.0 * HCLK_PERIOD - $realtime);
        ops_clear();
        for (int i = 0; i < count; i++)
          op_add(OP_READ, addr, 3'd2, 32'h0);
        ops_run();
      end
      reset_release(core, ahb, length);
    join
  endtask

  task automatic check_reads(input logic [31:0] earlier, input logic [31:0] expected, input bit ahb_reset,
                             input string label);
    int after;
    after = 0;
    for (int i = 0; i < op_count; i++) begin
      if (op_edge[i] > reset_released_at)
        after++;
      if (op_kind[i] != OP_READ)
        continue;
      if (!ahb_reset) begin
        assert (op_rdata[i] === expected)
          else fail($sformatf("%s: read %0d reads %08x, expected %08x", label, i, op_rdata[i], expected));
      end else if (op_edge[i] + HCLK_PERIOD / 2.0 < reset_asserted_at) begin
        assert (op_rdata[i] === earlier)
          else fail($sformatf("%s: read %0d before the reset reads %08x, expected %08x", label, i, op_rdata[i],
                              earlier));
      end else if (op_edge[i] < reset_asserted_at) begin
        assert (op_rdata[i] === earlier || op_rdata[i] === 32'h0)
          else fail($sformatf("%s: read cut by the reset reads %08x", label, op_rdata[i]));
      end else if (op_edge[i] <= reset_released_at || after <= 2) begin
        assert (op_rdata[i] === 32'h0)
          else fail($sformatf("%s: read %0d in hresetn (%0d edges after release) reads %08x",
                              label, i, after, op_rdata[i]));
      end else begin
        assert (op_rdata[i] === expected)
          else fail($sformatf("%s: read %0d, %0d edges after release, reads %08x, expected %08x",
                              label, i, after, op_rdata[i], expected));
      end
    end
  endtask

  // Both resets from time 0, released together
  task automatic power_on(input bit minimum);
    if (minimum)
      reset_release(1'b1, 1'b1, reset_min_length);
    else
      reset_release(1'b1, 1'b1, 20.0 * clk_period);
    wait_hclk(4);
    wait_core_running("power-on");
  endtask

  // ==========================================================================
  // Waits and common checks
  // ==========================================================================

  task automatic dump_state(input string label);
    $display("BENCH STATE %s: job line %0d beat %0d of %0d lines, offering %b, hold %b, gaps %0d%%, s_iq_tready %b, beats %0d",
             label, job_line, job_beat, job_length, offering, stream_hold, stream_gap_pct, s_iq_tready, beats_accepted);
    $display("BENCH STATE %s: lines %0d started, %0d received, value %0d, m_strain_tvalid %b, tready %b",
             label, exp_tail, exp_head, exp_value, m_strain_tvalid, m_strain_tready);
  endtask

  task automatic abort(input string message);
    dump_state("at abort");
    fail(message);
    $finish;
  endtask

  // Waits while the stream or the output moves at least every idle_limit cycles
  task automatic wait_stream_sent(input longint idle_limit, input string label);
    while (job_line < job_length || offering) begin
      @(negedge clk);
      if (clk_cycle - last_progress_cycle > idle_limit)
        abort($sformatf("%s: stream stalled for %0d cycles", label, idle_limit));
    end
  endtask

  task automatic wait_stream_position(input int line, input int beat, input string label);
    while (job_line < line || (job_line == line && job_beat < beat)) begin
      @(negedge clk);
      if (clk_cycle - last_progress_cycle > 30000)
        abort($sformatf("%s: stream stalled before line %0d beat %0d", label, line, beat));
    end
  endtask

  task automatic wait_values(input longint idle_limit, input string label);
    while (exp_head != exp_tail || job_line < job_length) begin
      @(negedge clk);
      if (clk_cycle - last_progress_cycle > idle_limit)
        abort($sformatf("%s: no strain value for %0d cycles", label, idle_limit));
    end
  endtask

  task automatic wait_values_at_least(input longint count, input string label);
    while (values_received < count) begin
      @(negedge clk);
      if (clk_cycle - last_progress_cycle > 30000)
        abort($sformatf("%s: no strain value for 30000 cycles", label));
    end
  endtask

  // Status after all values are out: idle, counters and flags as expected
  task automatic check_idle(input int min_window, input logic [31:0] bist_bits, input string label);
    logic [31:0] value;
    logic [31:0] expected;
    wait_hclk(STATUS_LAG + 8);
    poll_status(32'h1 << ST_BUSY, 32'h0, 400, {label, ": BUSY clears"}, value);
    expected = bist_bits | (32'(expect_frame_err) << ST_FRAME_ERR) | (32'(expect_line_err) << ST_LINE_ERR) |
               (32'(bist_expected != 18'h0) << ST_BIST_FAIL);
    assert (value === expected)
      else fail($sformatf("%s: STATUS %08x when idle, expected %08x", label, value, expected));
    check_read(REG_LINES, 32'(lines_started & 16'hFFFF), label);
    ahb_read(REG_WINDOW_CYCLES, value);
    assert (value[31:8] == 24'h0 && int'(value) >= min_window)
      else fail($sformatf("%s: WINDOW_CYCLES %0d, a window takes at least %0d cycles", label, value, min_window));
    ahb_read(REG_BIST_FAIL, value);
    assert (value === 32'(bist_expected))
      else fail($sformatf("%s: BIST_FAIL %08x, expected %08x", label, value, 32'(bist_expected)));
  endtask

  task automatic check_irq(input string label);
    logic [31:0] status;
    logic [31:0] enable;
    ahb_read(REG_IRQ_STATUS, status);
    ahb_read(REG_IRQ_ENABLE, enable);
    wait_hclk(2);
    assert (irq === |(status & enable))
      else fail($sformatf("%s: irq %b with IRQ_STATUS %0h and IRQ_ENABLE %0h", label, irq, status, enable));
  endtask

  function automatic int case_min_window();
    return (case_meta[1][1] ? 1 : int'(case_meta[2])) * 33;
  endfunction

  // STATUS shows BUSY while lines are tracked
  task automatic check_busy(input string label);
    logic [31:0] value;
    wait_hclk(STATUS_LAG + 4);
    read_status(value);
    assert (value[ST_BUSY] === 1'b1 && value[ST_CORE_RESET] === 1'b0)
      else fail($sformatf("%s: STATUS %08x while lines are tracked", label, value));
  endtask

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  localparam longint BIST_LIMIT_HCLK = 200000;

  // Faults planted in the macro models by +sram_fault=PATH:ADDRESS:BIT:VALUE[:PORT],
  // several joined by '+', and the BIST_FAIL bit of each macro
  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int fault_bit(input string path);
    string macros [4];
    macros[0] = "u_pre_lo";
    macros[1] = "u_pre_hi";
    macros[2] = "u_post_lo";
    macros[3] = "u_post_hi";
    if (contains(path, "u_seed_buffer"))
      return 16;
    if (contains(path, "u_strain_buffer"))
      return 17;
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 4; k++)
        if (contains(path, $sformatf("u_tracker%0d", p)) && contains(path, macros[k]))
          return 4 * p + k;
    return -1;
  endfunction

  task automatic read_faults();
    string list;
    string entry;
    int    start;
    int    index;
    fault_mask = 18'h0;
    if (!$value$plusargs("sram_fault=%s", list))
      return;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list.getc(i) == "+") begin
        entry = list.substr(start, i - 1);
        start = i + 1;
        for (int j = 0; j < entry.len(); j++)
          if (entry.getc(j) == ":") begin
            entry = entry.substr(0, j - 1);
            break;
          end
        index = fault_bit(entry);
        if (index < 0) begin
          fail($sformatf("sram_fault %s names no macro", entry));
          $finish;
        end
        fault_mask[index] = 1'b1;
      end
    note($sformatf("faults planted, BIST_FAIL must read %05x", fault_mask));
  endtask

  // The first STATUS that shows BIST_DONE already shows the fail flags of
  // the last compare, and BIST_FAIL holds exactly the planted faults
  task automatic bist_pass(input string label);
    logic [31:0] value;
    logic [31:0] irq_status;
    ahb_write(REG_BIST, 32'h1);
    poll_status(32'h1 << ST_BIST_BUSY, 32'h1 << ST_BIST_BUSY, 4 * STATUS_LAG, {label, ": BIST starts"}, value);
    assert (value[ST_BIST_DONE] === 1'b0 && value[ST_BIST_REFUSED] === 1'b0)
      else fail($sformatf("%s: STATUS %08x while BIST runs", label, value));
    poll_status(32'h1 << ST_BIST_DONE, 32'h1 << ST_BIST_DONE, BIST_LIMIT_HCLK, {label, ": BIST completes"}, value);
    bist_expected = fault_mask;
    assert (value[ST_BIST_BUSY] === 1'b0 && value[ST_BIST_FAIL] === (fault_mask != 18'h0))
      else fail($sformatf("%s: STATUS %08x after BIST", label, value));
    check_read(REG_BIST_FAIL, 32'(fault_mask), label);
    ahb_read(REG_IRQ_STATUS, irq_status);
    assert (irq_status[IRQ_BIST_DONE] === 1'b1)
      else fail($sformatf("%s: IRQ_STATUS %0h after BIST", label, irq_status));
    note($sformatf("%s: BIST done at clk cycle %0d, BIST_FAIL %05x", label, clk_cycle, fault_mask));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // A whole case, copies times over, each copy a frame; with rewrite set the
  // same configuration is written again while lines are tracked
  task automatic test_case(input string name, input int copies, input int gaps, input bit rewrite);
    load_case(name);
    watchdog_cycles = 20000 + copies * case_lines * 12000;
    stream_gap_pct = gaps;
    power_on(1'b0);
    program_case(1'b1, name);
    for (int copy = 0; copy < copies; copy++)
      enqueue_case_lines(0, case_lines);
    wait_stream_position(1, 0, name);
    check_busy(name);
    if (rewrite) begin
      for (int line = 2; line < case_lines; line += 3) begin
        wait_stream_position(line, 517, name);
        program_case(1'b1, {name, " rewritten"});
      end
    end
    wait_values(30000, name);
    check_idle(case_min_window(), 32'h0, name);
    check_read(REG_IRQ_STATUS, 32'h0, name);
  endtask

  // A further case once the last one has drained, from its own frame start
  task automatic next_case(input string name);
    int first;
    load_case(name);
    watchdog_cycles = clk_cycle + 20000 + case_lines * 12000;
    program_case(1'b1, name);
    first = job_length;
    enqueue_case_lines(0, case_lines);
    wait_stream_position(first + 1, 0, name);
    check_busy(name);
    wait_values(30000, name);
    check_idle(case_min_window(), 32'h0, name);
    check_read(REG_IRQ_STATUS, 32'h0, name);
  endtask

  // Cases named in a list joined by '+', one after another
  task automatic test_cases(input string list, input int gaps);
    int start;
    int count;
    start = 0;
    count = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list.getc(i) == "+") begin
        if (count == 0)
          test_case(list.substr(start, i - 1), 1, gaps, 1'b0);
        else
          next_case(list.substr(start, i - 1));
        count++;
        start = i + 1;
      end
  endtask

  // Power virus: the virus case twice, full input rate, through bus every beat
  task automatic test_virus();
    longint total;
    longint shortest;
    longint longest;
    int     pairs;
    int     first_steady;
    logic [31:0] window;
    thru_valid_pct = 100;
    strain_ready_mode = READY_ALWAYS;
    test_case("virus", 2, 0, 1'b0);

    // Cycles between the last values of line n and line n + 4
    total = 0;
    pairs = 0;
    shortest = 64'h7FFF_FFFF;
    longest = 0;
    first_steady = 4;
    for (int n = first_steady; n + 4 < exp_head; n++) begin
      longint span;
      span = exp_end_cycle[(n + 4) % QUEUE_LINES] - exp_end_cycle[n % QUEUE_LINES];
      total += span;
      pairs++;
      if (span < shortest)
        shortest = span;
      if (span > longest)
        longest = span;
    end
    if (pairs == 0) begin
      fail("virus: no steady-state line pair");
    end else begin
      note($sformatf("virus: %0d line pairs, %0d to %0d cycles", pairs, shortest, longest));
      $display("FIGURE line_cycles %0d", (total + longint'(pairs) - 1) / longint'(pairs));
    end
    // Nothing stalls the virus, so every window keeps the pass loop's budget
    // of 33 reads and 13 turnaround cycles a pass
    ahb_read(REG_WINDOW_CYCLES, window);
    assert (window >= 3 * 33 && window <= 3 * (33 + 13))
      else fail($sformatf("virus: WINDOW_CYCLES %0d, three passes take %0d to %0d cycles", window, 3 * 33,
                          3 * (33 + 13)));
    $display("FIGURE window_cycles %0d", window);

    // All four partitions track from line 3's start to the first end of the last group
    $display("FIGURE power_from_ns %0d",
             longint'(exp_start_cycle[3] * clk_period + 0.5) + longint'(64.0 * clk_period));
    $display("FIGURE power_to_ns %0d", longint'(exp_end_time[(exp_head - 4) % QUEUE_LINES]));
    note($sformatf("virus: %0d through-bus beats checked, %0d strain values compared",
                   thru_beats_checked, values_compared));
  endtask

  // Two frames back to back, BIST, then a frame again
  task automatic test_frames();
    int frame_lines [MAX_LINES];
    int frames;
    int first;
    load_case("frames");
    watchdog_cycles = 60000 + 3 * case_lines * 12000 + 2 * BIST_LIMIT_HCLK;
    frames = 0;
    for (int line = 0; line < case_lines; line++)
      if (case_frame_start(line)) begin
        frame_lines[frames] = line;
        frames++;
      end
    note($sformatf("frames: %0d frames in the case", frames));
    power_on(1'b0);
    program_case(1'b1, "frames");
    enqueue_case_lines(0, case_lines);
    wait_stream_position(1, 0, "frames");
    check_busy("frames");
    wait_values(30000, "frames");
    check_idle(case_min_window(), 32'h0, "frames before BIST");

    program_case(1'b0, "frames");
    bist_pass("frames");
    ahb_write(REG_IRQ_STATUS, 32'h1 << IRQ_BIST_DONE);
    program_case(1'b1, "frames after BIST");
    first = frame_lines[0];
    enqueue_case_lines(first, (frames > 1 ? frame_lines[1] : case_lines) - first);
    wait_values(30000, "frames after BIST");
    check_idle(case_min_window(), 32'h1 << ST_BIST_DONE, "frames after BIST");
  endtask

  // Core reset alone in mid-traffic, the DMA going on mid-line
  task automatic test_reset_core();
    load_case("phantom");
    watchdog_cycles = 200000;
    power_on(1'b0);
    program_case(1'b1, "reset_core");

    // Long reset in line 5, with the status read in reset
    enqueue_case_lines(0, case_lines);
    enqueue_case_lines(0, case_lines);
    wait_stream_position(5, 300, "reset_core");
    reset_assert(1'b1, 1'b0);
    wait_hclk(STATUS_LAG + 8);
    check_read(REG_STATUS, 32'h1 << ST_CORE_RESET, "STATUS in core reset");
    check_read(REG_BIST_FAIL, 32'h0, "BIST_FAIL in core reset");
    check_read(REG_WINDOW_CYCLES, 32'h0, "WINDOW_CYCLES in core reset");
    check_read(REG_LINES, 32'h0, "LINES in core reset");
    check_copies("registers in core reset");
    reads_across_release(REG_CTRL, 12, 1'b1, 1'b0, (STATUS_LAG + 60) * HCLK_PERIOD);
    check_reads(reg_copy[1], reg_copy[1], 1'b0, "CTRL across the core reset release");
    note($sformatf("reset_core: long reset released, %0d beats discarded so far", beats_discarded));

    // The DMA finishes its frame, the design realigns at the next frame start
    wait_stream_sent(30000, "reset_core realign");
    note($sformatf("reset_core: realigned after %0d discarded beats", beats_discarded));
    wait_values(30000, "reset_core realigned frame");
    check_idle(case_min_window(), 32'h0, "reset_core realigned frame");

    // Minimum reset in line 2 of the next frame
    enqueue_case_lines(0, case_lines);
    enqueue_case_lines(0, 4);
    wait_stream_position(job_line + 2, 500, "reset_core");
    wait_values_at_least(values_received + 8, "reset_core");
    reset_assert(1'b1, 1'b0);
    reads_across_release(REG_CTRL, 10, 1'b1, 1'b0, reset_min_length);
    check_reads(reg_copy[1], reg_copy[1], 1'b0, "CTRL across the minimum core reset");
    wait_stream_sent(30000, "reset_core second realign");
    wait_values(30000, "reset_core second realigned frame");
    check_idle(case_min_window(), 32'h0, "reset_core second realigned frame");
    check_copies("registers after core resets");
    check_read(REG_IRQ_STATUS, 32'h0, "reset_core");
  endtask

  // AHB reset alone with four lines in progress and the DMA waiting
  task automatic test_reset_ahb();
    longint      accepted_before;
    realtime     released;
    logic [31:0] range_before;
    load_case("phantom");
    watchdog_cycles = 150000;
    power_on(1'b0);
    program_case(1'b1, "reset_ahb");
    ahb_write(REG_IRQ_ENABLE, 32'hF);
    enqueue_case_lines(0, case_lines);
    wait_stream_sent(30000, "reset_ahb");
    wait_clk(100);

    // Reads across the assertion and release, writes inside the reset
    range_before = reg_copy[3];
    stream_hold = 1'b1;
    enqueue_case_lines(0, 4);
    fork
      begin
        ops_clear();
        for (int i = 0; i < 10; i++)
          op_add(OP_READ, REG_RANGE, 3'd2, 32'h0);
        op_add(OP_WRITE, REG_RANGE, 3'd2, 32'h2);
        op_add(OP_WRITE, REG_CTRL, 3'd2, 32'h3);
        op_add(OP_WRITE, REG_IRQ_ENABLE, 3'd2, 32'h0);
        for (int i = 0; i < 16; i++)
          op_add(OP_READ, REG_RANGE, 3'd2, 32'h0);
        ops_run();
      end
      begin
        wait_hclk(8);
        reset_assert(1'b0, 1'b1);
        wait_clk(2);
        stream_hold = 1'b0;
        reset_release(1'b0, 1'b1, reset_min_length);
      end
    join
    if (!(op_edge[10] > reset_asserted_at && op_edge[12] < reset_released_at))
      fail("reset_ahb: the writes did not fall inside the reset");
    check_reads(range_before, reset_value(3), 1'b1, "RANGE across hresetn");
    released = reset_released_at;
    check_read(REG_ID, ID_VALUE, "ID after hresetn");
    check_copies("registers after hresetn");
    check_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after hresetn");
    check_read(REG_BIST, 32'h0, "BIST after hresetn");
    assert (irq === 1'b0)
      else fail("irq after hresetn");

    // The reset values reach the core, so the stream stops
    if ($realtime - released < transfer_bound + 4.0 * HCLK_PERIOD + 2.0 * clk_period)
      #(transfer_bound + 4.0 * HCLK_PERIOD + 2.0 * clk_period - ($realtime - released));
    accepted_before = beats_accepted;
    wait_clk(1000);
    assert (beats_accepted == accepted_before)
      else fail($sformatf("reset_ahb: %0d beats taken with CTRL.ENABLE reset", beats_accepted - accepted_before));
    note($sformatf("reset_ahb: %0d beats of the next frame taken before the reset values arrived",
                   accepted_before - case_lines * LINE_BEATS));

    // Lines in progress finish with their own configuration, then the next frame
    program_case(1'b1, "reset_ahb again");
    wait_values(30000, "reset_ahb");
    check_idle(case_min_window(), 32'h0, "reset_ahb");
  endtask

  // Minimum resets, alone and together, from a random start and across a
  // configuration transfer
  task automatic sweep_point(input int kind, input int step, inout bit enabled);
    bit          core;
    bit          ahb;
    logic [31:0] value;
    logic [31:0] expected;
    realtime     written;
    string       label;
    core = (kind != 1);
    ahb = (kind != 0);
    case (kind)
      0:       label = "rst_n";
      1:       label = "hresetn";
      2:       label = "both";
      3:       label = "both, rst_n released first";
      default: label = "both, hresetn released first";
    endcase
    label = $sformatf("sweep %s, step %0d", label, step);
    value = (kind == 0) ? 32'(!enabled) : 32'h1;

    // Write, then the reset in the step-th clk cycle of its transfer
    ops_clear();
    op_add(OP_WRITE, REG_CTRL, 3'd2, value);
    ops_run();
    copy_write(REG_CTRL, 3'd2, op_wdata[0]);
    written = op_edge[0] + HCLK_PERIOD;
    if ($realtime < written)
      #(written - $realtime);
    @(posedge clk);
    repeat (step) @(posedge clk);
    #(clk_period / 4.0);
    assert_now(core, ahb);

    if (kind <= 2) begin
      reads_across_release(core && !ahb ? REG_CTRL : REG_ID, 8, core, ahb, reset_min_length);
      check_reads(core && !ahb ? reg_copy[1] : ID_VALUE, core && !ahb ? reg_copy[1] : ID_VALUE, ahb, label);
    end else begin
      reset_release(kind == 3, kind == 4, reset_min_length);
      wait_clk(5);
      reset_release(kind == 4, kind == 3, 0.0);
    end

    // Settled: the core has the configuration that the registers hold
    wait_hclk(STATUS_LAG + 40);
    expected = (kind == 0) ? 32'(!enabled) : 32'h0;
    check_read(REG_CTRL, expected, label);
    if (ahb)
      check_copies(label);
    for (int i = 0; i < 8; i++) begin
      @(negedge clk);
      assert (s_iq_tready === expected[0])
        else fail($sformatf("%s: s_iq_tready %b with CTRL.ENABLE %0d", label, s_iq_tready, expected[0]));
    end
    read_status(value);
    assert (value === 32'h0)
      else fail($sformatf("%s: STATUS %08x after the reset", label, value));
    enabled = expected[0];
  endtask

  function automatic string reset_name(input int kind);
    case (kind)
      0:       return "rst_n";
      1:       return "hresetn";
      default: return "both";
    endcase
  endfunction

  // Minimum resets, each kind in turn, at random points of running traffic:
  // the stream with gaps, random strain ready, and reads every hclk cycle
  // across the assertion and the release
  logic [31:0] reset_random;

  task automatic random_resets(input int count);
    int          first_kind;
    int          kind;
    bit          core;
    bit          ahb;
    int          index;
    int          lead;
    logic [11:0] addr;
    logic [31:0] previous;
    logic [31:0] value;
    string       label;
    int          registers [7] = '{1, 2, 3, 4, 5, 6, 11};
    for (int n = 0; n < count; n++) begin
      if (n == 0) begin
        reset_random = xorshift(reset_random);
        first_kind = int'(reset_random % 3);
      end
      kind = (first_kind + n) % 3;
      core = (kind != 1);
      ahb = (kind != 0);
      label = $sformatf("random reset %0d, %s", n, reset_name(kind));
      reset_random = xorshift(reset_random);
      wait_clk(500 + int'(reset_random % 11500));
      reset_random = xorshift(reset_random);
      index = registers[reset_random % 7];
      lead = 2 + int'((reset_random >> 8) % 16);
      addr = 12'(index * 4);
      previous = reg_copy[index];
      note($sformatf("%s after %0d beats, register %03x read across it", label, beats_accepted, addr));

      fork
        begin
          ops_clear();
          for (int i = 0; i < 36; i++)
            op_add(OP_READ, addr, 3'd2, 32'h0);
          ops_run();
        end
        begin
          wait_hclk(lead);
          reset_assert(core, ahb);
          if (ahb && !core)
            mark_unchecked();
          reset_release(core, ahb, reset_min_length);
        end
      join
      check_reads(previous, ahb ? reset_value(index) : previous, ahb, label);

      // Software programs the registers again after an AHB reset
      if (ahb)
        program_case(1'b1, label);
      wait_core_running(label);
      wait_config_applied(label);
      check_copies(label);
      read_status(value);
      assert (value[ST_CORE_RESET] === 1'b0 && value[8:2] === 7'h0)
        else fail($sformatf("%s: STATUS %08x after the reset", label, value));
    end
  endtask

  task automatic test_reset_min();
    bit enabled;
    int steps;
    load_case("passes1");
    watchdog_cycles = 300000;
    power_on(1'b1);
    check_copies("registers after the first reset");
    check_read(REG_ID, ID_VALUE, "ID after the first reset");
    check_read(REG_STATUS, 32'h0, "STATUS after the first reset");
    check_read(REG_LINES, 32'h0, "LINES after the first reset");
    enabled = 1'b0;
    steps = $rtoi(transfer_bound / clk_period) + 4;
    for (int kind = 0; kind < 3; kind++)
      for (int step = 0; step < steps; step++)
        sweep_point(kind, step, enabled);
    for (int kind = 3; kind < 5; kind++)
      for (int step = 0; step < steps; step += 8)
        sweep_point(kind, step, enabled);
    note($sformatf("reset_min: %0d sweep steps per reset", steps));

    // Random resets in running traffic, then a frame of its own
    program_case(1'b1, "reset_min traffic");
    stream_gap_pct = 20;
    strain_ready_mode = READY_RANDOM;
    strain_ready_pct = 60;
    for (int copy = 0; copy < 10; copy++)
      enqueue_case_lines(0, case_lines);
    random_resets(6);
    enqueue_case_lines(0, case_lines);
    wait_values(30000, "reset_min");
    check_idle(case_min_window(), 32'h0, "reset_min");
  endtask

  // A BIST request refused with CTRL.ENABLE set, and a minimum reset in the
  // step-th clk cycle of its way to the core and of its event's way back.
  // Outcome letters: H held over the reset and refused after it, D dropped,
  // J refused with its event kept, L refused with its event lost in hresetn.
  task automatic bist_request_point(input int kind, input int step, inout bit refused_seen,
                                    inout string outcomes);
    bit          core;
    bit          ahb;
    logic [31:0] status;
    logic [31:0] flags;
    string       label;
    core = (kind != 1);
    ahb = (kind != 0);
    label = $sformatf("BIST request, %s, step %0d", reset_name(kind), step);

    // No refusal left from before, since only a core reset clears it
    read_status(status);
    if (status[ST_BIST_REFUSED]) begin
      reset_assert(1'b1, 1'b0);
      reset_release(1'b1, 1'b0, reset_min_length);
      wait_core_running(label);
    end
    if (reg_copy[1][0] !== 1'b1)
      ahb_write(REG_CTRL, 32'h1);
    wait_config_applied(label);
    ahb_write(REG_IRQ_STATUS, 32'hF);

    ops_clear();
    op_add(OP_WRITE, REG_BIST, 3'd2, 32'h1);
    ops_run();
    @(posedge clk);
    repeat (step) @(posedge clk);
    #(clk_period / 4.0);
    assert_now(core, ahb);
    reset_release(core, ahb, reset_min_length);
    if (ahb) begin
      wait_hclk(4);
      ahb_write(REG_CTRL, 32'h1);
    end
    wait_core_running(label);
    wait_hclk(STATUS_LAG + 40);
    read_status(status);
    ahb_read(REG_IRQ_STATUS, flags);

    assert (status[ST_BIST_BUSY] === 1'b0 && status[ST_BIST_DONE] === 1'b0)
      else fail($sformatf("%s: STATUS %08x, a refused request started BIST", label, status));
    assert ((flags & ~(32'h1 << IRQ_BIST_REFUSED)) === 32'h0)
      else fail($sformatf("%s: IRQ_STATUS %0h holds an event that nothing raised", label, flags));
    case (kind)
      0: begin
        assert (!(status[ST_BIST_REFUSED] && !flags[IRQ_BIST_REFUSED]))
          else fail($sformatf("%s: BIST_REFUSED after the reset without its event", label));
        outcomes = {outcomes, status[ST_BIST_REFUSED] ? "H" : flags[IRQ_BIST_REFUSED] ? "J" : "D"};
        // The hclk side sees the reset only some edges after its assertion,
        // so already at step 0 the request may be crossing. A later reset
        // finds it no earlier on its way.
        assert (step == 0 || outcomes.getc(step - 1) == "H" || outcomes.getc(step) != "H")
          else fail($sformatf("%s: held, though it was sent at an earlier step", label));
        assert (step == 0 || outcomes.getc(step - 1) != "J" || outcomes.getc(step) == "J")
          else fail($sformatf("%s: dropped, though its event crossed at an earlier step", label));
      end
      1: begin
        assert (!(flags[IRQ_BIST_REFUSED] && !status[ST_BIST_REFUSED]))
          else fail($sformatf("%s: a refusal event with no refusal", label));
        assert (!refused_seen || status[ST_BIST_REFUSED])
          else fail($sformatf("%s: dropped, though the request was refused at an earlier step", label));
        assert (step != 0 || !status[ST_BIST_REFUSED])
          else fail($sformatf("%s: a request cut in its data phase was refused", label));
        refused_seen = refused_seen | status[ST_BIST_REFUSED];
        outcomes = {outcomes, !status[ST_BIST_REFUSED] ? "D" : flags[IRQ_BIST_REFUSED] ? "J" : "L"};
      end
      default: begin
        assert (status[ST_BIST_REFUSED] === 1'b0 && flags[IRQ_BIST_REFUSED] === 1'b0)
          else fail($sformatf("%s: STATUS %08x, IRQ_STATUS %0h after both resets", label, status, flags));
        outcomes = {outcomes, "D"};
      end
    endcase

    // A request right after is refused again, so both crossings work
    ahb_write(REG_IRQ_STATUS, 32'hF);
    ahb_write(REG_BIST, 32'h1);
    wait_hclk(8);
    poll_status(32'h1 << ST_BIST_REFUSED, 32'h1 << ST_BIST_REFUSED, 200, {label, ": request after the reset"}, status);
    wait_hclk(8);
    check_read(REG_IRQ_STATUS, 32'h1 << IRQ_BIST_REFUSED, {label, ": request after the reset"});
  endtask

  // A BIST request written in rst_n once STATUS shows the reset, so it is
  // not yet sent: held over the reset, then refused with CTRL.ENABLE set
  task automatic bist_request_in_reset();
    logic [31:0] status;
    logic [31:0] flags;
    string       label;
    label = "BIST request written in rst_n";
    if (reg_copy[1][0] !== 1'b1)
      ahb_write(REG_CTRL, 32'h1);
    wait_config_applied(label);
    ahb_write(REG_IRQ_STATUS, 32'hF);

    reset_assert(1'b1, 1'b0);
    poll_status(32'h1 << ST_CORE_RESET, 32'h1 << ST_CORE_RESET, 20, {label, ": reset seen on hclk"}, status);
    assert (status === 32'h1)
      else fail($sformatf("%s: STATUS %08x in the reset", label, status));
    ahb_write(REG_BIST, 32'h1);
    wait_hclk(8);
    read_status(status);
    assert (status === 32'h1)
      else fail($sformatf("%s: STATUS %08x in the reset after the request", label, status));
    reset_release(1'b1, 1'b0, reset_min_length);

    wait_core_running(label);
    wait_hclk(STATUS_LAG + 40);
    read_status(status);
    ahb_read(REG_IRQ_STATUS, flags);
    assert (status[ST_BIST_BUSY] === 1'b0 && status[ST_BIST_DONE] === 1'b0)
      else fail($sformatf("%s: STATUS %08x, a refused request started BIST", label, status));
    assert (status[ST_BIST_REFUSED] === 1'b1 && flags === (32'h1 << IRQ_BIST_REFUSED))
      else fail($sformatf("%s: STATUS %08x, IRQ_STATUS %0h, a request not yet sent was not held over the reset",
                          label, status, flags));
  endtask

  // Writes one a cycle across the release of hresetn: a write is taken from
  // the third rising edge of hclk after the release on
  task automatic writes_across_release(input bit core, input bit enable_last, input string label);
    int after;
    fork
      begin
        if ($realtime < reset_asserted_at + reset_min_length - 5.0 * HCLK_PERIOD)
          #(reset_asserted_at + reset_min_length - 5.0 * HCLK_PERIOD - $realtime);
        ops_clear();
        for (int round = 0; round < 2; round++) begin
          op_add(OP_WRITE, REG_PASSES, 3'd2, (round != 0) ? case_meta[2] : 32'h2);
          op_add(OP_WRITE, REG_RANGE, 3'd2, (round != 0) ? case_meta[3] : 32'h21);
          op_add(OP_WRITE, REG_THRESH, 3'd2, (round != 0) ? case_meta[4] : 32'h1357);
          op_add(OP_WRITE, REG_INIT_LAG, 3'd2, (round != 0) ? case_meta[5] : 32'h7);
          op_add(OP_WRITE, REG_RECIP, 3'd2, (round != 0) ? case_meta[6] : 32'h0202);
          op_add(OP_WRITE, REG_IRQ_ENABLE, 3'd2, (round != 0) ? 32'h0 : 32'h3);
          op_add(OP_WRITE, REG_CTRL, 3'd2, (round != 0 && enable_last) ? (case_meta[1] | 32'h1) : 32'h2);
        end
        ops_run();
      end
      reset_release(core, 1'b1, reset_min_length);
    join
    after = 0;
    for (int i = 0; i < op_count; i++) begin
      if (op_edge[i] > reset_released_at)
        after++;
      if (after >= 3)
        copy_write(op_addr[i], op_size[i], op_wdata[i]);
    end
    if (op_edge[0] > reset_released_at || op_edge[op_count - 1] < reset_released_at + 3.0 * HCLK_PERIOD)
      fail($sformatf("%s: the writes do not straddle the release", label));
    wait_config_applied(label);
    check_copies(label);
  endtask

  // Resets across BIST request transfers, BIST runs and first accesses
  task automatic test_reset_cross();
    bit          refused_seen;
    string       outcomes;
    logic [31:0] value;
    longint      accepted_before;
    int          ready_edges;
    int          edges_before_start;
    int          ready_early;
    int          ready_late;
    realtime     start_edge_time;
    load_case("passes1");
    watchdog_cycles = 400000 + 3 * BIST_LIMIT_HCLK;
    power_on(1'b1);
    check_copies("registers after the first reset");
    check_read(REG_STATUS, 32'h0, "STATUS after the first reset");

    // Each reset in each clk cycle of a BIST request's transfers
    for (int kind = 0; kind < 3; kind++) begin
      refused_seen = 1'b0;
      outcomes = "";
      for (int step = 0; step < 20; step++)
        bist_request_point(kind, step, refused_seen, outcomes);
      note($sformatf("BIST request under %s, steps 0 to 19: %s", reset_name(kind), outcomes));
    end
    bist_request_in_reset();

    // hresetn in mid-run: the run goes on and its done event is kept
    ahb_write(REG_CTRL, 32'h0);
    wait_config_applied("BIST with hresetn");
    read_status(value);
    if (value[ST_BIST_REFUSED]) begin
      reset_assert(1'b1, 1'b0);
      reset_release(1'b1, 1'b0, reset_min_length);
      wait_core_running("BIST with hresetn");
      wait_config_applied("BIST with hresetn");
    end
    ahb_write(REG_IRQ_STATUS, 32'hF);
    ahb_write(REG_BIST, 32'h1);
    poll_status(32'h1 << ST_BIST_BUSY, 32'h1 << ST_BIST_BUSY, 4 * STATUS_LAG, "BIST with hresetn starts", value);
    wait_clk(3000);
    reset_assert(1'b0, 1'b1);
    reset_release(1'b0, 1'b1, reset_min_length);
    poll_status(32'h1 << ST_BIST_DONE, 32'h1 << ST_BIST_DONE, BIST_LIMIT_HCLK, "BIST with hresetn completes", value);
    bist_expected = fault_mask;
    assert (value === ((32'h1 << ST_BIST_DONE) | (32'(fault_mask != 18'h0) << ST_BIST_FAIL)))
      else fail($sformatf("BIST with hresetn: STATUS %08x after the run", value));
    check_read(REG_BIST_FAIL, 32'(fault_mask), "BIST with hresetn");
    check_read(REG_IRQ_STATUS, 32'h1 << IRQ_BIST_DONE, "BIST with hresetn");

    // rst_n in mid-run: the run stops and leaves neither result nor event
    ahb_write(REG_IRQ_STATUS, 32'hF);
    ahb_write(REG_BIST, 32'h1);
    poll_status(32'h1 << ST_BIST_BUSY, 32'h1 << ST_BIST_BUSY, 4 * STATUS_LAG, "BIST with rst_n starts", value);
    wait_clk(5000);
    reset_assert(1'b1, 1'b0);
    reset_release(1'b1, 1'b0, reset_min_length);
    wait_core_running("BIST with rst_n");
    wait_config_applied("BIST with rst_n");
    check_read(REG_STATUS, 32'h0, "BIST with rst_n");
    check_read(REG_BIST_FAIL, 32'h0, "BIST with rst_n");
    wait_clk(12000);
    check_read(REG_STATUS, 32'h0, "BIST with rst_n, after the rest of a run");
    check_read(REG_IRQ_STATUS, 32'h0, "BIST with rst_n, after the rest of a run");

    // A frame after the stopped run, from seed banks and buffers left clean
    program_case(1'b1, "frame after a stopped BIST");
    enqueue_case_lines(0, case_lines);
    wait_values(30000, "frame after a stopped BIST");
    check_idle(case_min_window(), 32'h0, "frame after a stopped BIST");

    // rst_n with a frame start waiting on the stream and a read every cycle:
    // the first beat taken after the release is the frame start
    reset_assert(1'b1, 1'b0);
    enqueue_case_lines(0, case_lines);
    ready_edges = -1;
    edges_before_start = 0;
    start_edge_time = -1.0;
    fork
      reads_across_release(REG_CTRL, 12, 1'b1, 1'b0, reset_min_length);
      begin
        // Polled on clk alone, with no event control on rst_n in the bench.
        // Each falling edge also counts its rising edge if that lies between
        // the release and the transfer start.
        do
          @(negedge clk);
        while (rst_n !== 1'b1);
        forever begin
          if ($realtime - clk_high > reset_released_at &&
              (start_edge_time < 0.0 || $realtime - clk_high <= start_edge_time + 0.001))
            edges_before_start++;
          if (s_iq_tready === 1'b1 || core_release_edges > 100)
            break;
          @(negedge clk);
        end
        ready_edges = core_release_edges;
      end
      begin
        // Sixth rising edge of hclk after the release, where the first
        // configuration transfer starts
        do
          @(posedge hclk);
        while (rst_n !== 1'b1);
        repeat (5)
          @(posedge hclk);
        start_edge_time = $realtime;
      end
    join
    check_reads(reg_copy[1], reg_copy[1], 1'b0, "CTRL across the release of rst_n");
    // The later of clk edge 4 or 5 after the transfer start and clk edge 6
    // or 7 after the release
    ready_early = (edges_before_start + 4 > 6) ? edges_before_start + 4 : 6;
    ready_late = (edges_before_start + 5 > 7) ? edges_before_start + 5 : 7;
    note($sformatf("rst_n: s_iq_tready rises %0d clk edges after the release, the sixth hclk edge after clk edge %0d",
                   ready_edges, edges_before_start));
    assert (ready_edges >= ready_early && ready_edges <= ready_late)
      else fail($sformatf("rst_n: s_iq_tready rises %0d clk edges after the release, expected %0d to %0d",
                          ready_edges, ready_early, ready_late));
    wait_values(30000, "frame start across rst_n");
    check_idle(case_min_window(), 32'h0, "frame start across rst_n");

    // hresetn with writes every cycle across the release
    reset_assert(1'b0, 1'b1);
    writes_across_release(1'b0, 1'b1, "writes across hresetn");

    // Both, with writes across the release and a frame start waiting: no
    // beat is taken before the write that sets CTRL.ENABLE
    reset_assert(1'b1, 1'b1);
    enqueue_case_lines(0, case_lines);
    accepted_before = beats_accepted;
    writes_across_release(1'b1, 1'b0, "writes across both resets");
    assert (beats_accepted == accepted_before)
      else fail("both resets: beats taken with CTRL.ENABLE 0");
    program_case(1'b1, "frame start across both resets");
    wait_values(30000, "frame start across both resets");
    check_idle(case_min_window(), 32'h0, "frame start across both resets");
  endtask

  // AHB-Lite slave: zero-wait sequences, lanes, forwarding, decoding, W1C
  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] expected;
    load_case("phantom");
    watchdog_cycles = 60000;
    power_on(1'b0);

    // Reset values, as back-to-back reads
    ops_clear();
    for (int index = 0; index < 14; index++)
      op_add(OP_READ, 12'(index * 4), 3'd2, 32'h0);
    ops_run();
    for (int index = 0; index < 14; index++) begin
      expected = (index == 0) ? ID_VALUE : reset_value(index);
      assert (op_rdata[index] === expected)
        else fail($sformatf("reset value of %03x is %08x, expected %08x", index * 4, op_rdata[index], expected));
    end

    // Back-to-back writes with IDLE, BUSY, other-slave and not-ready cycles between
    ops_clear();
    op_add(OP_WRITE, REG_PASSES, 3'd2, 32'h2);
    op_add(OP_WRITE, REG_RANGE, 3'd2, 32'h2A);
    op_add(OP_IDLE, REG_THRESH, 3'd2, 32'h0);
    op_add(OP_WRITE, REG_THRESH, 3'd2, 32'h1234);
    op_add(OP_BUSY, REG_INIT_LAG, 3'd2, 32'h77);
    op_add(OP_WRITE, REG_INIT_LAG, 3'd2, 32'hF0);
    op_add(OP_OTHER_SLAVE, REG_RECIP, 3'd2, 32'h5555);
    op_add(OP_WRITE, REG_RECIP, 3'd2, 32'hBEEF);
    op_add(OP_OTHER_SLAVE, REG_THRESH, 3'd2, 32'h9999);
    op_add(OP_NOT_READY, REG_THRESH, 3'd2, 32'h6666);
    op_add(OP_IDLE, REG_THRESH, 3'd2, 32'h0);
    op_add(OP_BUSY, REG_RANGE, 3'd2, 32'h3);
    op_add(OP_IDLE, REG_RANGE, 3'd2, 32'h0);
    op_add(OP_READ, REG_PASSES, 3'd2, 32'h0);
    op_add(OP_READ, REG_RANGE, 3'd2, 32'h0);
    op_add(OP_IDLE, REG_RANGE, 3'd2, 32'h0);
    op_add(OP_READ, REG_THRESH, 3'd2, 32'h0);
    op_add(OP_READ, REG_INIT_LAG, 3'd2, 32'h0);
    op_add(OP_READ, REG_RECIP, 3'd2, 32'h0);
    op_add(OP_READ, REG_CTRL, 3'd2, 32'h0);
    ops_run();
    for (int i = 0; i < op_count; i++)
      if (op_kind[i] == OP_WRITE)
        copy_write(op_addr[i], op_size[i], op_wdata[i]);
    for (int i = 0; i < op_count; i++)
      if (op_kind[i] == OP_READ)
        assert (op_rdata[i] === reg_copy[op_addr[i][5:2]])
          else fail($sformatf("back-to-back: %03x reads %08x, expected %08x",
                              op_addr[i], op_rdata[i], reg_copy[op_addr[i][5:2]]));

    // A read directly after a write to the same register returns the new value
    ops_clear();
    op_add(OP_WRITE, REG_THRESH, 3'd2, 32'hA5A5);
    op_add(OP_READ, REG_THRESH, 3'd2, 32'h0);
    op_add(OP_WRITE, REG_THRESH, 3'd2, 32'h5A5A);
    op_add(OP_WRITE, REG_THRESH, 3'd2, 32'h0F0F);
    op_add(OP_READ, REG_THRESH, 3'd2, 32'h0);
    op_add(OP_WRITE, REG_RECIP, 3'd2, 32'h1357);
    op_add(OP_READ, REG_THRESH, 3'd2, 32'h0);
    op_add(OP_READ, REG_RECIP, 3'd2, 32'h0);
    op_add(OP_WRITE, REG_INIT_LAG, 3'd2, 32'h81);
    op_add(OP_READ, REG_INIT_LAG, 3'd2, 32'h0);
    op_add(OP_WRITE, REG_PASSES, 3'd2, 32'h0);
    op_add(OP_READ, REG_PASSES, 3'd2, 32'h0);
    op_add(OP_WRITE, REG_RANGE, 3'd2, 32'h0);
    op_add(OP_READ, REG_RANGE, 3'd2, 32'h0);
    op_add(OP_WRITE, REG_PASSES, 3'd2, 32'h4);
    op_add(OP_READ, REG_PASSES, 3'd2, 32'h0);
    op_add(OP_WRITE, REG_PASSES, 3'd2, 32'h2);
    op_add(OP_WRITE, REG_PASSES, 3'd0, 32'h82);
    op_add(OP_READ, REG_PASSES, 3'd2, 32'h0);
    op_add(OP_WRITE, REG_RANGE, 3'd2, 32'h40);
    op_add(OP_READ, REG_RANGE, 3'd2, 32'h0);
    op_add(OP_WRITE, REG_RANGE, 3'd2, 32'hC5);
    op_add(OP_READ, REG_RANGE, 3'd2, 32'h0);
    op_add(OP_WRITE, REG_CTRL, 3'd2, 32'h2);
    op_add(OP_READ, REG_CTRL, 3'd2, 32'h0);
    op_add(OP_WRITE, REG_IRQ_ENABLE, 3'd2, 32'h5);
    op_add(OP_READ, REG_IRQ_ENABLE, 3'd2, 32'h0);
    op_add(OP_WRITE, REG_THRESH, 3'd0, 32'h00C3 << 0);
    op_add(OP_READ, REG_THRESH, 3'd2, 32'h0);
    op_add(OP_WRITE, REG_THRESH + 12'h1, 3'd0, 32'h7E);
    op_add(OP_READ, REG_THRESH, 3'd2, 32'h0);
    op_add(OP_WRITE, REG_RECIP + 12'h2, 3'd1, 32'hFFFF);
    op_add(OP_READ, REG_RECIP, 3'd2, 32'h0);
    ops_run();
    for (int i = 0; i < op_count; i++) begin
      if (op_kind[i] == OP_WRITE)
        copy_write(op_addr[i], op_size[i], op_wdata[i]);
      if (op_kind[i] == OP_READ)
        assert (op_rdata[i] === reg_copy[op_addr[i][5:2]])
          else fail($sformatf("read after write: %03x reads %08x, expected %08x",
                              op_addr[i], op_rdata[i], reg_copy[op_addr[i][5:2]]));
    end

    // Byte and halfword lanes, with other lanes carrying noise
    ops_clear();
    op_add(OP_WRITE, REG_THRESH + 12'h0, 3'd0, 32'h11);
    op_add(OP_WRITE, REG_THRESH + 12'h1, 3'd0, 32'h22);
    op_add(OP_WRITE, REG_THRESH + 12'h2, 3'd0, 32'h33);
    op_add(OP_WRITE, REG_THRESH + 12'h3, 3'd0, 32'h44);
    op_add(OP_WRITE, REG_RECIP + 12'h0, 3'd1, 32'hC001);
    op_add(OP_WRITE, REG_RECIP + 12'h2, 3'd1, 32'hD00D);
    op_add_filled(REG_INIT_LAG + 12'h1, 3'd0, 32'h99, ~reg_copy[REG_INIT_LAG[5:2]]);
    op_add(OP_WRITE, REG_INIT_LAG + 12'h0, 3'd0, 32'h7F);
    op_add(OP_WRITE, REG_RANGE + 12'h0, 3'd0, 32'h1B);
    op_add(OP_WRITE, REG_RANGE + 12'h3, 3'd0, 32'h00);
    op_add(OP_WRITE, REG_PASSES + 12'h0, 3'd0, 32'h02);
    op_add(OP_WRITE, REG_PASSES + 12'h2, 3'd1, 32'h0000);
    op_add(OP_WRITE, REG_IRQ_ENABLE + 12'h0, 3'd0, 32'h0A);
    op_add(OP_WRITE, REG_CTRL + 12'h1, 3'd0, 32'hFF);
    op_add(OP_READ, REG_THRESH, 3'd2, 32'h0);
    op_add(OP_READ, REG_RECIP, 3'd2, 32'h0);
    op_add(OP_READ, REG_INIT_LAG, 3'd2, 32'h0);
    op_add(OP_READ, REG_RANGE, 3'd2, 32'h0);
    op_add(OP_READ, REG_PASSES, 3'd2, 32'h0);
    op_add(OP_READ, REG_IRQ_ENABLE, 3'd2, 32'h0);
    op_add(OP_READ, REG_CTRL, 3'd2, 32'h0);
    ops_run();
    for (int i = 0; i < op_count; i++) begin
      if (op_kind[i] == OP_WRITE)
        copy_write(op_addr[i], op_size[i], op_wdata[i]);
      if (op_kind[i] == OP_READ)
        assert (op_rdata[i] === reg_copy[op_addr[i][5:2]])
          else fail($sformatf("byte lanes: %03x reads %08x, expected %08x",
                              op_addr[i], op_rdata[i], reg_copy[op_addr[i][5:2]]));
    end

    // Lane-0 fields against writes that leave lane 0 out. The filler is the
    // inverse of the register, so a write that took lane 0 would change it.
    ops_clear();
    op_add_filled(REG_RANGE + 12'h1, 3'd0, 32'hFF, ~reg_copy[REG_RANGE[5:2]]);
    op_add(OP_READ, REG_RANGE, 3'd2, 32'h0);
    op_add_filled(REG_RANGE + 12'h2, 3'd1, 32'hFFFF, ~reg_copy[REG_RANGE[5:2]]);
    op_add(OP_READ, REG_RANGE, 3'd2, 32'h0);
    op_add_filled(REG_IRQ_ENABLE + 12'h1, 3'd0, 32'hFF, ~reg_copy[REG_IRQ_ENABLE[5:2]]);
    op_add(OP_READ, REG_IRQ_ENABLE, 3'd2, 32'h0);
    op_add_filled(REG_IRQ_ENABLE + 12'h2, 3'd1, 32'hFFFF, ~reg_copy[REG_IRQ_ENABLE[5:2]]);
    op_add(OP_READ, REG_IRQ_ENABLE, 3'd2, 32'h0);
    ops_run();
    for (int i = 0; i < op_count; i++) begin
      if (op_kind[i] == OP_WRITE)
        copy_write(op_addr[i], op_size[i], op_wdata[i]);
      if (op_kind[i] == OP_READ)
        assert (op_rdata[i] === reg_copy[op_addr[i][5:2]])
          else fail($sformatf("lanes 1 to 3: %03x reads %08x, expected %08x",
                              op_addr[i], op_rdata[i], reg_copy[op_addr[i][5:2]]));
    end

    // Narrow reads return their lanes
    ops_clear();
    op_add(OP_READ, REG_THRESH + 12'h1, 3'd0, 32'h0);
    op_add(OP_READ, REG_RECIP + 12'h2, 3'd1, 32'h0);
    ops_run();
    assert ((op_rdata[0] & 32'h0000_FF00) === (reg_copy[4] & 32'h0000_FF00))
      else fail($sformatf("byte read of THRESH lane 1 reads %08x", op_rdata[0]));
    assert ((op_rdata[1] & 32'hFFFF_0000) === 32'h0)
      else fail($sformatf("halfword read of RECIP upper half reads %08x", op_rdata[1]));

    // Reserved bits read 0
    ops_clear();
    for (int index = 1; index < 12; index++)
      if (field_mask(index) != 32'h0) begin
        op_add(OP_WRITE, 12'(index * 4), 3'd2, 32'hFFFF_FFFF);
        op_add(OP_READ, 12'(index * 4), 3'd2, 32'h0);
      end
    op_add(OP_WRITE, REG_CTRL, 3'd2, 32'h0);
    op_add(OP_WRITE, REG_IRQ_ENABLE, 3'd2, 32'h0);
    ops_run();
    for (int i = 0; i < op_count; i++) begin
      if (op_kind[i] == OP_WRITE)
        copy_write(op_addr[i], op_size[i], op_wdata[i]);
      if (op_kind[i] == OP_READ)
        assert (op_rdata[i] === field_mask(int'(op_addr[i][5:2])))
          else fail($sformatf("reserved bits: %03x reads %08x", op_addr[i], op_rdata[i]));
    end

    // Unmapped and read-only addresses
    ops_clear();
    op_add(OP_WRITE, 12'h044, 3'd2, 32'h3);
    op_add(OP_WRITE, 12'h084, 3'd2, 32'h3);
    op_add(OP_WRITE, 12'h104, 3'd2, 32'h3);
    op_add(OP_WRITE, 12'h404, 3'd2, 32'h3);
    op_add(OP_WRITE, 12'h804, 3'd2, 32'h3);
    op_add(OP_WRITE, 12'h048, 3'd2, 32'h1);
    op_add(OP_WRITE, 12'hFF0, 3'd2, 32'hFFFF);
    op_add(OP_WRITE, REG_ID, 3'd2, 32'h0);
    op_add(OP_WRITE, REG_STATUS, 3'd2, 32'hFFFF_FFFF);
    op_add(OP_WRITE, REG_BIST_FAIL, 3'd2, 32'hFFFF_FFFF);
    op_add(OP_WRITE, REG_LINES, 3'd2, 32'hFFFF_FFFF);
    op_add(OP_WRITE, REG_WINDOW_CYCLES, 3'd2, 32'hFFFF_FFFF);
    op_add(OP_READ, 12'h038, 3'd2, 32'h0);
    op_add(OP_READ, 12'h03C, 3'd2, 32'h0);
    op_add(OP_READ, 12'h040, 3'd2, 32'h0);
    op_add(OP_READ, 12'h044, 3'd2, 32'h0);
    op_add(OP_READ, 12'h084, 3'd2, 32'h0);
    op_add(OP_READ, 12'h100, 3'd2, 32'h0);
    op_add(OP_READ, 12'h404, 3'd2, 32'h0);
    op_add(OP_READ, 12'h7FC, 3'd2, 32'h0);
    op_add(OP_READ, 12'h804, 3'd2, 32'h0);
    op_add(OP_READ, 12'hFFC, 3'd2, 32'h0);
    op_add(OP_READ, REG_ID, 3'd2, 32'h0);
    op_add(OP_READ, REG_BIST, 3'd2, 32'h0);
    op_add(OP_READ, REG_BIST_FAIL, 3'd2, 32'h0);
    op_add(OP_READ, REG_LINES, 3'd2, 32'h0);
    op_add(OP_READ, REG_WINDOW_CYCLES, 3'd2, 32'h0);
    ops_run();
    for (int i = 0; i < op_count; i++)
      if (op_kind[i] == OP_READ) begin
        expected = (op_addr[i] == REG_ID) ? ID_VALUE : 32'h0;
        assert (op_rdata[i] === expected)
          else fail($sformatf("decode: %03x reads %08x, expected %08x", op_addr[i], op_rdata[i], expected));
      end
    check_copies("registers after unmapped writes");
    check_read(REG_STATUS, 32'h0, "STATUS after read-only writes");

    // Disabled: no beat is taken
    enqueue_line(0, 1'b1);
    error_line = 0;
    error_tlast_beat = 100;
    error_tuser_beat = 200;
    wait_clk(200);
    assert (beats_accepted == 0)
      else fail("beats taken with CTRL.ENABLE 0");

    // One line with a wrong s_iq_tlast and a mid-line s_iq_tuser
    program_case(1'b1, "ahb");
    wait_stream_sent(30000, "ahb line");
    wait_hclk(STATUS_LAG + 8);
    poll_status((32'h1 << ST_FRAME_ERR) | (32'h1 << ST_LINE_ERR), (32'h1 << ST_FRAME_ERR) | (32'h1 << ST_LINE_ERR),
                200, "FRAME_ERR and LINE_ERR", value);
    check_read(REG_IRQ_STATUS, (32'h1 << IRQ_FRAME_ERR) | (32'h1 << IRQ_LINE_ERR), "IRQ_STATUS after stream errors");
    check_irq("no enable");
    assert (irq === 1'b0)
      else fail("irq with IRQ_ENABLE 0");

    // W1C and irq
    ahb_write(REG_IRQ_ENABLE, 32'h1 << IRQ_FRAME_ERR);
    wait_hclk(3);
    assert (irq === 1'b1)
      else fail("irq 0 with FRAME_ERR enabled");
    ops_clear();
    op_add(OP_WRITE, REG_IRQ_STATUS, 3'd2, 32'h0);
    op_add(OP_READ, REG_IRQ_STATUS, 3'd2, 32'h0);
    op_add_filled(REG_IRQ_STATUS + 12'h1, 3'd0, 32'hFF, 32'hFFFF_FFFF);
    op_add(OP_READ, REG_IRQ_STATUS, 3'd2, 32'h0);
    op_add(OP_WRITE, REG_IRQ_STATUS + 12'h0, 3'd0, 32'h1 << IRQ_FRAME_ERR);
    op_add(OP_READ, REG_IRQ_STATUS, 3'd2, 32'h0);
    op_add(OP_READ, REG_IRQ_STATUS, 3'd2, 32'h0);
    op_add_filled(REG_IRQ_STATUS + 12'h2, 3'd1, 32'hFFFF, 32'hFFFF_FFFF);
    op_add(OP_READ, REG_IRQ_STATUS, 3'd2, 32'h0);
    ops_run();
    assert (op_rdata[1] === 32'hC && op_rdata[3] === 32'hC)
      else fail($sformatf("W1C of nothing: IRQ_STATUS %0h, %0h", op_rdata[1], op_rdata[3]));
    assert (op_rdata[5] === 32'h8 && op_rdata[6] === 32'h8)
      else fail($sformatf("W1C of FRAME_ERR: IRQ_STATUS %0h then %0h", op_rdata[5], op_rdata[6]));
    assert (op_rdata[8] === 32'h8)
      else fail($sformatf("W1C of lanes 2 and 3: IRQ_STATUS %0h", op_rdata[8]));
    wait_hclk(3);
    assert (irq === 1'b0)
      else fail("irq stays 1 after FRAME_ERR cleared");
    ahb_write(REG_IRQ_ENABLE, 32'h1 << IRQ_LINE_ERR);
    wait_hclk(3);
    assert (irq === 1'b1)
      else fail("irq 0 with LINE_ERR enabled");
    ahb_write(REG_IRQ_STATUS, 32'h1 << IRQ_LINE_ERR);
    wait_hclk(3);
    assert (irq === 1'b0)
      else fail("irq stays 1 after LINE_ERR cleared");
    check_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS cleared");
    read_status(value);
    assert (value[ST_FRAME_ERR] === 1'b1 && value[ST_LINE_ERR] === 1'b1)
      else fail($sformatf("STATUS %08x: the stream errors are sticky", value));

    // BIST writes that leave lane 0 out request nothing, even with a 1 in bit 0
    ahb_write(REG_IRQ_ENABLE, 32'h1 << IRQ_BIST_REFUSED);
    ops_clear();
    op_add_filled(REG_BIST + 12'h1, 3'd0, 32'hFF, 32'hFFFF_FFFF);
    ops_run();
    wait_hclk(STATUS_LAG + 8);
    check_read(REG_IRQ_STATUS, 32'h0, "BIST write of lane 1");
    ops_clear();
    op_add_filled(REG_BIST + 12'h2, 3'd1, 32'hFFFF, 32'hFFFF_FFFF);
    ops_run();
    wait_hclk(STATUS_LAG + 8);
    check_read(REG_IRQ_STATUS, 32'h0, "BIST write of lanes 2 and 3");

    // BIST refused while enabled, requested by a lane-0 byte
    ahb_write(REG_BIST, 32'h1, 3'd0);
    wait_hclk(STATUS_LAG + 8);
    poll_status(32'h1 << ST_BIST_REFUSED, 32'h1 << ST_BIST_REFUSED, 200, "BIST refused while enabled", value);
    assert (value[ST_BIST_BUSY] === 1'b0 && value[ST_BIST_DONE] === 1'b0)
      else fail($sformatf("STATUS %08x after a refused BIST", value));
    check_read(REG_IRQ_STATUS, 32'h1 << IRQ_BIST_REFUSED, "IRQ_STATUS after a refused BIST");
    check_irq("BIST_REFUSED");
    assert (irq === 1'b1)
      else fail("irq 0 with BIST_REFUSED enabled");
    ahb_write(REG_IRQ_STATUS, 32'hF);
    check_irq("all cleared");

    // The line itself tracks as counted
    wait_values(30000, "ahb line");
    check_idle(case_min_window(), 32'h1 << ST_BIST_REFUSED, "ahb line");

    // A core reset clears the sticky stream errors and nothing on the AHB side
    reset_assert(1'b1, 1'b0);
    reset_release(1'b1, 1'b0, reset_min_length);
    wait_core_running("ahb");
    wait_hclk(STATUS_LAG + 8);
    check_read(REG_STATUS, 32'h0, "STATUS after a core reset");
    check_copies("registers after a core reset");
    check_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a core reset");
    check_read(REG_LINES, 32'h0, "LINES after a core reset");

    // BIST_FAIL shows the planted faults once a run has completed
    ahb_write(REG_CTRL, 32'h0);
    wait_config_applied("ahb BIST");
    bist_pass("ahb BIST");
    check_idle(0, 32'h1 << ST_BIST_DONE, "ahb BIST");
  endtask

  // BIST from the register, refused requests, and a frame across them
  task automatic test_bist();
    logic [31:0] value;
    logic [31:0] irq_status;
    realtime     last_busy;
    longint      accepted_before;
    load_case("phantom");
    watchdog_cycles = 80000 + case_lines * 12000 + 3 * BIST_LIMIT_HCLK;
    power_on(1'b0);
    ahb_write(REG_IRQ_ENABLE, (32'h1 << IRQ_BIST_DONE) | (32'h1 << IRQ_BIST_REFUSED));

    // The core takes the configuration again after its reset, which shows
    // as CFG_PENDING for a while
    wait_config_applied("STATUS before BIST");
    check_read(REG_STATUS, 32'h0, "STATUS before BIST");

    // Accepted with the tracker disabled and idle
    ahb_write(REG_BIST, 32'h1);
    poll_status(32'h1 << ST_BIST_BUSY, 32'h1 << ST_BIST_BUSY, 4 * STATUS_LAG, "BIST starts", value);
    assert (value[ST_BIST_DONE] === 1'b0 && value[ST_BIST_REFUSED] === 1'b0)
      else fail($sformatf("STATUS %08x while BIST runs", value));

    // A request during the run is refused
    ahb_write(REG_BIST, 32'h1);
    wait_hclk(STATUS_LAG + 8);
    ahb_read(REG_IRQ_STATUS, irq_status);
    assert (irq_status === (32'h1 << IRQ_BIST_REFUSED))
      else fail($sformatf("IRQ_STATUS %0h after a request during BIST", irq_status));
    wait_hclk(2);
    assert (irq === 1'b1)
      else fail("irq 0 after a refused request");

    // Enabled during the run with a frame offered: nothing is taken until done
    program_case(1'b1, "bist");
    enqueue_case_lines(0, case_lines);
    last_busy = $realtime;
    forever begin
      read_status(value);
      if (value[ST_BIST_BUSY])
        last_busy = $realtime;
      if (value[ST_BIST_DONE])
        break;
      if (hclk_cycle > BIST_LIMIT_HCLK)
        abort("BIST does not complete");
      wait_hclk(2);
    end
    bist_expected = fault_mask;
    assert (value[ST_BIST_BUSY] === 1'b0 && value[ST_BIST_FAIL] === (fault_mask != 18'h0) &&
            value[ST_BIST_REFUSED] === 1'b1)
      else fail($sformatf("STATUS %08x after BIST", value));
    if (beats_accepted > 0)
      assert (first_accept_time > last_busy - STATUS_LAG * HCLK_PERIOD)
        else fail("a beat was taken while BIST ran");
    check_read(REG_BIST_FAIL, 32'(fault_mask), "BIST_FAIL");
    check_read(REG_IRQ_STATUS, (32'h1 << IRQ_BIST_DONE) | (32'h1 << IRQ_BIST_REFUSED), "IRQ_STATUS after BIST");
    check_irq("after BIST");
    assert (irq === 1'b1)
      else fail("irq 0 after BIST");
    note($sformatf("bist: first run done at clk cycle %0d", clk_cycle));

    // W1C one bit at a time
    ahb_write(REG_IRQ_STATUS, 32'h1 << IRQ_BIST_DONE);
    check_irq("BIST_DONE cleared");
    assert (irq === 1'b1)
      else fail("irq 0 with BIST_REFUSED still set");
    ahb_write(REG_IRQ_STATUS, 32'h1 << IRQ_BIST_REFUSED);
    check_irq("both cleared");
    assert (irq === 1'b0)
      else fail("irq 1 with IRQ_STATUS clear");

    // Mid-frame requests, enabled and then disabled but busy, are refused
    wait_stream_position(2, 0, "bist");
    ahb_write(REG_BIST, 32'h1);
    wait_hclk(STATUS_LAG + 8);
    read_status(value);
    assert (value[ST_BIST_REFUSED] === 1'b1 && value[ST_BIST_BUSY] === 1'b0 && value[ST_BIST_DONE] === 1'b1 &&
            value[ST_BUSY] === 1'b1)
      else fail($sformatf("STATUS %08x after a mid-frame request", value));
    check_read(REG_IRQ_STATUS, 32'h1 << IRQ_BIST_REFUSED, "IRQ_STATUS after a mid-frame request");
    ahb_write(REG_IRQ_STATUS, 32'h1 << IRQ_BIST_REFUSED);

    program_case(1'b0, "bist disabled");
    wait_clk(20);
    accepted_before = beats_accepted;
    wait_clk(500);
    assert (beats_accepted == accepted_before)
      else fail("beats taken with CTRL.ENABLE 0");
    ahb_write(REG_BIST, 32'h1);
    wait_hclk(STATUS_LAG + 8);
    read_status(value);
    assert (value[ST_BIST_REFUSED] === 1'b1 && value[ST_BIST_BUSY] === 1'b0 && value[ST_BUSY] === 1'b1)
      else fail($sformatf("STATUS %08x after a request while busy", value));
    check_read(REG_IRQ_STATUS, 32'h1 << IRQ_BIST_REFUSED, "IRQ_STATUS after a request while busy");
    ahb_write(REG_IRQ_STATUS, 32'h1 << IRQ_BIST_REFUSED);
    program_case(1'b1, "bist enabled again");

    // The frame still checks against the model
    wait_values(30000, "bist frame");
    check_idle(case_min_window(), (32'h1 << ST_BIST_DONE) | (32'h1 << ST_BIST_REFUSED), "bist frame");

    // Accepted again once idle, which clears BIST_REFUSED
    program_case(1'b0, "bist idle");
    bist_pass("second BIST");
    read_status(value);
    assert (value === ((32'h1 << ST_BIST_DONE) | (32'(fault_mask != 18'h0) << ST_BIST_FAIL)))
      else fail($sformatf("STATUS %08x after the second BIST", value));
  endtask

  // Output stalls longer than two groups of lines, random ready otherwise
  task automatic test_backpressure(input int copies);
    int     stall;
    int     base;
    longint accepted_before;
    longint released;
    load_case("phantom");
    watchdog_cycles = 100000 + copies * case_lines * 12000;
    stall = 25000;
    stream_gap_pct = 20;
    strain_ready_mode = READY_RANDOM;
    strain_ready_pct = 60;
    power_on(1'b0);
    program_case(1'b1, "backpressure");
    for (int copy = 0; copy < copies; copy++)
      enqueue_case_lines(0, case_lines);

    // More than two groups are queued, so the full strain buffer stops the input
    wait_values_at_least(1, "backpressure");
    strain_ready_mode = READY_LOW;
    wait_clk(stall - 2000);
    accepted_before = beats_accepted;
    wait_clk(2000);
    assert (beats_accepted == accepted_before && job_line < job_length)
      else fail("backpressure: the input kept flowing with the strain buffer full");
    note($sformatf("backpressure: first stall ends, last beat taken at clk cycle %0d", last_accept_cycle));
    strain_ready_mode = READY_RANDOM;
    last_progress_cycle = clk_cycle;

    wait_values_at_least(copies * case_lines * LINE_VALUES / 2, "backpressure");
    strain_ready_mode = READY_LOW;
    wait_clk(stall);
    note($sformatf("backpressure: second stall ends, last beat taken at clk cycle %0d", last_accept_cycle));
    strain_ready_mode = READY_RANDOM;
    strain_ready_pct = 30;
    last_progress_cycle = clk_cycle;

    wait_values(30000, "backpressure");
    check_idle(case_min_window(), 32'h0, "backpressure");

    // The output stops right after a frame's first group. Banks alternate
    // across the frame start that follows the second group, so the buffer
    // takes that group and the next frame's first one, and both leave
    // without waiting for any tracking once the output resumes.
    base = exp_head;
    strain_ready_mode = READY_ALWAYS;
    stall_at_line = base + 4;
    enqueue_case_lines(0, case_lines);
    enqueue_case_lines(0, 4);
    wait_values_at_least(values_received + 4 * LINE_VALUES, "backpressure, third stall");
    wait_clk(30000);
    stall_at_line = -1;
    released = clk_cycle;
    strain_ready_mode = READY_ALWAYS;
    last_progress_cycle = clk_cycle;
    wait_values_at_least(values_received + 8 * LINE_VALUES, "backpressure, after the third stall");
    note($sformatf("backpressure: two buffered groups left in %0d cycles", clk_cycle - released));
    assert (clk_cycle - released <= 8 * LINE_VALUES * 4)
      else fail($sformatf("backpressure: two buffered groups took %0d cycles to leave", clk_cycle - released));
    wait_values(30000, "backpressure");
    check_idle(case_min_window(), 32'h0, "backpressure, third stall");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    // Everything starts known, whatever the simulator put in the variables
    error_count = 0;
    clk = 1'b0;
    hclk = 1'b0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    clk_cycle = 0;
    hclk_cycle = 0;
    clk_last_edge = 0.0;
    hclk_last_edge = 0.0;
    clk_next_edge = 0.0;
    hclk_next_edge = 0.0;
    core_release_edges = 0;
    watchdog_cycles = 100000;
    reset_asserted_at = 0.0;
    reset_released_at = 0.0;

    s_iq_tvalid = 1'b0;
    s_iq_tdata = 64'h0;
    s_iq_tlast = 1'b0;
    s_iq_tuser = 1'b0;
    m_strain_tready = 1'b0;
    thru_in_valid = 1'b0;
    thru_in_data = 128'h0;
    hsel = 1'b0;
    haddr = 12'h0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'h0;
    hready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 20'h0;

    thru_valid_pct = 60;
    thru_edges = 0;
    thru_stage1_valid = 1'b0;
    thru_stage2_valid = 1'b0;
    thru_stage1_data = 128'h0;
    thru_stage2_data = 128'h0;
    thru_stage1_known = 1'b0;
    thru_stage2_known = 1'b0;
    thru_beats_checked = 0;

    job_length = 0;
    job_line = 0;
    job_beat = 0;
    stream_gap_pct = 0;
    stream_hold = 1'b0;
    offering = 1'b0;
    error_line = -1;
    error_tlast_beat = -1;
    error_tuser_beat = -1;
    discarding = 1'b1;
    dut_beat = 0;
    beats_accepted = 0;
    beats_discarded = 0;
    lines_started = 0;
    expect_frame_err = 1'b0;
    expect_line_err = 1'b0;
    last_accept_cycle = 0;
    first_accept_time = 0.0;
    last_progress_cycle = 0;
    exp_head = 0;
    exp_tail = 0;
    exp_value = 0;
    values_received = 0;
    values_compared = 0;
    values_unchecked = 0;
    unchecked_frame = 1'b0;

    strain_ready_mode = READY_ALWAYS;
    strain_ready_pct = 100;
    stall_at_line = -1;
    ahb_reset_held = 1'b1;
    op_count = 0;
    case_lines = 0;
    bist_expected = 18'h0;
    copy_reset();

    // Both resets fall at 1 ns, so the asynchronous resets act on whatever
    // state the simulator started in, before the first clock edge
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    reset_asserted_at = $realtime;

    // Plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "virus";
    if (!$value$plusargs("case=%s", case_argument))
      case_argument = "passes1";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.333;
    thru_random = xorshift(32'(seed) * 32'h9E37_79B9 + 32'h1);
    stream_random = xorshift(thru_random ^ 32'h5151_A3A3);
    strain_random = xorshift(stream_random ^ 32'h0F0F_7171);
    ahb_random = xorshift(strain_random ^ 32'h3C3C_9D9D);
    reset_random = xorshift(ahb_random ^ 32'h7A7A_1B1B);
    $display("BENCH NOTE test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
    read_faults();

    start_clocks();

    case (test_name)
      "virus":        test_virus();
      "phantom":      test_case("phantom", 1, 0, 1'b1);
      "passes":       begin
                        strain_ready_mode = READY_RANDOM;
                        strain_ready_pct = 70;
                        test_cases(case_argument, 10);
                      end
      "frames":       test_frames();
      "reset_core":   test_reset_core();
      "reset_ahb":    test_reset_ahb();
      "reset_min":    test_reset_min();
      "reset_cross":  test_reset_cross();
      "ahb":          test_ahb();
      "bist":         test_bist();
      "backpressure": test_backpressure(3);
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    wait_clk(10);
    note($sformatf("%0d clk cycles, %0d beats taken, %0d strain values, %0d compared with the model, %0d framing only, %0d through-bus beats",
                   clk_cycle, beats_accepted, values_received, values_compared, values_unchecked, thru_beats_checked));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", error_count);
    $finish;
  end

endmodule
