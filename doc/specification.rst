==============================================================================
Mayenne-SET specification
==============================================================================

.. sectnum::
   :prefix: 1.

Mayenne-SET is the strain elastography tracker of the ultrasound back end. The
frame DMA streams pre-compression and post-compression IQ lines into it. It
measures the axial displacement between the two lines window by window along
depth and returns the strain along each line to the scan converter. It also
carries the beamformer's 128-bit IQ bus to the Doppler processor through
exactly two register stages.

The design is built on IHP SG13G2 for 120 MHz. It consists of one hardened
partition, ``mset_tracker``, placed four times, and a top level,
``mset_top``. Each partition tracks one line at a time, so four lines are in
progress together. A line of 1,024 samples gives 63 windows and 56 strain
values. The results are defined bit for bit in *Mayenne-SET tracking
arithmetic*, the partition in *Mayenne-SET tracker partition*, and what is
seen at the ports and registers in *Mayenne-SET interface*.

Figures marked *first estimate* depend on the first synthesis or on a run
that has not been made. They are the planned values, and each is replaced by
the measured value, with its run record, once that run exists. The
derivations below are written so that a new input value can be carried
through them.

Levels and units
================

The design has two levels. The names are fixed, because the sign-off limits
and the flow scripts find their objects by them.

============ ================ =========================== =======================================
Level        Module           Instances                   Contains
============ ================ =========================== =======================================
partition    ``mset_tracker`` ``u_tracker0`` to           pass loop, result pipeline, four
                              ``u_tracker3``              two-port 512x32 macros
top          ``mset_top``     one                         interfaces, input distribution, seed and
                                                          strain buffers, through bus, memory
                                                          BIST, the four partitions
============ ================ =========================== =======================================

Line ``4g + p`` of a frame (group ``g``, slot ``p``) is tracked by
``u_tracker<p>``. The partition's units are listed in *Mayenne-SET tracker
partition*, 3.3. Its sizing parameter ``LAGS`` is 2. The code for 1 and 3
lags stays in the RTL under ``generate`` and is not built.

The top level contains the following units, each in its own module and file.

================= =================================================================
Unit              Function
================= =================================================================
``ahb_regs``      AHB-Lite slave, registers and interrupt, on ``hclk``
``cfg_cdc``       configuration and status between ``hclk`` and ``clk``
``input_dist``    stream skid buffer, line and group count, slot select
``seed_buffer``   single-port 512x32 macro with its arbiter, lateral seeds
``strain_buffer`` single-port 512x32 macro, strain values in line order
``through_bus``   two register stages, each loaded on valid
``mbist_ctrl``    BIST enable, March C- on all 18 macros
================= =================================================================

The macros, clock gates and synchronizers are used only through the wrappers
``sram_2p_512x32``, ``sram_1p_512x32``, ``clock_gate``, ``reset_sync`` and
``sync_2ff``, which both levels share.

Data flow
=========

The frame DMA sends each line as 1,024 beats on ``s_iq``, one pre and post
sample pair a beat. ``input_dist`` counts the lines of a frame and deals them
to the partitions in arrival order, one line to each slot in turn. It stalls
the stream while the partition of the current line cannot take its next
sample. The order in which the DMA must send the lines of a frame is given in
*Mayenne-SET integration notes*, 5.1.

A partition writes the pre samples into two macros and the post samples into
two others, with sample address bit 9 selecting the macro. It writes its next
line behind the line that it tracks. A sample of the old line is overwritten
only once no later window or pass can read it. The tracker starts the first
window of a line as soon as its samples are written. Each window runs up to
three passes of the pass loop (1.3). Its first pass is seeded from the window
above when that window passed its quality test, and otherwise, as for window
0, from the lateral seed. The lateral seed is the displacement of the same window in the previous
line of the same slot, which is the previous group's line and is read from the
seed buffer ahead of time. Every window result is written back to the seed
buffer for the next group. A weighted fit over eight windows gives each
strain value, and the strain buffer sends the values in line order on
``m_strain``.

The seed and strain buffers each hold two banks. The bank toggles with every
group, also across frame starts, so a group writes its results into one bank
while it reads its lateral seeds from the other.

The steady-state traffic below follows from the 138-cycle window (1.3) and the
shortest line time of 8,694 cycles (1.4). It sets the activity of the power virus and
the macro duty in 1.8. The share is taken of the cycles of one stream, one
macro port or one buffer macro.

============================= ===================== ================== =========
Flow                          One partition, a line All, a line time   Share
============================= ===================== ================== =========
IQ input beats                1,024                 4,096              47.1%
line macro writes             2,048 (512 a macro)   8,192              5.9%
post-line reads               6,237 (3 x 33 x 63)   24,948             35.9%
pre-line reads                6,048 (3 x 32 x 63)   24,192             34.8%
window results to seed buffer 63                    252                2.9%
lateral seed reads            63                    252                2.9%
strain values                 56                    224                2.6%
============================= ===================== ================== =========

Each post macro serves half of the post-line reads, and the pre line is read
again in every pass. The seed buffer is busy in 5.8% of cycles, and the strain
buffer, which writes and sends every value once, in 5.2%.

Special cases follow the normal flow. A frame start restarts the line count at
group 0, slot 0, and lines of group 0 start from the programmed initial lag in
place of a lateral seed. After a core reset the input discards beats until the
next frame start. A stalled output backs up into the strain buffer, and a
partition that would overwrite unsent values waits at the end of its window.
These rules are stated in *Mayenne-SET interface*, 4.1 to 4.3.

Pass loop and cycle budget
==========================

The pass loop runs from a pass's last accumulate to the next pass's first
accumulate. The next pass cannot read the post line before it knows its base
lag, and that lag comes from the phases of the last correlations, so
pipelining cannot shorten the loop. The vertical seed of the next window goes
through the same loop. The requirements bound the turnaround at 14 cycles,
SRAM read included. It is counted here over the whole loop, which also holds
the multiplier and the accumulate, and the partition is budgeted 13 cycles
(*Mayenne-SET tracker partition*, 3.4).

Only the integer lag and the one-bit quality test travel around the loop. The
fraction, the quality value and the strain fit run in a pipeline beside it,
because they are needed only when the window's result is written. The quality
test shares its products with the quality unit.

The first cycle plan is given below, with cycle 0 as the cycle of the last
accumulate. Work may move between cycles as long as the first accumulate of
the next pass stays in cycle 13 or earlier.

========= ======================================================================
Cycle     Work
========= ======================================================================
0         last accumulate, correlations and energies registered
1 to 4    phase of each lag by CORDIC, three iterations a cycle, 12 bits
1 to 4    beside the CORDIC, ``|C|^2`` and ``Epre * Epost`` on 16-bit
          mantissas, then the threshold product
5         integer step, bracket test, quality test, seed choice
6         post-line address with range check, driven to the SRAM pins
7         SRAM read, from the early macro clock (1.9.3)
8         read data captured in flops beside the SRAM pins
9         operands registered at the multipliers
10 to 11  multiplier, two stages
12        spare
13        first accumulate of the next pass
========= ======================================================================

At ``LAGS = 2`` a pass reads 32 + ``LAGS`` - 1 = 33 post samples, one a
cycle. A pass therefore takes 33 + 13 = 46 cycles, and a window of three
passes takes 3 x (33 + 13) = 138 cycles, 2 under the bound of 140. The pre
samples of a window do not depend on the loop, so their reads are issued
ahead.

A window starts only once every window result that has reached the strain
fit has left it, with its strain value written to the strain buffer. After a
window of two or three passes the next window never waits for this, so such
a window takes 92 or 138 cycles. After a window of one pass the next window
waits for the result of the window two above it, and at times also for that
of the window just ended, so a window that ends after one pass takes at
least 46 and at most 138 cycles. These times hold while no strain value
waits for its buffer slot (*Mayenne-SET interface*, 4.3). At PASSES 1, with
the input at full rate and the output always ready, the input stream sets
the rate at 4,096 cycles a group.

The budget does not carry over to other values of ``LAGS``. At ``LAGS = 3`` a
pass reads 34 samples and a window would take 3 x 47 = 141 cycles, so such a
build needs a 12-cycle turnaround. ``LAGS = 1`` replaces the second lag by a
Newton step on the programmed centre frequency, which costs about a third more
cycles per window and does not fit 140 cycles at three passes.

With CTRL.EARLY_EXIT set, a window ends after its first bracketed pass and
takes one of the times above for its number of passes. The power virus and
the throughput figure run with early exit off, so every window takes three
passes.

Line time and throughput
========================

A line has 63 windows. At 138 cycles a window, a partition spends
63 x 138 = 8,694 cycles on a line. The change to the next line adds up to
about 90 cycles, because window 0 of the new line waits for its lateral seed
in place of the loop. The partition requests that seed only after the last
result of the previous line has been sent, which is within 60 cycles of the
last decision, and the seed returns within 24 cycles (*Mayenne-SET tracker
partition*, 3.2.2 and 3.3.2). The first estimate is therefore 8,700 to 8,780
cycles a line for each partition, with four lines in progress at a time. The
goal of 8,820 cycles is the 140-cycle bound times 63 windows.

At 120 MHz a group of four lines takes about 73 us, which is about 55,000
lines a second. The input stream is busy in 47% of the cycles and the output
stream in less than 3%.

The stream serves the partitions in line order, so a partition that is still
tracking its current line holds the stream while its next line is written
behind the tracker. This does not starve the other partitions. The first group
of a frame is written at full rate into idle partitions, so the four start
1,024 cycles apart. After that, the next line of slot 0 is written behind its
tracker and holds the stream until slot 0 ends its current line. Slots 1 to 3
then receive their next lines in turn, each about 970 cycles before its own
line ends, which is ample, because the first window of a line can start once
its 32 + R samples are written. The offsets therefore persist, and every
partition starts its next line as soon as it ends the current one, provided
the DMA keeps up with the stream. An output stall shorter than about one line time fills the
strain buffer's other bank and never reaches the trackers.

The virus run measures the two figures below. ``line_cycles`` is the number
of ``clk`` cycles between the last values of one partition's consecutive
lines in steady state, which is 8,774 at full rate with three passes. The
virus run reports it as the mean of eight spans, from the last value of line
n to that of line n + 4 for n from 4 to 11. Four of them end at a line of
group 0 after the run's second frame start, which takes no lateral seed and
8,699 cycles.

================== ========= =============== ===============================
Figure             Goal      First estimate  Measured
================== ========= =============== ===============================
``line_cycles``    8,820     8,700 to 8,780  8,774, virus mean 8,737
``window_cycles``  140       138             138 (``virus``)
================== ========= =============== ===============================

Clocks, resets and modes
========================

The core clock ``clk`` (8.333 ns) drives both levels. The AHB-Lite clock
``hclk`` (10.0 ns) is asynchronous to it and drives only ``ahb_regs`` and the
``hclk`` side of ``cfg_cdc``. In scan shift both clocks run at 40 ns.

``clk`` enters at the foot of the central channel on the south edge and runs
up the channel to the clock root at the centre of the spine. From the root the
tree drives the top's own flops and the ``clk`` pins of the four partitions.
Each partition's ``clk`` pin is at the middle of its spine edge, so the four
pins are 945 um from the root. The top's tree is balanced against the
partitions' insertion delay, which is read from the partition's timing model.
Inside each level the macro clock pins are fed from an early branch
(1.9.3). ``hclk`` enters on the south edge near the south-west corner and runs
north in the west margin with the AHB-Lite ports.

Clock gates are ``sg13g2_slgcp_1`` cells inside the ``clock_gate`` wrapper,
with their test enable on ``scan_en``. The through bus data stages and the
partitions' pipelines are gated by their valid signals.

Both resets assert asynchronously and release through ``reset_sync`` in their
own clock domain. ``test_mode`` bypasses the synchronizers. The partition's
``rst_n`` is driven from the top's core reset synchronizer, so it is
synchronous at the partition and is timed like any other partition input. The
through bus flops have no reset. What each reset clears, and its minimum
length, are specified in *Mayenne-SET interface*, 4.1.

The crossings between ``hclk`` and ``clk`` are the configuration handshake,
the status snapshot and the BIST start and done, all through ``sync_2ff``.
They are constrained by a maximum delay of 8.333 ns without clock skew,
because each crossing is either a synchronized handshake or a bus that is held
stable until the handshake has passed, so only its delay within one receiving
period matters. The asynchronous reset inputs carry the same constraint outside
scan capture.

The design is timed in four modes, each with its own SDC set, as listed
below.

======== ====================== ============================================ =======================
Mode     Clocks                 Held by case analysis                        Use
======== ====================== ============================================ =======================
func     ``clk`` 8.333 ns,      ``scan_en`` = 0, ``test_mode`` = 0           normal operation
         ``hclk`` 10.0 ns
mbist    as func                BIST enable flop in ``mbist_ctrl`` = 1,      memory BIST, functional
                                ``scan_en`` = 0, ``test_mode`` = 0           ports idle but timed
shift    both 40 ns             ``scan_en`` = 1, ``test_mode`` = 1           scan shift
capture  both 40 ns             ``scan_en`` = 0, ``test_mode`` = 1           stuck-at scan capture
======== ====================== ============================================ =======================

In capture the reset synchronizers are bypassed, so each reset clears its
flops straight from its pin. The tester holds both resets still around each
capture edge, and the capture SDC times them as inputs of the clocks whose
flops they clear, with recovery and removal (*Mayenne-SET integration
notes*, 5.6).

Memories
========

The design contains 18 macros. The macros and their use are fixed by the
requirements.

========================== =================================== ======================================
Instance                   Macro                               Use
========================== =================================== ======================================
``u_tracker<p>/u_pre_lo``  ``RM_IHPSG13_2P_512x32_c2_bm_bist``  pre samples 0 to 511
``u_tracker<p>/u_pre_hi``  ``RM_IHPSG13_2P_512x32_c2_bm_bist``  pre samples 512 to 1023
``u_tracker<p>/u_post_lo`` ``RM_IHPSG13_2P_512x32_c2_bm_bist``  post samples 0 to 511
``u_tracker<p>/u_post_hi`` ``RM_IHPSG13_2P_512x32_c2_bm_bist``  post samples 512 to 1023
seed buffer                ``RM_IHPSG13_1P_512x32_c2_bm_bist``  2 banks x 4 slots x 64 window results
strain buffer              ``RM_IHPSG13_1P_512x32_c2_bm_bist``  2 banks x 4 slots x 64 strain values
========================== =================================== ======================================

In each line macro, port A writes and port B reads. The seed buffer holds the
result word ``{q, d}`` of every window, and the lateral seed uses ``d``. The
strain buffer uses 56 of the 64 words of each slot.

The wrappers tie ``A_DLY`` and ``B_DLY`` to 1 and the bit masks to all ones,
and drive the BIST clock pins from the same ``clk`` as the functional clock
pins. The BIST drives the macros' own BIST pins, so the functional read path
has no added multiplexer.

The physical facts used by the floorplan and the power grid come from the
macros' LEF views and are listed below.

============================= ================ ================
Item                          2P 512x32        1P 512x32
============================= ================ ================
Size                          685.49 x 219.77  416.64 x 191.34
Area                          150,650 um²      79,720 um²
Signal pins                   376, on Metal2   188, on Metal2
Pin edge                      one long edge    one long edge
Routing obstruction           Metal1 to Metal4 Metal1 to Metal4
Supply pins                   Metal4 stripes   Metal4 stripes
``VDD!`` band at the pin edge 47 um deep       39 um deep
Stripe pitch of one rail      17.68 um         11.24 um
============================= ================ ================

``VDD!`` covers the band next to the pin edge and a few full-height stripes
in the middle of the macro. ``VDDARRAY!`` covers the array behind the band,
and ``VSS!`` runs the full height.

Floorplan
=========

The floorplan follows the data flow. The partitions sit two by two around a
horizontal spine that holds the top's logic, the two top macros and the
through bus. Every partition faces the spine with its ports and its macro pin
edges. The die origin is the south-west corner, and dimensions are in um.

Partition
---------

The partition outline is sized from its standard-cell area ``A_std`` and
its macro area ``A_mac``. Utilization is (``A_std`` + ``A_mac``) / core area,
taken at the floorplan and measured by the project's floorplan check. The
requirements' 54% can only be met by the 2 x 2 macro array when the macros are
counted in this way.

============================ ======================================= ================
Quantity                     Value                                   Basis
============================ ======================================= ================
``A_std``                    657,543 um² (50,810 logic cells)        synthesis
``A_mac``                    4 x 150,650 = 602,600 um²               LEF
Core area at 54%             (627,000 + 602,600) / 0.54 = 2,277,000  derived
Core outline                 1,848 x 1,231.86 (1.50:1)               chosen
Utilization at synthesis     1,260,143 / 2,276,477 = 55.4%           derived
Utilization when placed      62.9% with scan flops and repair        floorplan check
============================ ======================================= ================

The outline was derived from 627,000 um² of cells, the netlist before the
exponent registers of the loop were added; the netlist as built comes to
55.4%. The plan's first estimate of 250,000 um² (16,500 cells) assumed far
fewer cells per multiplier, and the partition is about 2.5 times that size.

The width follows from the macro rows. Two macros and the 40 um gap between
them take 2 x 685.49 + 40 = 1,411 um, which leaves side bands of 218.5 um.
The height stacks, from the spine edge outward, the loop band (689 um), the
near macro row (219.77 um), the middle band (100 um) and the far macro row
(219.77 um), flush with the north edge of the core.

The near row holds ``u_post_lo`` and ``u_post_hi``. Its pins face the loop
band, which holds every unit of the partition, the writer and the BIST
collar included. The far row holds ``u_pre_lo`` and ``u_pre_hi``. Its pins face
the middle band, which holds only their read capture, functional and BIST,
beside the pins. The 228 nets between the bands (the far row's address,
data and BIST inputs, and the captured pre samples) pass through the 40 um
gap (166 vertical tracks on Metal2 and Metal4) and the two side bands (910
tracks each). A unit whose cells stood on both sides of the near row had its
nets routed round the row, which cost 5.4 ns on the correlators, so global
placement fences the middle band for the capture alone (record *Partition
bands*). The plan's 200 um band for the writer and the collar gave 464
crossing nets, which global routing could not take round the row.

The cell density off the macros is 657,543 / 1,673,877 = 39.3% at synthesis.
In the loop band and the side strips, where all but the capture stands, the
cells take about 48% of the free area at global placement.

Top and die
-----------

The die outline follows from the partitions, the spine and the central
channel.

============================ ====================================== ============
Quantity                     Value                                  Basis
============================ ====================================== ============
Partition die                1,868.16 x 1,254.54                    LEF
Die width                    4,130.88                               derived
Die height                   2,950.50                               derived
Aspect ratio                 4,130.88 / 2,950.50 = 1.40             requirement
Central channel              50                                     requirement
Spine                        361.34 (SRAM 191.34 + 170 strip)       derived
============================ ====================================== ============

The top's flow derives the die from the partition abstract: two partition
widths, the channel and a margin of at least 40 um each side, then the width
is raised to 1.4 times the height.

Both SRAMs hang from the north partition row with their pins down, the seed
SRAM west of the central channel and the strain SRAM east of it. Below
Metal5 the spine is open only in the escape strip under them, and every
east-west wire of the spine crosses the SRAMs near the centre: the
partitions' ports (about 330 nets each) and the through bus. A 70 um strip,
and an arrangement with one SRAM on each row, overflowed in global routing (run
record *Top level clock tree and routing*), so the strip is 170 um and runs the whole width. The
partitions' pins lie between 632 and 1,276 um of their width, clear of the
SRAMs.

Sizes
=====

The sizes of the levels after placement and timing repair are summarized
below. The requirements estimate 16,500 cells per partition, 11,000 at the
top and about 77,000 in all.

======================= ================= ================== ==================
Level                   Placed cells      Standard cells     Macros
======================= ================= ================== ==================
``mset_tracker``        64,089            825,761 um²        4 x 2P 512x32
``mset_top`` own logic  8,270             183,648 um²        2 x 1P 512x32
whole                   264,626           3,486,692 um²      18
======================= ================= ================== ==================

``LAGS`` sets most of the partition area. It is 2, the only value that the
cycle budget of 1.3 allows with a 13-cycle turnaround. A different value after the first synthesis would change
the architecture and get the same review as the plan.

The first synthesis and the first runs give the measured values below, and
each one replaces its first estimate in the section named.

==================================== ================= =============== ===========
Input                                First estimate    Measured        Used in
==================================== ================= =============== ===========
partition standard-cell area         250,000 um²       657,543 um²     1.7.1
partition placed cells               16,500            64,089          1.11
top standard-cell area               167,000 um²       183,648 um²     1.7.2
top placed cells                     11,000            8,270           1.11
lowest virus power, 2P macro         1.80 mW           planned         1.8
lowest virus power, 1P macro         0.25 mW           planned         1.8
cycles per line                      8,700 to 8,780    8,774           1.4
==================================== ================= =============== ===========

RTL freeze
==========

The RTL is frozen at commit ``5bd6c92``. The last changes before it came from
reports: the squarers of the energy accumulator and the quality test took
the partition from 51,068 to 48,009 logic cells against its bound of 49,500
(record *Partition size at first synthesis*), and the strain fit's history
and the CORDIC's z LSB were rewritten so that every register keeps its name
through synthesis, which the register comparison against the RTL needs.
Every later RTL change needs a reason from a report, a review or a failing
test, and CI runs coverage on both levels from the freeze on.
