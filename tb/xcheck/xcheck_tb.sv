// ============================================================================
// xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam real    CLK_PERIOD  = 8.333;
  localparam real    HCLK_PERIOD = 10.0;
  localparam integer RESET_CLKS  = 10;
  localparam integer CHECK_CLKS  = 200;

  // Clocks run from time zero, every flop starts unknown
  reg clk  = 1'b0;
  reg hclk = 1'b0;
  reg rst_n;
  reg hresetn;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  wire         s_iq_tready;
  wire         m_strain_tvalid;
  wire [31:0]  m_strain_tdata;
  wire         m_strain_tlast;
  wire         m_strain_tuser;
  wire         thru_out_valid;
  wire [127:0] thru_out_data;
  wire         hreadyout;
  wire [31:0]  hrdata;
  wire         hresp;
  wire         irq;
  wire [19:0]  scan_out;

  // Inputs idle: no stream beat, sink ready, AHB-Lite IDLE, functional mode
  mset_top dut (
    .clk             (clk),
    .hclk            (hclk),
    .rst_n           (rst_n),
    .hresetn         (hresetn),
    .s_iq_tvalid     (1'b0),
    .s_iq_tready     (s_iq_tready),
    .s_iq_tdata      (64'd0),
    .s_iq_tlast      (1'b0),
    .s_iq_tuser      (1'b0),
    .m_strain_tvalid (m_strain_tvalid),
    .m_strain_tready (1'b1),
    .m_strain_tdata  (m_strain_tdata),
    .m_strain_tlast  (m_strain_tlast),
    .m_strain_tuser  (m_strain_tuser),
    .thru_in_valid   (1'b0),
    .thru_in_data    (128'd0),
    .thru_out_valid  (thru_out_valid),
    .thru_out_data   (thru_out_data),
    .hsel            (1'b0),
    .haddr           (12'd0),
    .htrans          (2'b00),
    .hwrite          (1'b0),
    .hsize           (3'b010),
    .hwdata          (32'd0),
    .hready          (1'b1),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .irq             (irq),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (20'd0),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Broken reset for the self-test
  // --------------------------------------------------------------------------

  // The input distribution never sees the core reset, so s_iq_tready has no
  // known value to start from.
`ifdef XCHECK_UNRESET
  initial force dut.u_input_dist.rst_n = 1'b1;
`endif

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  integer unknown_count = 0;
  integer checks        = 0;

  // Narrower values arrive zero-extended
  task automatic check(input string name, input logic [3:0] value);
    checks = checks + 1;
    if ((^value) === 1'bx) begin
      unknown_count = unknown_count + 1;
      if (unknown_count <= 20)
        $display("XCHECK UNKNOWN %s = %b at %0.3f ns", name, value, $realtime);
    end
  endtask

`define CHECK_PARTITION(instance) \
    check(`"instance.line_ready`", dut.instance.line_ready); \
    check(`"instance.seed_req`", dut.instance.seed_req); \
    check(`"instance.seed_bank`", dut.instance.seed_bank); \
    check(`"instance.disp_valid`", dut.instance.disp_valid); \
    check(`"instance.disp_bank`", dut.instance.disp_bank); \
    check(`"instance.disp_last`", dut.instance.disp_last); \
    check(`"instance.strain_valid`", dut.instance.strain_valid); \
    check(`"instance.strain_bank`", dut.instance.strain_bank); \
    check(`"instance.strain_first`", dut.instance.strain_first); \
    check(`"instance.stat_busy`", dut.instance.stat_busy); \
    check(`"instance.bist_fail`", dut.instance.bist_fail);

  task automatic check_all;
    check("s_iq_tready", s_iq_tready);
    check("m_strain_tvalid", m_strain_tvalid);
    check("m_strain_tlast", m_strain_tlast);
    check("m_strain_tuser", m_strain_tuser);
    check("hreadyout", hreadyout);
    check("hresp", hresp);
    check("irq", irq);
    check("thru_out_valid", thru_out_valid);
    `CHECK_PARTITION(u_tracker0)
    `CHECK_PARTITION(u_tracker1)
    `CHECK_PARTITION(u_tracker2)
    `CHECK_PARTITION(u_tracker3)
  endtask

  // --------------------------------------------------------------------------
  // Reset sequence
  // --------------------------------------------------------------------------

  // Both resets assert off the clock edges after a few cycles of unknown
  // state and stay low beyond their minimum lengths (8 clk, 4 hclk).
  integer cycle;

  initial begin
    rst_n   = 1'b1;
    hresetn = 1'b1;
    #(3 * CLK_PERIOD + 1.1);
    rst_n   = 1'b0;
    hresetn = 1'b0;
    #(RESET_CLKS * CLK_PERIOD);
    hresetn = 1'b1;
    #(2.3);
    rst_n   = 1'b1;
    $display("XCHECK RELEASE at %0.3f ns", $realtime);

    // Every falling clk edge from the release on
    for (cycle = 0; cycle < CHECK_CLKS; cycle = cycle + 1) begin
      @(negedge clk);
      check_all();
    end

    if (unknown_count == 0 && checks > 0)
      $display("XCHECK PASS %0d values known over %0d cycles after reset", checks, CHECK_CLKS);
    else
      $display("XCHECK FAIL %0d of %0d values unknown", unknown_count, checks);
    $finish;
  end

endmodule
