==============================================================================
Top closure runs: spine floorplan, antennas and clock roots
==============================================================================

.. sectnum::

The top-r7 sign-off left the top with global-route overflow beside the
strain SRAM, 211 antenna nets, six clock buffers at a fanout of 16 and
-3.93 ns of setup. Runs top-r8 to top-r10 take these in turn. All of them
use the flow of the record "Repair modes, rebuffer runs and scan order" and
the fitted wire RC. top-r8 and top-r9 were built on tracker-r12's views.

1. Overflow beside the strain SRAM
==================================

top-r7's 28 gcells over capacity, and top-r8's 121 with the eight-cut rail
stacks of the record "Causes of the top's IR drop on top-r7", all lay in one
column under the east half of the strain SRAM (x 2,300 to 2,500 um, y 1,200
to 1,500 um), horizontal, on Metal3 and Metal5:

.. code-block:: text

   Metal3          844521        167862           19.88%             3 /  0 / 53
   Metal5          848735         84621            9.97%             3 /  0 / 63
   Total          3017225        351284           11.64%             6 /  2 / 121

The SRAM stood beside the central channel and hung from the north row, so
at that column the spine offered its 170 um escape strip on every layer and
Metal5 alone over the macro. Every net between the east partitions (pins
between x 2,722 and 3,366 um) and the units west of the SRAM (AHB
registers, input distribution, seed buffer, through-bus stage 1) had to
pass there. The congestion report lists the east partitions' status words,
the strain buffer's entries and the repair buffers on those nets.

The strain SRAM now stands east of the east partitions' pins (x 3,386 um),
so the spine is open on every layer over the whole span of the pins.
floorplan.tcl finds the pins' span from the placed partitions. On top-r9
global routing ends with no overflow:

.. code-block:: text

   Total          3017660        357860           11.86%             0 /  0 /  0

2. The strain buffer's fence
============================

Left free after the move, the strain buffer spread between the partitions'
pins and its SRAM, and the one-cycle paths of its arbiter crossed that
1.5 mm three times. Behind the tree top-r9 read -5.00 ns (TNS -268.2 ns)
with the worst path from ``gen_port[0].entry_q[35]`` into ``filled_q[47]``
through six strings of ``wire`` buffers. The strain buffer now has a fence
that packs west from its SRAM (2,387 cells, x 3,086 to 3,376 um), and the
BIST controller's fence packs west of it. The long wires then lie on the
partitions' strain outputs, which are registered at both ends.

===========================  ==========  ==========  ==========
top-r9, behind the tree      WNS (ns)    TNS (ns)    Hold (ns)
===========================  ==========  ==========  ==========
strain buffer free           -5.004      -268.18     +0.030
strain buffer fenced         -0.071      -0.07       +0.031
===========================  ==========  ==========  ==========

At global route the same run reads +0.248 ns before repair and +0.102 ns
after it, with hold at -0.036 ns on global-route parasitics (repaired on
the placement's).

3. The early SRAM clock with the SRAMs apart
============================================

With the SRAMs 1.76 mm apart, the early branch fed from beside the clock
port gave leads of 0.693 to 1.050 ns, and no trim of the common trunk fits
both into 0.8 to 1.0 ns (FLW-0603). The branch now feeds both leaves from a
buffer at their centre: 0.969 to 0.972 ns at the slow corner on top-r9.

4. Antennas
===========

105 of top-r7's 211 antenna nets were inputs (61 of ``s_iq_tdata``, 15 of
``hwdata``, 15 of ``scan_in``, 11 of ``haddr``) whose pin wire ran to a
port buffer that global placement had left beside its loads, up to 1.4 mm
away. After global placement, place.tcl moves every input's port buffer to
its pin (252 buffers on top-r9), so the long wire hangs on the buffer's
output. Antenna repair runs at global route again, now without overflow:
51 violations, then 4, then none, with 10 diodes. Two diodes stood on sites
whose layers are blocked (DPL-0010), so they are legalized and their nets
routed again.

5. Clock roots over the fanout limit
====================================

Below each of the input distribution's clock gates the tree builder hung
all 16 leaf buffers on the root buffer. clock.tcl now splits the leaves of
any tree buffer over a fanout of 8 between copies of it, by place along x
(six roots on top-r9).

6. top-r10: the first sign-off look
===================================

top-r10 is top-r9's flow built on tracker-r16's views. Detailed routing
ended with no violation, and a sign-off run of the layout and timing checks
alone (no DRC, LVS or simulation) read:

===========================  =======================================================
Check                        top-r10
===========================  =======================================================
setup, func and mbist        -0.089 ns slow (14 of 4,830 endpoints, TNS -0.61 ns),
                             in the seed buffer's grant logic
hold                         -0.043 ns slow, -0.052 ns typical, -0.083 ns fast
                             (25 endpoints, partition outputs into the seed buffer)
recovery, shift              -1.495 ns slow, ``hresetn`` into the AHB registers
                             (86 endpoints)
antenna                      38 nets (ratio up to 445, against 200)
clock-pin slew at typical    217.2 ps on ``thru_out_valid`` (1 of 1,989 pins)
capacitance                  67.9 fF on two SRAM data outputs (limit 64 fF)
parasitics, power, IR        failed: the split clock roots took the same name for
                             the new buffer and its net, which the netlist cannot
                             hold
===========================  =======================================================

The fixes that followed, in top-r11: the split roots' nets are named apart
from their buffers; setup is also repaired with ``test_mode`` at 1 (the
reset synchronizers bypassed), where the AHB reset reaches every register
within its 8.333 ns bound; hold at global route is repaired to 0.1 ns;
antennas are repaired again after detailed routing; leaf clusters are at
most 50 um across; repair buffers no wire shorter than 1,650 um for its
length.

7. top-r11 at sign-off
======================

top-r11 carries the fixes of section 6 and was built on tracker-r16's views.
Its first repair after detailed routing took the routing from none to 22
to 25 violations over 20 iterations, and its second round began at 46, so
it was stopped and the top routes without it: detailed routing then ended
with no violation. The routed top was read back onto tracker-r19b's
abstract (6,132 grid vias kept, none taken out). Sign-off ran every check
but DRC, coverage and mutants (coverage and mutants ran in CI on the same
RTL); a first run started before the partition's own run had ended, so its
power, IR drop, LVS and levels checks lacked the partition and it was run
again.

===========================  ===================  ===================
Figure                       top-r7               top-r11
===========================  ===================  ===================
setup, slow                  -3.93 ns, 174 ends   -1.270 ns, 9 ends
setup TNS                    -175.8 ns            -2.98 ns
hold, worst corner           -0.037 ns (fast)     -0.037 ns (fast)
slew over limit              407 pins             2 pins
capacitance over             325 pins             1 pin
clock buffers over fanout 8  6                    0
clock-pin slew, typical      passes               237.1 ps, 1 pin
antenna nets                 211                  46
global-route overflow        28 gcells            0
IR drop VDD / VSS            1.12% / 1.38%        1.20% / 1.11%
power, virus                 352.7 mW             335.0 mW
LVS, routing                 pass                 pass
===========================  ===================  ===================

The IR drop meets the 1.35% share with the eight-cut stacks, VDD by 0.15
points; the run counts ``ir`` as failed only because its pending row,
written before the run, no longer had a miss under it. The setup misses
run from the input distribution's beat count into ``core_idle``; the hold
misses from a partition's BIST fail flag into the CDC snapshot.

The DRC of top-r9 (the same top flow on tracker-r12's layout, with a copy
of the sign-off configuration that names top-r9's files) ran for 8,812 s:
the kit's deck and one more group passed, and one group's KLayout process
was killed by the out-of-memory killer while the partition's sign-off and
two flows shared the machine, so the run ended in ERROR. The final top's
DRC is not run.

8. top-r12: repair on the routed top
====================================

top-r11's routed database (``5_3_fillcell.odb``) went through the routed
repair stage (``flow/mset_top/eco.tcl``, with tracker-r19b's views;
``runs/routed-repair.rst``). The stage extracted the top as sign-off does
and read it as sign-off had: -1.270 ns, TNS -2.98 ns, hold -0.040 ns, 2
slew and 1 capacitance pins, 46 antenna nets on the loaded routes. It then

- put 79 diodes on those 46 nets from the loaded routes' own check;
- moved ``u_through_bus/thru_out_valid``'s register (254 ps at typical) to
  a ``buf_16`` of its own; the partitions' clock pins (up to 409 ps at
  typical on ``u_tracker2/clk``, which sign-off does not count among clock
  pins) were left to the tree;
- buffered the three nets over a limit in the extraction, among them
  ``_409_`` (a ``nor3_1`` driving 145 fF of spine wire, 2.80 ns slew,
  which made the input distribution's beat count into ``core_idle`` the
  worst path), and the stock repair put 25 buffers in 50 nets;
- sized 6 cells for setup and put 27 hold buffers in at a 0.05 ns margin
  (at 0.1 ns, 131, many of them in the row under the strain SRAM's pins,
  where the router then left 5 violations on one SRAM input);
- routed every net again from its guide: 0 violations after 8 iterations,
  26 antenna nets.

An antenna round after that routing put 37 diodes in and the router
stalled at 18 violations; it was stopped, and the routed database saved
before it was taken (``ECO_ANTENNA_ROUNDS = 0`` now). The first sign-off of
top-r12 found 9,920 minimum-area markers on Metal2 to Metal4: the database
had been written after an extraction, which drops the router's patches.
The stage now writes it first; that run was stopped, and the database
written again before the run below.

===========================  ===================  ===================
Figure                       top-r11              top-r12
===========================  ===================  ===================
setup, slow                  -1.270 ns, 9 ends    +0.009 ns
hold, fast                   -0.037 ns, 3 ends    +0.0085 ns
slew over limit              2 pins               0
capacitance over             1 pin (302.9 fF)     1 pin (65.8 of 64 fF)
clock-pin slew, typical      237.1 ps, 1 pin      met
antenna nets                 46                   26
routing                      pass                 pass
IR drop VDD                  1.20%                1.20% (14.4 mV)
power, virus                 335.0 mW             335.0 mW
DRC                          not run (top-r9)     pass, 3 of 3, 9,525 s
===========================  ===================  ===================

The full sign-off of top-r12 (``--record``) is OPEN: 27 checks pass, DRC
and LVS among them; antenna (26 nets), electrical (the one SRAM output)
and ``levels`` (the partition's run is OPEN) stay open. top-r11's DRC, run
alone on a copy of the configuration that names top-r11's files, had also
passed (3 of 3, 9,743 s), which confirms the TopMetal2 split straps against
Slt.c.TM2.

9. top-r13: repair in the router's session
==========================================

The antenna round after detailed routing that stalled top-r12's router at
18 Metal2 shorts was read on a copy of top-r12's first clean routing
(``5_4_eco_routed.odb``): ``repair_antennas`` put 37 diodes in, and 10 of
them stood on sites whose layers are blocked (``check_placement``:
DPL-0010). Those diodes' pins cannot be reached, which is what the router
could not clear. ``legal_antenna_round`` (``flow/common/eco_procs.tcl``)
now legalises the new diodes with every other cell held, and routes again
the nets whose pins moved.

The top's routed repair (``flow/mset_top/eco_post.tcl``, the default stage
now, ``TOP_ECO = post``) follows the partition's: the loaded routing
(top-r12's stock routing, ``5_3_fillcell.odb``) is routed again from its
guides in the stage's own session, and each round repairs on an extraction
of a copy, routes the changed nets in that session, and runs up to three
legalised antenna rounds before it is extracted again. top-r13 is that
stage on top-r12's routing with tracker-r37's timing views, six threads:

- routed again from the guides: 0 violations; setup -1.270 ns (TNS
  -2.58 ns), hold -0.089 ns with the scan controls free, 2 slew and
  1 capacitance pin over, on the stage's extraction;
- round 1: 1 clock leaf split, 3 nets buffered for slew and capacitance,
  5 cells sized for setup, 30 hold buffers at the 0.05 ns margin; 83 nets
  routed again (0 violations); antenna rounds: 46 nets (79 diodes, 11 of
  them moved in legalisation), then 4 (6 diodes), then none; the router
  ended each at 0 violations;
- after round 1: setup +0.026 ns, hold +0.048 ns, no slew, capacitance or
  antenna net over; the loop stopped there.

A first attempt also ran the stock electrical repair (``repair_design``)
in each round. With no parasitics of its own for the changed nets it fell
back on wire-load models (EST-0027), found 25 capacitance and 4 fanout
violations where the extraction found one, and put 6 buffers in; the round
after it read -1.126 ns of setup (TNS -40.2 ns), and the third round's
repair stopped on a net whose global route reached 1 of its 6 pins
(RSZ-0074). The stage now takes electrical repair from the extraction
alone (``strengthen_drivers``).

top-r13 was then read back onto tracker-r37's abstract, finished and
merged, and looked at with ``signoff run --only`` (no full run):

- read back onto tracker-r37's abstract as first written: routing FAIL,
  356 shorts and spacing violations between top nets and the partitions'
  obstructions on Metal2 to TopMetal1, and 4 supply shorts on TopMetal1,
  all within 10 um of a partition's west, east or north side. The
  partition's routing obstructions in its die margins had been counted as
  shapes by the abstract writer, which grew the abstract to the whole die
  (x 0 to 1,868.16 um, against 9.455 to 1,858.08 um for tracker-r19b's).
  ``flow/common/views.tcl`` now leaves those obstructions out of the
  abstract (12 of them); tracker-r37's abstract then reads x 10.08 to
  1,858.08 um, y 0 to 1,240.47 um;
- read back onto that abstract: routing PASS (6 of 6), macros PASS; on the
  first read-back, slack PASS (60 of 60: setup +0.061 ns slow, hold
  +0.041 ns fast, func and mbist; shift +0.613 ns and +0.041 ns), clocks
  (clock-pin slew 84.9 ps at typical), grid, placement, parasitics,
  corners, sdc, constrained and exceptions PASS; electrical PASS (no slew,
  capacitance or fanout pin over); power and IR drop passed too, but
  without the partitions' own power (36.4 mW and 0.29%): sign-off counts
  each partition with the power of its own run (top-r12: 74.66 mW each),
  and tracker-r37 had no full run; antenna: no net over the ratio (the check failed only on the
  pending rows that named the 26 nets and the SRAM output, since taken
  out); LVS: 11 of 12 items, with an error on the partition, which sign-off
  takes as clean only once the partition's own run with that GDS has
  passed.

top-r13 read back onto tracker-r39's abstract and timing views (the final
partition), with ``signoff run --only`` in two runs after tracker-r39's
full run:

================================  ======================================
Figure                            top-r13 with tracker-r39
================================  ======================================
setup, slow, func and mbist       +0.061 ns (shift +0.613 ns)
hold, fast, every mode            +0.041 ns (slow +0.197 ns)
slew, capacitance, fanout         none over (28 of 28)
antenna nets                      0 (top-r12: 26)
clock-pin slew                    pass (24 of 24)
routing                           pass (6 of 6)
LVS                               pass (11 of 11), the partition taken
                                  as clean from its own run
IR drop at the virus power        VDD 1.259% (15.1 mV), VSS 1.168%
                                  (14.0 mV), share 1.35%
power, virus                      353.8 mW (79.35 mW each partition)
levels                            open: the partition's run is OPEN
DRC, bench, coverage, mutants     not run
================================  ======================================

The VDD drop stands under its share but short of the 10% margin that the
closure aims for (1.215%); the worst point is the through bus's
second-stage clock buffer, as on top-r12 (1.20%). The project's own checks
on top-r13 with tracker-r39: scan flush of 20 chains, pass; outline check
10 of 10, pass; TopMetal2 spacing (TM2.bR), 102 wide shapes, pass; flat
timing across both levels (``flow/check/flat_timing.sh`` on sign-off's
netlists and parasitics): setup +0.061 ns slow in func and mbist, +0.613 ns
in shift, hold +0.108 ns slow, and -0.021 ns fast in every mode on one
endpoint, ``u_tracker1``'s ``seed_window[2]`` into the seed buffer's
``read_window_q[8]`` (on the partition's views sign-off reads that hold at
+0.041 ns).

The drop of each partition instance in its placement
(``flow/check/ir_instances.sh`` on top-r13 and tracker-r39) was started
with a 40-minute time-out and stopped by it during the partitions'
analyses, after the bench's activity run (virus window 26,882 to
293,439 ns; 47.0 to 48.1 mW a partition instance, 20.15 mW for the top's
own cells, before the 1.25 scale): not measured on
top-r13.

10. Flat and view-based hold: the partition's output pins
=========================================================

Flat timing and sign-off on the partition's views differed by 74 ps on
the same hold path of top-r13 (fast corner, func): ``u_tracker1``'s
``seed_window[2]`` into the seed buffer's ``read_window_q[8]``. Sign-off's
netlist, parasitics and constraints of top-r13 were read once more in
OpenSTA with the partition's fast view, and the path reported with its
loads (``report_checks -path_delay min -fields {cap slew}``):

=============================  ============  ============  ===========
Quantity                       view as made  flat          view, fixed
=============================  ============  ============  ===========
load on the output (pF)        0.0936        0.081 (buf)   0.0336
clock pin to output (ns)       1.346         1.259         1.260
slack (ns)                     +0.053        -0.021        -0.060
=============================  ============  ============  ===========

``write_timing_model`` tables an output's arcs against the load outside
the partition, with the partition's own wire on that net already in the
delay (its table at the outside load alone, 0.0336 pF, gives
1.328 ns x 0.95 early derate = 1.262 ns, 3 ps from the flat figure), and
it also gives the output pin that wire's capacitance (0.060 pF here),
which the timer at the top adds to the load again. The view counted the
wire twice and made every partition output late: optimistic for hold,
pessimistic for setup. ``flow/common/views.tcl`` now sets every output
pin's capacitance to 0 (116 pins; the stage fails if it cannot set them
all), and the input pins keep theirs. With the fixed view the path reads
-0.060 ns, 39 ps under the flat figure: the model's output slew at the
outside load (0.073 ns) is sharper than the buffer's flat slew
(0.175 ns), which shortens the seed buffer's multiplexer in the view
(pessimistic for hold).

top-r14 is the top's routed repair (``flow/mset_top/eco_post.tcl``, whose
rounds now also wait for hold of 0.02 ns) on top-r12's routing with
tracker-r39's views rewritten by the fixed stage, six threads:

- routed again from the guides: setup -1.269 ns, hold -0.148 ns with the
  scan controls free (top-r13: -0.089 ns), 2 slew and 1 capacitance pin
  over, on the stage's extraction;
- round 1: 1 clock leaf split, 3 nets buffered, 52 hold buffers
  (top-r13: 30), 127 nets routed again, antenna rounds as on top-r13;
- after round 1: setup +0.029 ns, hold +0.045 ns, no slew, capacitance
  or antenna net over; the loop stopped there.

Read back onto tracker-r39's rewritten views and finished, sign-off with
``--only`` (placement, antenna, grid, macros, routing, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions): 13
of 13 pass, setup +0.036 ns slow (func, mbist), hold +0.044 ns. Flat
timing (``flow/check/flat_timing.sh`` on those netlists and parasitics,
tracker-r39's from its full run): PASS in every mode and corner:

=======  =======  ===========  ==========
Mode     Corner   Setup (ns)   Hold (ns)
=======  =======  ===========  ==========
func     slow     +0.036       +0.106
mbist    slow     +0.036       +0.106
shift    slow     +0.612       +0.106
func     fast     +2.474       +0.037
mbist    fast     +2.474       +0.037
shift    fast     +2.684       +0.037
=======  =======  ===========  ==========

Setup fell from +0.061 ns (top-r13) to +0.036 ns in both analyses. The
hold repair's log names, among the endpoints it passed through, the seed
buffer's ``read_window_q`` and ``read_bank_q`` registers, which partition
outputs feed; where the other hold buffers went was not read.

11. top-r14 on tracker-r41: the final databases
===============================================

top-r14 (section 10) was read back onto tracker-r41's abstract and timing
views (written with the fixed ``views.tcl``), finished and merged
(``partition_abstract.tcl``, ``partition_vias.tcl``, ``do-finish``,
``do-gds``; about two minutes at four threads). These are the final
databases of both levels: ``build/mset_tracker`` is tracker-r41 and
``build/mset_top`` that read-back.

The project's own checks on them:

=================================  ===========================================
Check                              Result
=================================  ===========================================
flat timing, both levels           PASS in every mode and corner: setup
(``flow/check/flat_timing.sh``,    +0.036 ns slow func and mbist, +0.612 ns
sign-off's netlists and            shift, +2.474 ns fast (shift +2.684 ns);
parasitics)                        hold +0.106 ns slow, +0.037 ns fast, TNS 0
IR drop of each instance in its    PASS: worst u_tracker1 VSS 23.03 mV
placement, top's drop at its       (1.919%: 17.21 mV top at its vias +
pins added, 1.25 x virus           5.82 mV own), VDD 21.86 mV (1.822%);
(``flow/check/ir_instances.sh``)   top's own worst VDD 18.65 mV, VSS
                                   17.56 mV; 42 minutes
scan flush (``tb/scan/flush.sh``)  partition 4 chains of 1,172 flops, top 20
                                   chains, 3,580 shift cycles each: PASS
four-state after reset             10,400 values known over 200 cycles after
(``tb/xcheck/run.sh``)             reset, RTL and final netlists: PASS
outline check                      top 10 of 10, partition 3 of 3 (67.4%
                                   without fillers): PASS
TopMetal2 spacing (TM2.bR)         102 wide shapes, 0 violations: PASS
hand-off read-back                 21 of 21 (``make handoff``; manifest in
                                   ``doc/handoff/``)
=================================  ===========================================

The activity for the IR check came from the bench's virus run on both
final netlists (window 26,882 to 293,439 ns): 47.1 to 48.1 mW a partition
instance before the 1.25 scale, 35.76 mW of SRAM adders each, 20.15 mW for
the top's own cells.

The top's full sign-off run on these databases (``-j 6``, ``--record``,
started after the partition's run had passed, DRC 10,799 s of it) reads
**SIGNOFF PASS**: 30 checks pass; frozen, rebuilt, faults and record do not
apply (console output in ``runs/logs/top-r14-signoff.txt``).

=========================  ==============  ==============  ==============
Mode                       Corner          Setup (ns)      Hold (ns)
=========================  ==============  ==============  ==============
func, mbist                slow            +0.036          +0.179
func, mbist                typical         +1.602          +0.100
func, mbist                fast            +2.477          +0.044
shift                      slow            +0.612          +0.179
shift                      typical         +1.931          +0.100
shift                      fast            +2.684          +0.044
=========================  ==============  ==============  ==============

No endpoint fails, so TNS is 0 in every mode and corner.

================================  ======================================
Figure                            top-r14 with tracker-r41
================================  ======================================
slew, capacitance, fanout         none over (worst: the strain SRAM's
                                  A_DOUT[9] 63.62 fF against 64 fF)
clock-pin slew, typical           86.2 ps (150 ps); port skew 0.223 ns
                                  (clk), 0.062 ns (hclk), slow
antenna                           0 nets
DRC, routing                      3 of 3, 862 rules, 0; 0 router
                                  violations
LVS                               11 of 11, 534,340 instances, 11,832
                                  nets, 497 ports; the partition from its
                                  own passing run
IR drop at the virus power        VDD 1.259% (15.1 mV), VSS 1.169%
                                  (14.0 mV), share 1.35%
power, virus                      353.8 mW (79.35 mW each partition)
levels                            pass (the partition's run passes)
cells                             5,648 logic cells at the top, 12,419
                                  placed; 217,600 over all levels
bench, gatesim                    16 of 16; 24 of 24
mutants, coverage                 90% and 80% (control); lines 99.8%,
                                  branches 99.3%
================================  ======================================
