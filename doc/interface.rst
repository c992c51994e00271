==============================================================================
Mayenne-SET interface
==============================================================================

.. sectnum::
   :prefix: 4.

Mayenne-SET is seen through five interfaces: the IQ input stream, the strain
output stream, the through bus, the AHB-Lite control port and the test
port. This chapter specifies what each port and register does, and what
happens wherever two requests meet on one address or resource, fully enough
to verify the design from its ports alone. All times at the ports are
counted in rising edges of the clock named.

Clocks and resets
=================

The design has two clocks, which are asynchronous to each other, and one
reset for each. Either clock may run at any frequency up to its rated one,
which is listed below, and every bound in this chapter that crosses the
clocks is given in cycles of both. Both clocks run without stopping.

========== ========= ========== ==============================================
Port       Direction Frequency  Use
========== ========= ========== ==============================================
clk        in        120 MHz    core, streams, through bus, memory BIST
hclk       in        100 MHz    AHB-Lite registers
rst_n      in        async      core reset, active low
hresetn    in        async      AHB-Lite reset, active low
========== ========= ========== ==============================================

Both resets assert asynchronously and are released through two-stage
synchronizers. Each reset reaches both clock domains. ``rst_n`` clears the
core, both ends of the event handshakes and the request of the
configuration handshake, and the ``hclk`` copy of the core status takes the
reset status while the core is in reset (4.1.1).
``hresetn`` clears the registers, the ``hclk`` end of the configuration and
status handshakes and both ends of the BIST request handshake. A reset must
stay asserted for the minimum length below with both clocks running. The
length covers both synchronizers of the reset and the handshakes between the
clocks that it clears, including a BIST request sent to the core before the
``hclk`` side sees a core reset. At the nominal clocks it is 116.7 ns for
either reset.

========== =====================================================
Reset      Minimum length while asserted
========== =====================================================
rst_n      8 cycles of clk plus 5 cycles of hclk
hresetn    8 cycles of clk plus 5 cycles of hclk
========== =====================================================

No port accepts a transfer while the logic behind it is in reset. During
``rst_n``, ``s_iq_tready`` and ``m_strain_tvalid`` are 0 from the assertion
until at least the third rising edge of ``clk`` after the release. During
``hresetn``, ``hreadyout`` is 1, ``hresp`` is 0, ``hrdata`` and ``irq`` are 0,
and no transfer is taken.

Core reset alone
----------------

A core reset alone clears the partitions, the input distribution, the seed
and strain buffers and the BIST controller. A value offered on ``m_strain``
is withdrawn without a handshake. A BIST run in progress stops and leaves
BIST_DONE at 0, BIST_FAIL at 0 and no BIST_DONE event. The contents of every
macro are undefined after it, and the seed banks read as empty.

The AHB-Lite port keeps working and the registers keep their values. The
``hclk`` copy of the core status changes only on ``hclk`` edges and sees the
reset through a two-stage synchronizer. It holds the reset status from the
third rising edge of ``hclk`` after the assertion, or from the fourth when
the synchronizer's first stage resolves late. A read whose address phase is
sampled on the next edge or later returns STATUS 0x00000001 (CORE_RESET
only, CFG_PENDING included at 0), and BIST_FAIL, LINES and WINDOW_CYCLES at
0, until the first status snapshot after the release has arrived. An earlier
read returns the status from before the assertion, or the reset status in
some or all of its bits, since a snapshot taken as the reset arrives may
already hold reset values. From the edge on which reads return the reset
status, a BIST request that is still waiting is held over the reset (4.7).
IRQ_STATUS keeps its bits, and an event that is crossing at the assertion
is dropped, so a reset never raises an event. The through bus keeps running.

The core holds the reset configuration from the assertion until it takes
the registers after the release. A configuration transfer that is under way
at the assertion is abandoned, and no transfer starts while the ``hclk``
side sees the core in reset, so a write during the reset waits for the
release. The first transfer starts on the sixth rising edge of ``hclk``
after the release, or on the seventh when the synchronizer's first stage
resolves late. It carries the registers as they are before that edge, every
write made during the reset included, and it is repeated until the status
copy shows the core running. With CTRL.ENABLE at 1, ``s_iq_tready`` is first
1 just after the fourth or fifth rising edge of ``clk`` after that ``hclk``
edge, or just after the sixth or seventh rising edge of ``clk`` after the
release if that is later. At the nominal clocks this is one of the tenth to
fourteenth rising edges of ``clk`` after the release. With CTRL.ENABLE at 0
no beat is taken. The input distribution then accepts and discards every
beat until one with ``s_iq_tuser`` set, which starts group 0, slot 0.
Discarded beats raise no error and are not counted. A frame DMA that keeps
sending in mid-line is therefore realigned at the next frame start.

AHB reset alone
---------------

An AHB reset alone sets every register to its reset value (4.5.1), clears
IRQ_STATUS and ``irq``, and drops a BIST request that the core has not yet
judged. A transfer whose data phase is cut by the assertion reads either its
value or 0, and a write cut in its data phase may be lost. After the release,
the first transfer taken is the one whose address phase is sampled on the
third rising edge of ``hclk`` after the release, or on the fourth when the
release falls so close to the first edge that the synchronizer's first stage
resolves late. Earlier transfers complete with no effect and read 0.

The core is not reset. The ``hclk`` copy of the core status keeps its value
through the reset, so STATUS shows the core as it was at the assertion until
a snapshot taken after the release has arrived, within 12 cycles of ``hclk``
plus 4 cycles of ``clk`` of the release. The reset values go to the core by
a configuration transfer that reaches it within 7 cycles of ``hclk`` plus 4
cycles of ``clk`` of the release. Until then the core keeps its
configuration, or takes the configuration of a transfer that was under way
at the assertion. Once CTRL.ENABLE at 0 has reached the core,
``s_iq_tready`` is 0, also in mid-line. Lines that a partition has started
to track finish with their own configuration. A line that a partition starts
while the core holds the reset values is tracked with them, and its window
results seed the lines of its slot in the later groups of the frame. Events
that the core raises while ``hresetn`` or its synchronizer holds the
registers in reset are lost. A BIST run goes on, and its BIST_DONE event is
kept if it arrives after the release.

Both resets
-----------

With both resets asserted together, everything is in its reset state when
the later of the two releases has passed its synchronizer. A BIST request is
dropped. Software must program the registers again before it sets
CTRL.ENABLE.

IQ input stream
===============

The stream is AXI4-Stream on ``clk``.

============== ===== ======= =====================================================
Port           Dir   Width   Function
============== ===== ======= =====================================================
s_iq_tvalid    in    1       beat valid
s_iq_tready    out   1       beat accepted when valid and ready are both 1
s_iq_tdata     in    64      one sample pair, layout in the tracking arithmetic
s_iq_tlast     in    1       last beat of a line (sample 1023)
s_iq_tuser     in    1       first beat of a frame
============== ===== ======= =====================================================

A line is 1,024 beats. Lines are counted by the design, and ``s_iq_tlast``
is only checked: a beat whose ``s_iq_tlast`` differs from the count sets
STATUS.LINE_ERR and IRQ_STATUS.LINE_ERR and is otherwise taken as counted.
``s_iq_tuser`` on the first beat of a line restarts the frame, so that line
is group 0, slot 0. ``s_iq_tuser`` on any other beat sets STATUS.FRAME_ERR
and IRQ_STATUS.FRAME_ERR and is otherwise ignored.

Line ``n`` after a frame start goes to partition ``n mod 4`` (its slot) as
line ``n div 4`` of the frame (its group). The seed and strain banks
alternate with every group, across frame starts too. A frame start in
mid-group ends that group, so the new group takes the other bank. The lines
of group 0 start from INIT_LAG where a later group takes its lateral seed.

``s_iq_tready`` is 1 in a cycle only when all of the following hold in the
cycle before:

* CTRL.ENABLE is 1 in the core and no BIST run is in progress;
* the two-entry buffer behind the port has room;
* the input discards after a core reset, or the partition of the current
  line can take its next sample, or the next line can start.

Clearing CTRL.ENABLE stops the stream within two cycles of its arrival in
the core, also in mid-line, and the line goes on from the same beat once
CTRL.ENABLE is set again. While a partition tracks a line, it takes sample
``j`` of its next line only once the window that it tracks starts above
``j + R + 4``, and it takes the rest of the next line once the current line
ends. A line start also waits while 16 lines are waiting (4.3).

Strain output stream
====================

The stream is AXI4-Stream on ``clk``.

================ ===== ======= ==================================================
Port             Dir   Width   Function
================ ===== ======= ==================================================
m_strain_tvalid  out   1       value valid
m_strain_tready  in    1       value taken when valid and ready are both 1
m_strain_tdata   out   32      strain, signed, unit 2^-24
m_strain_tlast   out   1       last value of a line (value 55)
m_strain_tuser   out   1       value 0 of the group 0, slot 0 line of a frame
================ ===== ======= ==================================================

Every line gives 56 values, numbered 0 to 55 from the top of the line down.
Lines leave in the order in which they arrived. A value leaves as soon as it
and every value before it have been computed. Once ``m_strain_tvalid`` is 1,
it and the data hold until ``m_strain_tready`` is 1, except through a core
reset.

A stalled output backs up into the strain buffer, which holds two banks of
four lines. A partition whose first value of a line would go into a buffer
slot that still holds unsent values of an older line waits with that value
until the slot has been sent. No value is dropped or replaced. The input
stream then stops once the partitions cannot take their next lines, and at a
line start while 16 lines are waiting for output. A line waits from its first
beat until its last value has been read for the output.

Through bus
===========

The through bus carries the beamformer's IQ bus to the Doppler processor.

============== ===== ======= ===============================================
Port           Dir   Width   Function
============== ===== ======= ===============================================
thru_in_valid  in    1       beat valid
thru_in_data   in    128     beat data
thru_out_valid out   1       ``thru_in_valid`` two clk edges later
thru_out_data  out   128     data of the last valid beat, two edges later
============== ===== ======= ===============================================

The bus passes through exactly two register stages on ``clk``. Each data
stage loads only when its valid is 1, so ``thru_out_data`` holds the last
valid beat between beats. The bus has no reset and runs through both resets
and a BIST run. ``thru_out_valid`` is known two edges after ``thru_in_valid``
is known. In scan shift the bus flops are on the scan chains.

AHB-Lite control port
=====================

The slave runs on ``hclk`` with no wait states.

============ ===== ======= ===========================================
Port         Dir   Width   Function
============ ===== ======= ===========================================
hsel         in    1       slave select
haddr        in    12      byte address
htrans       in    2       IDLE, BUSY, NONSEQ, SEQ
hwrite       in    1       write
hsize        in    3       transfer size
hwdata       in    32      write data, in the data phase
hready       in    1       previous transfer complete
hreadyout    out   1       always 1
hrdata       out   32      read data, in the data phase
hresp        out   1       always 0 (OKAY)
irq          out   1       interrupt, active high, level
============ ===== ======= ===========================================

A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are 1 at its
address phase, so BUSY and IDLE are ignored and SEQ counts as NONSEQ. Every
transfer completes with no wait state and an OKAY response. Addresses 0x000
to 0x03F hold the registers. A read of any other address, or of an offset
with no register, returns 0, and a write to it is ignored. A write updates the
byte lanes that ``hsize`` and ``haddr[1:0]`` select, and a size above a word
counts as a word. A read returns the whole register on all four lanes,
whatever its size. ``hrdata`` is 0 in every data phase that is not a read.

A read whose address phase overlaps the data phase of a write to the same
register returns the value as written, with the stored form of PASSES and
RANGE and the bits that a write to IRQ_STATUS clears. ``irq`` is registered
with IRQ_STATUS and IRQ_ENABLE, so it changes on the same edge as they do.

Registers
---------

The register map is listed below. Reserved bits read 0 and ignore writes.

======= ============== ==== ============ ===============================================
Offset  Name           Type Reset        Function
======= ============== ==== ============ ===============================================
0x000   ID             RO   0x4D534554   design identifier
0x004   CTRL           RW   0x00000000   enable and early exit
0x008   PASSES         RW   0x00000003   passes per window, 1 to 3
0x00C   RANGE          RW   0x00000010   search range R, 1 to 63
0x010   THRESH         RW   0x00004000   squared quality threshold, Q0.16
0x014   INIT_LAG       RW   0x00000000   initial lag of group 0, signed samples
0x018   RECIP          RW   0x00000100   reciprocal phase step, used at LAGS = 1 only
0x01C   STATUS         RO   0x00000001   core and BIST status
0x020   BIST           WO   0x00000000   BIST request, reads 0
0x024   BIST_FAIL      RO   0x00000000   fail flag of each macro
0x028   IRQ_STATUS     W1C  0x00000000   interrupt events
0x02C   IRQ_ENABLE     RW   0x00000000   interrupt enables
0x030   LINES          RO   0x00000000   lines accepted since core reset
0x034   WINDOW_CYCLES  RO   0x00000000   longest window since core reset
======= ============== ==== ============ ===============================================

The fields follow. A field in byte lane 0 changes only when a write selects
lane 0.

============== ======= ============= ====== ==================================================
Register       Bits    Field         Reset  Function
============== ======= ============= ====== ==================================================
CTRL           0       ENABLE        0      the stream is accepted
CTRL           1       EARLY_EXIT    0      a window ends after its first bracketed pass
PASSES         1:0     PASSES        3      a lane-0 byte of 0 stores 1, above 3 stores 3
RANGE          5:0     RANGE         16     bits 5:0 of 0 store 1, so a write of 64 stores 1
THRESH         15:0    THRESH        0x4000 lanes 0 and 1
INIT_LAG       7:0     INIT_LAG      0      clamped to -R to R - 1 in use
RECIP          15:0    RECIP         0x0100 lanes 0 and 1, no effect at LAGS = 2
STATUS         8:0     see below     1      read only
BIST           0       START         0      a write of 1 requests a run
BIST_FAIL      17:0    FAIL          0      bit 4p + k for macro k of partition p, 16 seed
                                            buffer, 17 strain buffer
IRQ_STATUS     0       BIST_DONE     0      a BIST run has completed
IRQ_STATUS     1       BIST_REFUSED  0      a BIST request was refused
IRQ_STATUS     2       FRAME_ERR     0      a frame start came in mid-line
IRQ_STATUS     3       LINE_ERR      0      ``s_iq_tlast`` disagreed with the line count
IRQ_ENABLE     3:0     same bits     0      ``irq`` is the OR of the enabled IRQ_STATUS bits
LINES          15:0    LINES         0      counted at each line's last beat, wraps
WINDOW_CYCLES  7:0     WINDOW_CYCLES 0      from a window's first read to the next window's
                                            first read, waits included, saturates at 255
============== ======= ============= ====== ==================================================

In BIST_FAIL, macro ``k`` is 0 for the pre-line samples 0 to 511, 1 for
pre 512 to 1023, 2 for post 0 to 511 and 3 for post 512 to 1023. A write of
1 to an IRQ_STATUS bit in lane 0 clears it. An event in the cycle of the
clearing write sets the bit, so no event is lost. An event sets its bit
within 5 cycles of ``hclk`` plus 1 cycle of ``clk`` of the ``clk`` edge that
raises it, or within 9 cycles of ``hclk`` plus 4 cycles of ``clk`` while the
previous event of the same kind is still crossing.

The STATUS bits are listed below. Bits 1 to 7 are core status and read 0
while the core is in reset. A core reset clears BIST_DONE, BIST_FAIL,
BIST_REFUSED, FRAME_ERR and LINE_ERR.

===== =============== ============================================================
Bit   Name            Meaning
===== =============== ============================================================
0     CORE_RESET      the core is in reset
1     BUSY            a line is being received or tracked, or values are unsent,
                      and for up to 62 cycles of ``clk`` after the line's last
                      value has left
2     BIST_BUSY       a BIST run is in progress
3     BIST_DONE       the last BIST run has completed
4     BIST_FAIL       some BIST_FAIL flag is set
5     BIST_REFUSED    the last BIST request was refused
6     FRAME_ERR       a frame start came in mid-line, sticky until core reset
7     LINE_ERR        ``s_iq_tlast`` disagreed with the count, sticky until core reset
8     CFG_PENDING     a configuration transfer to the core is in progress (0 in core
                      reset), 1 also in a read whose address phase is in the data
                      phase of the write
===== =============== ============================================================

Configuration and status between the clocks
-------------------------------------------

The configuration registers live on ``hclk``. A write to CTRL, PASSES,
RANGE, THRESH, INIT_LAG or RECIP starts a transfer of the whole
configuration to the core, which completes within 16 cycles of ``clk`` plus
8 cycles of ``hclk`` of the write. A further write during a transfer is sent
by a second transfer when the first completes. STATUS.CFG_PENDING is 1 from
the write until the last transfer has completed. A core reset abandons the
transfer, and the registers are sent again after the release (4.1.1).

CTRL.ENABLE acts on the stream as soon as it reaches the core. Every other
field is taken by a partition when it starts a line, which is once the first
sample of the line is written and every result of its previous line has left
the partition. A write that arrives while a line is tracked applies from the
next line of that partition. The order of a configuration transfer and a
line start that fall in the same cycle is free: the line takes either the
old or the new configuration whole, never a mix.

Core status reaches ``hclk`` by a snapshot that repeats continuously, so a
status read reflects the core at most 10 cycles of ``hclk`` plus 4 cycles of
``clk`` earlier than the read's address phase, except after an AHB reset
(4.1.2). The core's status follows a beat or value at the ports within 2
cycles of ``clk``.

Memory BIST
-----------

A write of 1 to BIST.START requests a run. The request waits for a
configuration transfer that is in progress, so the core judges it against
the CTRL.ENABLE written before it. A request is judged within 2 cycles of
``hclk`` plus 5 cycles of ``clk`` of its write, or of the end of the
transfer that it waits for. While an earlier request is not yet judged, the
bound is 5 cycles of ``hclk`` plus 9 cycles of ``clk`` (4.7). A request is
accepted only when CTRL.ENABLE is 0, every partition and buffer is idle
(STATUS.BUSY 0) and no run is in progress. Otherwise it is refused:
STATUS.BIST_REFUSED and IRQ_STATUS.BIST_REFUSED are set and nothing else
changes. An accepted request clears BIST_DONE, BIST_REFUSED and BIST_FAIL.

A run tests all 18 macros with March C-, both ports of every two-port macro,
and holds ``s_iq_tready`` at 0. It takes 10,273 cycles of ``clk`` from its
acceptance to BIST_DONE, which follows from the controller's sequence: two
ports of 5,120 operations each, and 33 cycles in which every macro enable is
low around the changes of the BIST enable and while the last compares
drain. BIST_DONE and IRQ_STATUS.BIST_DONE are set when the last compare has
reached the fail flags, and BIST_FAIL holds the result until the next run
starts or a core reset. After a run the seed banks read as empty and the
strain buffer is empty, so the next frame starts clean. The line and group
count are kept.

Test port
=========

The test port selects the mode and carries the scan chains.

=============== ===== ======= ==================================================
Port            Dir   Width   Function
=============== ===== ======= ==================================================
scan_en         in    1       scan shift enable, also opens every clock gate
test_mode       in    1       bypasses the reset synchronizers
scan_in         in    20      chain inputs
scan_out        out   20      chain outputs
=============== ===== ======= ==================================================

Chains 0 to 15 are the partitions' (four each, partition ``p`` on chains
``4p`` to ``4p + 3``), chains 16 to 18 hold the top's ``clk`` flops and chain
19 its ``hclk`` flops. With ``test_mode`` at 1 each reset acts straight from
its port. In functional operation and in memory BIST, ``scan_en`` and
``test_mode`` are 0.

Shared resources
================

Wherever two requests can meet on one address or resource, the outcome is
given below, or the statement that the order is free.

=================================================== ==========================================================
Case                                                Outcome
=================================================== ==========================================================
AHB write then read of one register, back to back   the read returns the new value
Two AHB writes to one register, back to back        the second wins; the core gets both values or the second
AHB read of IRQ_STATUS in the data phase of a       the read returns the cleared value with the bits of events
clearing write                                      in the same cycle set
Configuration transfer and a line start in one      order free; the line takes the old or the new
cycle                                               configuration whole
CTRL.ENABLE cleared in mid-line                     ``s_iq_tready`` falls, the line continues when set again
BIST request while CTRL.ENABLE is 1 or a line is    refused, BIST_REFUSED set, no beat or value lost
received, tracked or unsent
BIST request during a run                           refused, the run goes on
BIST request during a configuration transfer        judged after the transfer
BIST request before an earlier one is judged        judged after it; two that wait for the same configuration
                                                    transfer, or behind the same earlier request, count as one
BIST request and ``rst_n``                          held and judged after the reset if still waiting on the
                                                    fourth rising edge of ``hclk`` after the assertion (fifth
                                                    when the synchronizer resolves late), as one written on
                                                    the third edge or later is; one written earlier is
                                                    dropped or held; one judged before the reset leaves
                                                    BIST_REFUSED cleared and its IRQ_STATUS bit set only if
                                                    its event has crossed
BIST request and ``hresetn``                        dropped if not yet judged; if judged, BIST_REFUSED
                                                    stays set and the event is lost in the reset
``rst_n`` during a beat offered on ``s_iq``         not accepted; beats are discarded until a frame start
``rst_n`` during a value offered on ``m_strain``    withdrawn; unsent values are lost
``rst_n`` during an AHB transfer                    completes as usual
``hresetn`` during an AHB transfer                  a cut read returns its value or 0, a cut write may be lost
``rst_n`` during a configuration transfer           the transfer is abandoned; the core returns to the reset
                                                    configuration and takes the registers as they are after
                                                    the release (4.1.1)
``hresetn`` during a configuration transfer         the core keeps its configuration or takes the one in
                                                    flight, then takes the reset values
Either reset during a BIST run                      ``rst_n`` stops it without result; under ``hresetn`` it
                                                    completes
Strain output stalled while partitions write        the output read has priority, writes wait; a partition
values                                              waits at a line's first value while its slot is unsent
Seed buffer: result writes and lateral seed reads   one access a cycle by round robin, each request served
                                                    within 16 cycles, in any order
Line macro port A write and port B read of one      never happens: the write-behind rule keeps writes below
address                                             every sample that a read can still touch
=================================================== ==========================================================

Known differences
=================

This chapter was read against the RTL of the top level (every file of
``rtl/top`` and ``rtl/common``), the configuration path of the partition,
and the whole testbench. The differences found are listed below with their
state. The other chapters and the partition's internals were not read in
full for this comparison.

=== ============================================ ============================================ ==================================
#   Earlier text or other source                 RTL and testbench                            State
=== ============================================ ============================================ ==================================
1   ``s_iq_tready`` stays 1 after CTRL.ENABLE is the stream stops within two cycles of the    this chapter follows the RTL; the
    cleared until the line begun has ended       arrival, also in mid-line (testbench         line continues when re-enabled
                                                 ``bist`` and ``reset_ahb`` check it)
2   PASSES above 3 stores 3                      RTL as stated; the testbench's register      testbench corrected, run ``ahb``
                                                 model took bits 1:0 (a write of 4 would      now writes 4 and 0x82
                                                 read back 1) and never wrote such a value
3   first transfer after ``hresetn`` on the      RTL as stated; the testbench also accepted   testbench tightened, every run
    third ``hclk`` edge                          the value on the second edge                 with reads across a release
4   transfer within 16 clk plus 8 hclk cycles,   the testbench waits for both bounds but      not checked
    status at most 10 hclk plus 4 clk cycles old asserts neither
5   configuration transfer and line start in     holds by construction (one word, loaded in   the reset-domain testbench
    one cycle never mix                          one edge)                                    (``tb/rdc``) checks that the core
                                                                                              takes whole words, also under
                                                                                              ``hresetn``; no run tells the old
                                                                                              and the new word apart at a line
                                                                                              start
6   a reset never raises an event                both ends of every event handshake follow    the reset-domain testbench
                                                 ``rst_n``, and the pulse leaves from a flop  (``tb/rdc``) checks it
=== ============================================ ============================================ ==================================
