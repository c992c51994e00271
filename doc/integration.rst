==============================================================================
Mayenne-SET integration notes
==============================================================================

.. sectnum::
   :prefix: 5.

Mayenne-SET sits in the ultrasound back end between the beamformer to the
west and the Doppler processor to the east. The frame DMA feeds it from the
south with pre- and post-compression IQ lines, the AHB-Lite master controls
it from the south-west, and its strain values leave to the north for the
scan converter. The beamformer's 128-bit IQ bus crosses it from west to east.
These notes give what the chip must provide and what it receives. The ports
and registers are specified in *Mayenne-SET interface*, and the floorplan in
*Mayenne-SET specification*.

Every figure below names the run that it comes from. Runs are named as in
the run log. Figures of the sections below were measured on tracker-r19b
and top-r12, the last databases built together before the partition's
correlators changed, unless they name a later run. A figure marked *plan*
is a planned value that no run has measured. The partition's correlators
have changed since (carry-save products and pair sums, *Mayenne-SET
tracker partition*, correlator datapath): its pins, outline and supply pins
are unchanged, and its scan chains hold 1,172 flops each. The partition of
record is now tracker-r41 and the top top-r15, both signed off and both as
``make`` builds them from a clean checkout; the open items at the end give
their figures.

Line order of the frame DMA
===========================

The four partitions track four lines at a time, one line in each slot. Each
line is seeded from the line that its slot tracked in the previous group. The
frame DMA must therefore send the lines of a frame so that slot ``p`` of
group ``g - 1`` is the lateral neighbour of slot ``p`` of group ``g``.

This is done by cutting the frame into four quarters of ``G`` lines each and
sending the quarters interleaved. Stream line ``4g + p`` of the frame carries
image line ``pG + g``. The first six and the last two lines of a frame of 256
lines (``G`` = 64) are shown below as an example.

============ ======= ====== ===========
Stream line  Group   Slot   Image line
============ ======= ====== ===========
0            0       0      0
1            0       1      64
2            0       2      128
3            0       3      192
4            1       0      1
5            1       1      65
254          63      2      191
255          63      3      255
============ ======= ====== ===========

``s_iq_tuser`` is set on the first beat of stream line 0. The strain lines
leave in the order in which the lines arrived, so the scan converter places
strain line ``4g + p`` at image line ``pG + g`` as well. The first line of each
quarter (image lines 0, ``G``, 2\ ``G`` and 3\ ``G``) belongs to group 0, has
no neighbour inside its quarter and starts from INIT_LAG.

A frame must hold a multiple of four lines, so that the quarters are equal
and the neighbour rule holds in every group. The design does not count the
lines of a frame. A frame of another size is padded by the DMA to the next
multiple of four with lines of zero samples at the end of the last quarter.
Such a line fails every quality test and gives strain values of 0, which the
scan converter discards. Frames may follow each other without a gap. In
steady state a group of four lines takes one line time, 8,774 cycles at full
rate with three passes, and the DMA should send at full rate whenever
``s_iq_tready`` is 1.

Outline, orientation and keep-outs
==================================

The design is one hard block. Its outline and placement facts are listed
below, from the final database of top-r12. Coordinates are in um from the
south-west corner of the die.

=============================== ============================================
Item                            Value
=============================== ============================================
Die                             4,130.88 x 2,950.50 (1.400:1)
Core                            4,070.40 x 2,887.92
Orientation                     R0 only, since every interface has its side
Partitions, north row           ``u_tracker0`` at (171.84, 1,656.06) and
                                ``u_tracker1`` at (2,089.92, 1,656.06), R0
Partitions, south row           ``u_tracker2`` at (171.84, 39.90) and
                                ``u_tracker3`` at (2,089.92, 39.90), MX
Partition outline               1,868.16 x 1,254.54
Central channel                 x 2,040.00 to 2,089.92 (49.92 wide)
Spine                           y 1,294.44 to 1,656.06
Seed and strain SRAMs           (1,623.36, 1,462.86) and (3,386.40, 1,462.86),
                                416.64 x 191.34, pins facing south
=============================== ============================================

The design routes signals on Metal2 to TopMetal1 and lays its supply straps
on TopMetal2 over the whole die, so the chip may route nothing over it on
any layer. A chip strap on TopMetal2 wider than 5 um that runs beside one of
the design's TopMetal2 lines for more than 50 um must keep 5 um from it
(TM2.bR). The design's supply ring lies between the die edge and the core,
on TopMetal2 along the south and north edges and on TopMetal1 along the west
and east edges, and the signal pins sit on the die edge, so the chip's routes
reach them from outside the die only.

Pins
====

Every signal pin is a 0.2 x 0.8 um shape on the die edge. Pins on the south
and north edges alternate between Metal2 and Metal4 at a pitch of 0.48 um,
and pins on the west and east edges between Metal3 and Metal5 at 0.42 um. The
groups below give the span of each along its edge, from the final database
of top-r7; top-r12's signal pins are the same (names, layers and places
compared in the two DEFs).

=============================================== ====== ================ ===================
Pins                                            Edge   Layers           Span (um)
=============================================== ====== ================ ===================
``haddr``, ``hclk``, ``hrdata``, ``hready``,    south  Metal2, Metal4   x 1.92 to 44.16
``hreadyout``, ``hresetn``, ``hresp``,
``hsel``, ``hsize``, ``htrans``, ``hwdata``,
``hwrite``, ``irq``
``clk``, ``rst_n``, ``s_iq_*``                  south  Metal2, Metal4   x 2,048.64 to
                                                                        2,081.76
``m_strain_*``                                  north  Metal2, Metal4   x 2,056.80 to
                                                                        2,073.60
``thru_in_data``, ``thru_in_valid``             west   Metal3, Metal5   y 1,448.58 to
                                                                        1,502.34
``scan_en``, ``scan_in``, ``test_mode``         west   Metal3, Metal5   y 1,507.80 to
                                                                        1,516.62
``thru_out_data``, ``thru_out_valid``           east   Metal3, Metal5   y 1,448.58 to
                                                                        1,502.34
``scan_out``                                    east   Metal3, Metal5   y 1,507.80 to
                                                                        1,515.78
=============================================== ====== ================ ===================

The chip floorplan must therefore put the DMA south of the design at the
foot of the central channel, the AHB-Lite master at the south-west corner,
the scan converter north, the beamformer west and the Doppler processor
east. The exact positions are in the top's LEF abstract.

Each input pin of the abstract that drives a gate inside the design carries
``ANTENNAGATEAREA``, the summed gate area of the cells that it drives, so
that the chip's antenna check and repair see those gates; the 17 inputs
that drive nothing (``htrans[0]``, ``hwdata[31:16]``) carry none. Output pins carry no
``ANTENNADIFFAREA``, because the driver inside is joined to the pin only by
the design's own metal. The chip's check therefore treats a wire on an
output as undriven, and a diode beside each gate that it drives protects
it. The partition's abstract, which the top reads, is written the same way.

Supply and IR drop
==================

Supply enters on TopMetal2 at five taps per rail, which the chip floorplan
fixes at the four die corners and the middle of the south edge. The tap
points below are those of the sign-off configuration of the top.

====== ============================================================================
Rail   Taps (um)
====== ============================================================================
VDD    (6.24, 6.24), (2,065.44, 6.24), (4,124.64, 6.24), (6.24, 2,942.16),
       (4,124.64, 2,942.16)
VSS    (22.24, 22.24), (2,065.44, 22.24), (4,108.64, 22.24), (22.24, 2,926.16),
       (4,108.64, 2,926.16)
====== ============================================================================

The VDD and VSS pins of the LEF abstract are the whole TopMetal2 straps and
rings, but the IR analysis feeds the grid at the taps alone, so the chip's
grid must connect to every tap and nowhere else. The limit is 2% per rail
(24 mV at 1.2 V) at 1.25 times the virus power, counted from the taps. The
chip's own drop up to the taps is outside it. Static drop is linear in
current, so at the virus power the limit is 1.6%, shared as 1.35% for the
top and 0.25% for each partition. The figures measured so far are listed
below.

=============================================== ======================== =====================
Figure                                          Value                    Run
=============================================== ======================== =====================
Power of the whole design, virus, typical       353.7 mW                 top-r15 sign-off
Power of one partition, virus, typical          79.35 mW                 tracker-r41 sign-off
Top drop at the virus power                     VDD 1.26%, VSS 1.17%     top-r15 sign-off
Partition drop at the virus power               VDD 0.063%, VSS 0.070%   tracker-r41 sign-off
Each partition instance in its placement,       VDD 20.91 to 21.85 mV,   top-r15 with
taps to cells, 1.25 times the virus power       VSS 22.60 to 23.02 mV    tracker-r41
=============================================== ======================== =====================

Both levels' drops are within their shares (1.35% and 0.25%), and every
partition instance meets the 24 mV of the whole.

Clocks, modes and resets
========================

``clk`` clocks the IQ input, the strain output and the through bus, so the
DMA, the scan converter, the beamformer and the Doppler processor must be on
the same clock at these ports. ``hclk`` needs no phase relation to ``clk``,
and ``irq`` is on ``hclk``. The clocks of the four modes follow.

======== ================ ================ ============================================
Mode     ``clk``          ``hclk``         Port settings
======== ================ ================ ============================================
func     8.333 ns         10.0 ns          ``scan_en`` 0, ``test_mode`` 0
mbist    8.333 ns         10.0 ns          as func, BIST started from the BIST register
shift    40 ns            40 ns            ``scan_en`` 1, ``test_mode`` 1
capture  40 ns            40 ns            ``scan_en`` 0, ``test_mode`` 1
======== ================ ================ ============================================

Sign-off times the clocks with 0.25 ns of setup uncertainty on ``clk``,
0.30 ns on ``hclk`` and 0.05 ns of hold uncertainty on both. The mean clock
arrival at the port registers, which the chip's clock tree must balance
against, is given below for top-r12 in the functional mode.

============ ======== ======== ======== ======================================
Clock        Slow     Typical  Fast     Port register skew, slow
============ ======== ======== ======== ======================================
``clk``      4.45 ns  2.82 ns  1.94 ns  0.17 ns over 564 port registers
``hclk``     1.59 ns  1.02 ns  0.70 ns  0.06 ns over 91 port registers
============ ======== ======== ======== ======================================

Both resets are active low, assert asynchronously and are released through
synchronizers inside the design, so the chip may drive them from any source.
Each must be held for at least 8 cycles of ``clk`` plus 5 of ``hclk`` with
both clocks running (*Mayenne-SET interface*, 4.1). Outside scan capture
neither reset has a timed relation to a clock: each is held to a maximum
delay of 8.333 ns from its pin, and ``hresetn`` also arrives with the
AHB-Lite signals within their 4.0 ns. With ``test_mode`` at 1 the
synchronizers are bypassed and both resets act straight from their pins.

A core reset alone leaves the AHB-Lite port working and the through bus
running. It clears every line in progress, and afterwards the design
discards beats until one with ``s_iq_tuser``, so the DMA must restart with a
new frame. The registers keep their values, and the core takes them as they
are about 60 ns after the release, writes made during the reset included
(*Mayenne-SET interface*, 4.1.1). With CTRL.ENABLE at 1 the stream restarts
on the tenth to fourteenth ``clk`` edge after the release. An AHB reset alone returns every register to its reset value, and
CTRL.ENABLE at 0 stops the stream, also in mid-line, until software has
programmed the registers again. A start-up that meets these rules is as
follows:

1. Hold both resets for at least their minimum length with both clocks
   running, then release them.
2. Wait for STATUS.CORE_RESET to read 0, then program the configuration
   registers.
3. Run memory BIST if required (5.9), which needs CTRL.ENABLE at 0 as after
   reset.
4. Set CTRL.ENABLE and start the DMA with a frame start.

Port budgets
============

Each port has a budget for the chip's side of its path, counted from the
mean clock arrival at the design's port registers. Input budgets are the
latest arrival after the clock edge and output budgets the time that the
chip needs after the design's output, so the design keeps the rest of the
period. The minimum delay is 0 ns on every port. The budgets below hold in
every mode, and each refers to the clock named. The port driver is
``sg13g2_buf_4`` and the load 10 fF.

====================================== ========== ====================== ======================
Ports                                  Clock      Input                  Output
====================================== ========== ====================== ======================
``s_iq_*``                             ``clk``    3.3 ns                 3.3 ns
``m_strain_*``                         ``clk``    3.8 ns                 3.8 ns
``thru_*``                             ``clk``    4.6 ns                 4.6 ns
AHB-Lite, ``irq`` and ``hresetn``      ``hclk``   4.0 ns                 4.0 ns
``scan_in``, ``scan_out`` 0 to 18      ``clk``    40% of the period      40% of the period
``scan_in[19]``, ``scan_out[19]``      ``hclk``   40% of the period      40% of the period
``scan_en``, ``test_mode``             both       40% of each period     none
``rst_n``, ``hresetn``                 none       8.333 ns maximum delay none
``rst_n`` in capture                   ``clk``    0.5 ns                 none
``hresetn`` in capture                 ``hclk``   4.0 ns                 none
====================================== ========== ====================== ======================

In scan capture ``test_mode`` bypasses the reset synchronizers, so each
reset acts on every clear of its domains straight from its pin. A tester
must then drive ``rst_n`` and ``hresetn`` as inputs of the clock given in
the table, with a minimum delay of 0 ns on both clocks, and hold them still
around each capture edge. The small budget of ``rst_n`` follows from the
8.333 ns bound on its path into the ``hclk`` clears, which counts the mean
``clk`` arrival too.

In the functional and BIST modes 40% of the period is 3.33 ns on ``clk``
and 4.0 ns on ``hclk``, and in scan shift 16 ns on both. Every functional
output is driven by a flop with nothing after it, except ``hreadyout`` and
``hresp``, which are constant. The stream data and the through bus go from
their pins straight into flops.

Through bus
===========

The through bus passes ``thru_in_valid`` and ``thru_in_data`` to
``thru_out_valid`` and ``thru_out_data`` through exactly two ``clk`` stages,
with a latency of two edges in every functional state, during and after
either reset and during a BIST run. Between beats ``thru_out_data`` holds
the last valid beat. The bus flops have no reset, so ``thru_out_valid`` is
unknown until two ``clk`` edges after ``thru_in_valid`` is known, and the
beamformer must drive ``thru_in_valid`` to a known value from the first
``clk`` edge. In scan shift the bus flops are on the scan chains and the bus
carries scan data.

The two stages stand in the spine at about a third and two thirds of the
die width, which gives the bus three segments inside the design. Their
positions in the final database of top-r12 are given below.

======================= ============================= ==================
Segment                 From, to                      Length along x
======================= ============================= ==================
west pins to stage 1    x 0 to x 1,170 to 1,232       about 1.2 mm
stage 1 to stage 2      to x 2,725 to 2,789           about 1.5 mm
stage 2 to east pins    to x 4,130.88                 about 1.4 mm
======================= ============================= ==================

The far ends of the bus, the beamformer's launching flops and the Doppler
processor's capturing flops, are taken to be about 1.1 mm outside the die on
either side (*plan*). Their paths must fit the 4.6 ns budget of the port
that they reach.

Scan chains and test mode
=========================

The design has 20 scan chains, numbered as in *Mayenne-SET interface*, 4.6.
Each chain holds flops of one level and one clock only. Every chain enters on
the west edge and leaves on the east edge. The lengths below come from the
scan flush of the final netlists of tracker-r19b and top-r12, which passed
through every chain.

========== ================ ======== ==================
Chains     Level            Clock    Flops per chain
========== ================ ======== ==================
0 to 3     ``u_tracker0``   ``clk``  1,059
4 to 7     ``u_tracker1``   ``clk``  1,059
8 to 11    ``u_tracker2``   ``clk``  1,059
12 to 15   ``u_tracker3``   ``clk``  1,059
16 and 18  ``mset_top``     ``clk``  591
17         ``mset_top``     ``clk``  590
19         ``mset_top``     ``hclk`` 217
========== ================ ======== ==================

The longest chain takes 1,059 shift cycles, 42.4 us at 25 MHz. In shift
``scan_en`` and ``test_mode`` are 1, which opens every clock gate and
bypasses the reset synchronizers, and both clocks run at 25 MHz. Sign-off
times scan shift and scan capture, in which ``scan_en`` is 0 and every flop
takes its functional input at the 25 MHz clock.

Memory BIST
===========

Memory BIST tests all 18 macros from the BIST register on ``clk``. Software
clears CTRL.ENABLE, waits for STATUS.BUSY to read 0, writes 1 to BIST.START
and waits for STATUS.BIST_DONE or the BIST_DONE interrupt. A run takes
10,273 cycles of ``clk``, 85.6 us at 120 MHz, derived from the controller's
sequence. BIST_FAIL then gives one flag for each macro. A request while
CTRL.ENABLE is 1 or the core is busy is refused with BIST_REFUSED. The
bench runs ``bist``, ``ahb`` and ``frames`` plant faults in the macro models
and check that BIST_FAIL holds exactly them, and sign-off ran every bench run
on the final netlist of top-r12 (``gatesim``, 24 of 24).

Sign-off corners
================

Sign-off times every mode at the three corners below on extracted
parasitics, with derates of 5% early and late on cells and nets.

=============== ========== ======== ======================================
Corner          Supply     Temp.    Parasitics
=============== ========== ======== ======================================
slow            1.08 V     125 C    maximum RC (nominal capacitance x 1.12)
typical         1.20 V     25 C     nominal RC
fast            1.32 V     -40 C    minimum RC (nominal capacitance x 0.88)
=============== ========== ======== ======================================

The targets are setup at the slow corner and hold at the slow and fast
corners, in every mode. Power and the IR drop use the typical corner with the
activity of the ``virus`` run. The kit's only fast view of the macros is
characterized at 1.32 V and -55 C, and the flow's fast corner reads it.

Open items
==========

Release 1.0 (tracker-r41 and top-r15 on it) is signed off, SIGNOFF PASS in
full and in its release runs. Since then the top's RTL has changed (the
reset-domain fixes and the configuration after a core reset), scan capture
is timed at both levels and the partition's views limit the slew at
``rst_n``. The partition, unchanged, passes its full sign-off run in four
modes. The top, top-r17, passes every check of its sign-off run at the
release bars but the record, and flat timing of both final netlists
passes. The change is not released. The items below stand open, each with
its figure and run.

=============================================== ===================================== ================
Item                                            Figure                                Run
=============================================== ===================================== ================
Top's full sign-off run with ``--record``       not ended                             top-r17
Flat hold at the fast corner                    +0.003 ns (the top's sign-off on the  top-r17 with
                                                partition's views: +0.048 ns)         tracker-r41
Top VDD drop margin                             1.246% against the 1.35% share,       top-r17 with
                                                short of the aimed 10% margin         tracker-r41
                                                (1.215%)
=============================================== ===================================== ================

In release 1.0 both levels meet setup and hold in every mode and at every
corner (partition +0.231 ns and +0.043 ns, top +0.030 ns and +0.042 ns), and
flat timing across both final databases meets them in every mode and corner
(setup +0.020 ns slow, hold +0.009 ns fast). The partition meets them in
capture too (setup +22.19 ns, hold +0.043 ns fast).

Hand-off views
==============

The views below are handed over for each level. The Makefile builds all of
them from a clean checkout with the installed tools. The macros' own views
come from the PDK.

============================== ======================== ========================
View                           ``mset_tracker``         ``mset_top``
============================== ======================== ========================
routed database (OpenROAD)     yes                      yes
GDS                            yes                      with the partitions and
                                                        macros merged
LEF abstract                   used by the top          for the chip
Liberty timing model           slow, typical and fast   slow, typical and fast
netlist (Verilog)              yes                      yes
SPEF                           slow, typical and fast   slow, typical and fast
SDC                            func, mbist, shift,      func, mbist, shift,
                               capture                  capture
IR map, virus at 1.25 times    each instance in its     whole die
                               placement
============================== ======================== ========================

The partition's timing model is written from its routed database with its
inputs driven ideally, so its arcs hold at a sharp input slew: the SDC's
driving cell is left out of the session that writes it, since the timer
counts a port's driving cell into every arc, the clock port's into every
clock-to-output delay. With a sharp clock edge at the pin, the fast
model's clock-to-output delays are at most 0.017 ns later than the
partition netlist's on the same extraction; with 0.03 ns of clock slew at
the pin, at most 0.005 ns later; with 0.08 ns, at least 0.014 ns earlier at
every output (``flow/check/view_arcs.sh``). Flat timing of the two
netlists (``flow/check/flat_timing.sh``) judges what is left. Every input
but ``rst_n`` is captured by a flop beside its pin. ``rst_n`` drives the
clears of the whole partition through the partition's own buffers, so its
pin carries a ``max_transition`` of 0.3 ns, which the top's repair and
sign-off meet. What the remaining slew adds inside the partition is seen
only by flat timing of the two netlists.
