==============================================================================
Partition closure runs: near-row gap, correlators and the SRAM clock
==============================================================================

.. sectnum::

tracker-r12 signed off at -1.32 ns of setup with slew to 4.01 ns and
capacitance to 601 fF on the nets between the bands. Runs tracker-r13 to
tracker-r16 use the flow of the record "Repair modes, rebuffer runs and scan
order" with the fitted wire RC, and change one thing each. Timing is the
flow's own report in functional mode at the slow corner (``FLW-0675`` from tracker-r17 on, ``FLW-0670`` before),
behind the tree on placement parasitics unless stated.

1. The near row's gap
=====================

The middle band (the far row's read capture, the writer and the BIST
collar) and the loop band meet only through the gap between the near row's
macros and round the row's ends, since the macros block Metal1 to Metal4
and Metal5 runs east and west. 228 nets of at most 32 pins cross between
the bands (``FLW-0534``). A 40 um gap holds 83 Metal2 and 83 Metal4 tracks,
of which the global-route reserve (0.65 on Metal2, 0.15 on Metal4) leaves
about 100. The gap could not carry them, and the rest went round the row's
ends. On tracker-r12's routing the 262 nets with pins above and below the
near row ran 222.9 mm against 158.4 mm of half perimeter (ratio 1.41,
``flow/check/band_detour.tcl``), the longest ``cap_data[37]`` with 2,747 um
for 1,173 um.

At 120 um the gap holds about 300 usable tracks. The side strips shrink
from 218.5 to 178.5 um. On tracker-r16's routing the 275 crossing nets run
188.9 mm against 159.6 mm of half perimeter (ratio 1.18), the longest
``u_bist_collar.capture_expect[16]`` with 1,972 um for 1,124 um.

=====================  =========  ========  ===========  ==========
Run                    Gap (um)   Overflow  Wirelength   Behind the
                                  (gcells)  (mm, GRT)    tree (ns)
=====================  =========  ========  ===========  ==========
tracker-r13            40         75        4,505        -1.357
tracker-r14            120        0         4,294        -1.121
=====================  =========  ========  ===========  ==========

2. The correlators' fence
=========================

With the gap widened the worst path ran from ``w_op_post[25]`` through the
first correlator's multiplier into ``product_ad_high[21]`` (-1.37 ns), with
1.2 to 1.5 ns of slew on two of its nets. The multiplier's cone spanned 1 mm
of the loop band, between the operand registers and the accumulators. Both
correlators and the operand registers (14,965 cells, 193,410 um2) are now
fenced during global placement in 1,000 x 322 um below the middle of the
near row, whose post-line pins feed them, and released after it.

=====================  ============  ============  ==========
Run                    Before repair After repair  TNS (ns)
=====================  ============  ============  ==========
tracker-r14            -2.927        -1.121        -10.92
tracker-r15 (fence)    -1.243        -0.685        -1.33
=====================  ============  ============  ==========

3. The SRAM clock's ideal latency after the tree
================================================

The SDC gives the SRAM clock pins an ideal latency of -0.9 ns until the tree
is built. The flow loads the placement's SDC before the tree, and read_sdc
after it adds to the constraints without taking that latency away. A
latency set on a pin replaces the propagated arrival there, so from the tree
to the final database the flow timed every SRAM clock pin at -0.9 ns against
the tree's 1.5 ns or so. The flow's own report on tracker-r15's tree showed
it:

.. code-block:: text

   -0.900    7.433   clock network delay (ideal)
             7.183 ^ u_post_hi.u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
             -0.863   slack (VIOLATED)

Repair therefore saw the SRAM inputs 2.4 ns too late and the read paths
2.4 ns too early, and 4_cts.sdc to 6_final.sdc carried the 16 latencies.
Sign-off reads the constraints afresh and was not affected. clock.tcl at
both levels now removes the latency from the SRAM clock pins before it
reads the SDC again.

=====================  ============  ============  ==========
tracker-r15            Before repair After repair  TNS (ns)
=====================  ============  ============  ==========
ideal SRAM latency     -1.243        -0.685        -1.33
tree's arrival         -1.001        -0.170        -0.28
=====================  ============  ============  ==========

tracker-r16 is the same flow built by make from a clean build folder; it
read the same -1.001 and -0.170 ns behind the tree.

4. Clock tree
=============

tracker-r12's four clock pins at 182.2 ps of slew at typical (limit 150 ps)
stood at the end of one leaf net along the middle band, whose eight capture
flops spread along the band. Leaf clusters are now at most 50 um across
(``CTS_CLUSTER_DIAMETER``).

5. Repair at global route
=========================

tracker-r16 signed off at -3.90 ns, where its tree stage had read -0.17 ns.
The worst paths ran from the BIST collar's ``capture_select`` into
``bist_fail[3]`` through a ``nor4_1`` driving 244 fF (6.2 ns of slew), and
through the second correlator's multiplier into its products (-2.86 ns).
The global-route stage had repaired slew, capacitance, setup and hold on
the global route's parasitics, repaired antennas (190 diodes), found no
routes left afterwards (EST-0005) and routed the design again from
scratch. Runs from the same tree database isolate the repair:

=====================  =====================================  ============  ============
Run                    Global-route stage                     Before (ns)   After (ns)
=====================  =====================================  ============  ============
tracker-r17            slew, cap (800 um), setup, hold 0.1    -0.388        -3.069
tracker-r18            slew, cap (1,650 um), setup, hold 0.1  -0.388        -2.753
tracker-r19            slew, cap (1,650 um), setup            -0.811        -3.527
tracker-r19b           none                                   -0.811        -0.811
=====================  =====================================  ============  ============

tracker-r19 and r19b start from a tree built with hold repaired to 0.1 ns
(-0.532 ns behind the tree, against -0.170 ns at 0.03 ns). On tracker-r18
the setup repair ended at -0.196 ns to its 0.1 ns margin, and the reroute of
the changed nets after it, in the fenced correlators' neighbourhood, left
-2.753 ns. The partition therefore routes the tree's state as it is
(``TRACKER_GRT_REPAIR = 0``), and hold is repaired to 0.1 ns behind the
tree only.

6. tracker-r19b at sign-off
===========================

tracker-r19b was routed from the tree database built with hold repaired to
0.1 ns, without repair at global route: detailed routing ended with no
violation, and the repair after it found no antenna violation. Its full
sign-off run (``--record``) read SIGNOFF OPEN, 26 checks passing, DRC, LVS,
antenna, routing, IR drop (0.069%, 0.83 mV), power (74.7 mW), gate-level
simulation and mutants among them.

=====================  ===================  ===================  ===================
Figure                 tracker-r12          tracker-r16          tracker-r19b
=====================  ===================  ===================  ===================
setup, slow            -1.318 ns, 53 ends   -3.902 ns, 32 ends   -1.116 ns, 12 ends
setup TNS              -20.1 ns             -25.9 ns             -5.41 ns
hold, worst corner     -0.013 ns (fast)     -0.073 ns (fast)     +0.048 ns
slew over limit        79 pins              28 pins (slow)       151 pins (slow)
capacitance over       33 pins              7 pins               5 pins
clock-pin slew, typ.   182.2 ps, 4 pins     240.3 ps, 4 pins     204.8 ps, 8 pins
=====================  ===================  ===================  ===================

The slew misses of tracker-r19b lie on the SRAMs' address and BIST inputs,
whose limits (0.595 ns at the slow corner) the flow's repair met behind the
tree and no repair revisited after routing. The setup misses lie in the
second correlator's products, as on tracker-r16 but 1.7 ns smaller. The
crossing nets' detour (``band_detour.tcl``) rose to a ratio of 1.55 (302
nets, 311.0 mm for 200.0 mm); the fence moved the correlators' operand
registers, and the crossing set changed with them.

7. Clock offsets at the correlators' gates
==========================================

On tracker-r19b's routing and its slow-corner view extraction
(``mset_tracker_slow.spef``, OpenSTA, functional mode), the stages around
the multipliers read:

=====================================  ===========  ===========  ===========
Stage (worst path)                     Setup, slow  Hold, slow   Hold, fast
=====================================  ===========  ===========  ===========
capture flops to operand registers     +2.725 ns    n/a          n/a
operands to products, correlator 0     -0.300 ns    +0.72 ns     +0.25 ns
operands to products, correlator 1     -1.415 ns    +0.44 ns     +0.14 ns
products to pair sums, correlator 1    +0.625 ns    +0.50 ns     +0.15 ns
pair sums to accumulators, corr. 1     +0.976 ns    +0.29 ns     +0.06 ns
=====================================  ===========  ===========  ===========

(hold at the D pins; this extraction reads the worst path 0.3 ns worse
than sign-off's -1.116 ns). tracker-r23 moved the time to the multiplier by
clock offsets (``flow/mset_tracker/skew.tcl``, ``CORRELATOR_SKEW = 1``) on
tracker-r19b's placement: the operand gate fed from the clock port net
(0.716 ns earlier), the product gates 0.311 and 0.316 ns later and the
pair-sum gates 0.113 and 0.117 ns later, each measured at the registers
behind the gate. Behind the tree the estimate read -0.217 ns before repair
(tracker-r22: -1.001 ns), and hold -0.958 ns. Hold repair then put 646
buffers in, among them two ``dlygate4sd3_1`` (1.48 ns) on the output of
an operand register ahead of every product path through it, and setup
read -1.262 ns after repair (``func_timing.sh``: -1.59 ns on
``product_ad_high[22]``). The shortest path from an operand register into a
product register (its lowest bits) bounds the offset: at +0.14 ns of hold
at the fast corner, where an offset is about half its slow-corner size,
some 0.3 ns of offset at the slow corner is all that needs no delay on
paths that the long ones share. The stage stays off
(``CORRELATOR_SKEW = 0``).

8. Products and pair sums in carry-save form
=============================================

The product stage of tracker-r19b held a Booth encoder, its fanout tree
(1.0 ns of ``buf_1`` and ``buf_2`` at the slow corner), the partial-product
rows, their compressors and a 24-bit carry-propagate adder: 24 gates and
8.2 ns on the worst path. The cycle plan gives the multiplier two stages
(*Mayenne-SET tracker partition*, cycle budget), and the pair-sum and
accumulate stages had 0.6 to 1.3 ns to spare. RTL change (``cmac``, reason:
tracker-r19b's sign-off, setup -1.116 ns in the second correlator's
products), in two steps:

* tracker-r24 to r30: each product from four 16 x 4 products (Booth, each
  with its own 21-bit adder) and the pair sums in carry-save form. The
  16 x 4 products still ended in a carry-propagate adder of some 15 gates,
  and their worst path behind the tree read -0.96 ns on the estimate
  (tracker-r29). Dropped.
* From tracker-r31: the products in carry-save form as well. Each 16 x 8
  half takes its operands in offset binary, so that every partial-product
  row is non-negative; five levels of 3:2 compressors give a sum word and a
  carry word of 25 bits, whose total is the product plus a constant. The
  pair sums reduce eight such words and one constant in four levels of
  compressors to two 38-bit words, and the accumulator adds both through
  one more compressor and its carry-propagate adder (*Mayenne-SET tracker
  partition*, correlator datapath).

The latency and every result are unchanged: a random comparison of each
new ``cmac`` against the one of the RTL freeze (200,000 cycles of full-scale
and extreme operands, first terms at random, Verilator) found no difference,
and the same comparison with the quadrature constant changed from 4 to 3
differed in every cycle. The 12 bench runs pass on the new RTL, with
line_cycles 8,737 and window_cycles 138 as before. At synthesis the
partition has 53,294 logic cells and 4,688 flops (tracker-r19b: 48,598 and
4,236), and 1,380,301 um2 of design area at the floorplan, 61% of the core
(58% before).

Placement runs on the new RTL, all from the same floorplan; the estimate
behind the tree is the flow's own (FLW-0675), in functional mode at the
slow corner:

=========== ================================================ ============ ============
Run         Change                                           Before       After
                                                             repair (ns)  repair (ns)
=========== ================================================ ============ ============
tracker-r24 16 x 4 products, the flow of tracker-r19b         -14.156      -8.808
tracker-r25 as r24, timing-driven placement's repair virtual   -6.210       -3.484
tracker-r29 as r24, its buffers pulled into the fence          -2.394       -0.664
tracker-r31 carry-save products, buffers pulled, fence         -2.386       -1.332
            1,000 x 405 um
tracker-r32 as r31, fence 1,257 x 322 um                       -1.183       +0.221
tracker-r33 as r31, no correlators' fence                      -3.856       not run
=========== ================================================ ============ ============

* tracker-r24: timing-driven global placement keeps its repair's buffers,
  which join no group: those on nets inside the correlators' fence were
  placed outside it, and the product registers, which ``place_at_drivers``
  takes to the driver of their D input, followed the ``buf_8`` on that net
  (tracker-r24's first correlator's registers stood as far west as
  x = 371 um, against 434 um at the fence's edge). ``correlator_pull_buffers``
  (``bands.tcl``) now moves each buffer or inverter outside the fence that
  mostly joins fenced cells to their centre before the fence is released
  (3,037 on tracker-r29, 1,001 on tracker-r31).
* tracker-r25 kept that repair virtual (``GPL_KEEP_OVERFLOW = 0``): no
  buffer went outside, but placement repair then buffered every net after
  the fences were released, and the whole partition read worse. Not kept.
* Timing-driven global placement's repair stopped on RSZ-2008 on
  ``operand_pre_high``'s output on tracker-r24 (as on tracker-r21), one of
  the three select lines that drive a mux input of every operand bit (64 to
  96 loads over the fence, 2.7 ns to spare). ``global_place_pre.tcl``
  keeps the three out of that repair, and ``global_place_post.tcl`` frees
  them for placement repair.
* tracker-r31 to r32: with the carry-save products the correlators met
  their paths, and the worst paths moved to the units around the fence
  (quality's divider -1.59 ns, the lag step's CORDIC -1.22 ns, energies
  -0.41 ns on tracker-r31, ``func_timing.sh``). The fence at 1,000 um wide
  stood 405 um tall and pushed them against the core's edges (the quality
  divider's registers at a median x of 134 um, against 323 um on
  tracker-r19b); at most 322 um tall (``CORRELATOR_HEIGHT``) it widens
  to 1,257 um instead, and the tree stage read +0.221 ns after repair.
  Without the fence the correlators spread, and the stage read -3.856 ns
  before repair.

Behind the tree, tracker-r32 also put a buffer beside each SRAM input whose
driver stood over 100 um away (``sram_inputs.tcl``: 329 nets on tracker-r31,
the farthest driver 1,163 um away): the far row's write-port and BIST
inputs, whose drivers stand below the near row, read up to 1.271 ns of slew
on tracker-r19b against the macros' 0.595 ns, the routed wire running round
the row. tracker-r34 (tracker-r32's placement) adds ``clock_leaves.tcl``:
tracker-r19b's clock-pin slew misses sat on
``clknet_3_2_0_u_bist_collar.macro_clk``, whose buffer stood at
(1245.6, 680.4) um in the loop band while its four registers stood in the
middle band, across the near row (250 ps at the slow corner routed, 28 ps on
the estimate behind the tree). A register leaf whose driver stands over
200 um from its registers' centre now gets a buffer of the tree's cell at
that centre.

9. Repair on the routed partition, in the router's own session
==============================================================

tracker-r32 was routed without violations (global route: no overflow,
setup -0.025 ns on its parasitics). A sign-off run of its routed database
(``--only slack,electrical,clocks``) read setup -0.488 ns at the slow corner
in func and mbist (9 of 9,959 endpoints, 1.917 ns in all), hold +0.021 ns,
slew over the limits on 54 pins at the slow corner (3.06 ns on the BIST
capture gate's enable against 2.507 ns) and 13 at typical (u_post_lo's
A_ADDR[3], 0.625 ns against 0.476 ns), capacitance over 300 fF on 5 pins,
and clock-pin slew to 230.0 ps at typical on 11 pins. The worst path ran
from ``w_op_pre[39]`` through 10 cells into ``product_ac_high[36]``: the
placement estimate on the same database read 1.10 ns to spare on it, and
the extraction -0.64 ns; its nets carried 1.2 to 2.2 times the estimate's
wire capacitance (the operand register 69 -> 111 fF, an ``xnor2_1``
58 -> 127 fF on a 2-pin net of 261 um), on cells of drive 1. tracker-r35
(setup margin 0.8 ns and slew margin 30% behind the tree, every shared SRAM
input net buffered at each macro, electrical repair behind the tree, from
global placement) read +0.224 ns behind the tree but -0.233 ns at global
route and about 0.3 ns worse than tracker-r32 after routing; those settings
were not kept.

``eco_post.tcl`` (``TRACKER_ECO = post``, now the default) takes the routed
database (``ECO_POST_INPUT = 5_3_fillcell``), routes it again from its
guides in its own session, then repairs on its extraction and routes only
the changed nets in that session, where the router keeps the other wires.
Two changes made it usable:

* Each extraction runs in a process of its own on a copy of the database
  (``extract_corners_apart``, ``flow/common/extract_copy.tcl``):
  ``extract_parasitics`` drops the router's patches from the database that
  it runs in, and the stage routes again after reading it.
* Up to ``ECO_ROUNDS`` rounds (2 in the flow), each on the extraction of
  the routing as it stands, since a net routed again can take another path.

tracker-r32e is tracker-r32's routed database through that stage (seven
threads, as tracker-r32 was routed); figures are the stage's own
extraction (the kit's rules, capacitance x1.12 at the slow corner):

=======================  ==========  ========  ==========  ===========  =================
State                    Setup (ns)  Hold (ns) Slew pins   Cap pins     Changed nets
=======================  ==========  ========  ==========  ===========  =================
routed again             -0.365      +0.020    52          9            n/a
after round 1            +0.096      +0.042    4           2            107
after round 2            +0.105      +0.057    0           1            17
after antenna repair     +0.122      +0.057    4           2            30 diodes
=======================  ==========  ========  ==========  ===========  =================

Round 1 split 4 clock leaves (13 clock pins over 135 ps at typical),
sized 23 drivers up and buffered 9 nets for slew and capacitance (among
them the line writer's write-address registers and the BIST capture
gate's enable driver), sized 7 cells for setup and put 9 hold buffers in;
28 cells moved in legalisation, the farthest 85 um. Round 2 split 1 leaf,
sized 2 drivers, buffered 2 nets, sized 1 cell and put 2 hold buffers in.
The antenna check then found 25 nets; 30 diodes and the router's passes
cleared them. No clock pin was left over 135 ps at typical.

tracker-r32e's full sign-off run (``--record``) read SIGNOFF FAIL: 27
checks passed, DRC (3 of 3), LVS, antenna, routing, slack (setup +0.122 ns,
hold +0.061 ns), clocks (114.6 ps of clock-pin slew at typical), IR drop
(0.085% VDD, 0.089% VSS), power (79.85 mW), gate-level simulation, mutants
(90% and 100%) and coverage among them. Open: electrical, the 4 slew and
2 capacitance pins above, which the antenna diodes after the last round had
loaded. Failed: ``rtl``: the next states of ``acc_i`` and ``acc_q`` bits 35
to 37 of both correlators differed from the RTL. Bits 35 to 37 of each pair
sum's sum word are 1 for any terms, synthesis had taken those registers out
(the netlist kept bits 0 to 34 of each sum word and bits 3 to 35 of each
carry word), and the RTL's registers, with no counterpart, started from 0
in the comparison; the carry words' constant-0 bits matched that start. The
RTL now registers bits 0 to 34 of the sum words only and joins the three
ones in the accumulator stage (random comparison against the RTL of the
freeze as above: no difference; 12 bench runs pass). A ``[[retimed]]``
entry for the pair-sum registers, tried first, left the same 12 registers
differing and was taken out again.

tracker-r32f repeated tracker-r32e's repair with the antenna repair inside
each round (``eco_post.tcl`` as it stands, three rounds): after the third
round its extraction read setup +0.111 ns, hold +0.057 ns, no slew or
capacitance pin over; antennas clear.

A look at the top (top-r12's routed database read back onto tracker-r32e's
abstract; ``--only`` slack, electrical, clocks, LVS, IR, power, antenna,
routing, levels) read setup +0.009 ns and hold +0.0085 ns as before, but 84
shorts and spacing violations between top nets and the partitions'
obstructions, and an LVS fault at a partition's edge: tracker-r32e had routed
12 nets down its west and east die margins (x = 3.3 to 7.2 um and
1,858.6 um), and its abstract, which blocks the bounding box of all its
shapes, grew 6.2 um to the west and 0.6 um to the east over tracker-r19b's.
``route.tcl`` now blocks Metal2 to Metal5 in the west, east and north die
margins up to the core's edges; the south margin holds the pins.

tracker-r36 is the flow of record on the final RTL (from the floorplan, seven
threads); tracker-r37 is tracker-r36 from its tree database with the die
margins blocked. Both go through the routed repair (three rounds).

tracker-r36 was stopped after detailed routing (0 violations; global route
-0.270 ns), since its routing did not have the die margins blocked.
tracker-r37's detailed routing ended with 0 violations after three antenna
rounds of the stock stage (210, then 4 antenna nets). The routed repair,
routing it again in its own session, read setup -1.110 ns (TNS -4.20 ns),
hold +0.051 ns, 68 slew and 12 capacitance pins on its extraction. Round 1
changed 135 nets; after it and its antenna rounds the extraction read setup
+0.232 ns, hold -0.017 ns with the scan controls free, no slew or
capacitance pin over, and one clock pin over the stage's 135 ps target at
typical. The loop then stopped, since it looked at setup, slew and
capacitance only (now hold too), and one antenna net was left after three
antenna rounds. (The stage then stopped with a Tcl error after writing its
database, since its script had been edited while it ran; the database and
its extraction were complete.)

tracker-r37 was finished from that database (``do-finish``, GDS, the three
timing views one corner a session), and sign-off was run on it with
``--only slack,electrical,clocks`` and ``--only rtl,equiv,gatesim``, not
in full:

- slack FAIL: setup +0.232 ns; hold -0.032 ns at the fast corner in func,
  mbist and shift, one endpoint, ``g_cmac[1].u_cmac.product_bd_high[12]``
  to the BIST capture register ``capture_a_data[3][2]`` (its scan input);
- electrical OPEN: fanout 16 on two branch buffers of the first
  correlator's gated sum clock, ``clkbuf_1_0_0`` and ``clkbuf_1_1_0``
  (limit 8): the tree builder hung 16 leaf buffers on each; no slew or
  capacitance pin over;
- clocks, rtl (the constant-one bits left out of the RTL), equiv and
  gatesim (24 of 24) PASS.

The routed repair now clones a clock buffer over a fanout of 8
(``split_clock_fanout`` in ``flow/common/eco_procs.tcl``): a clone of the
same cell on the same input net takes a share of the sinks, split along
their wider spread and placed at that share's centre, so that each sink
keeps its number of tree levels. Tried on tracker-r37's final database:
2 clones, 8 of 16 sinks each, and no clock buffer over the limit after.
tracker-r38 repeats tracker-r37's routed repair from the same routed
database with both changes (hold in the loop's condition, clock fanout
clones in each round).

tracker-r38 started that repair and was stopped after its first round: its
extraction read setup +0.231 ns and hold +0.003 ns (2 clones, 0 slew or
capacitance pin over), and the loop would have stopped there on hold
>= 0, about 15 ps above where sign-off had read tracker-r37's endpoint. The
loop now also wants hold of at least ``ECO_HOLD_STOP`` (0.02 ns).

tracker-r39 is that repair from tracker-r37's routing (``5_3_fillcell``),
seven threads, three rounds:

- routed again from the guides: as tracker-r37 (the same guides,
  placement and thread count);
- round 1: 2 clock buffers cloned (8 of 16 sinks each), 35 drivers sized
  up and 6 nets buffered for slew and capacitance, 140 nets routed again;
  after it, setup +0.231 ns, hold +0.003 ns, no slew or capacitance pin
  over;
- round 2: 1 hold buffer (the worst endpoint was tracker-r37's,
  ``capture_a_data[3][2]``'s scan input, +0.003 to +0.056 ns), 6 nets
  routed again; after it, setup +0.232 ns, hold +0.049 ns;
- round 3 changed nothing: the loop compared the hold in seconds with its
  bound in ns and did not stop after round 2 (fixed since);
- each round's three antenna rounds, and the three after the loop, put one
  diode in and left one net over: ``net18207``, the scan-enable net of
  seven clock gates, where ``repair_antennas`` placed every diode beside
  the net's repeater, 25 um from the clock gate's SCE pin at which sign-off
  reads tracker-r37's Metal3 at a ratio of 273.5 (limit 200).

tracker-r40 tried a stage for such a net on tracker-r39's database (not
kept): routed again from the guides in its own session, a diode beside
every gate of each net that the antenna check still reported, those nets
routed again. Routed from the guides, the database showed 7 antenna nets,
against 1 on the routing that tracker-r39's session left; 21 diodes at their gates left 2 (``net18207`` and
``cap_data[11]``), and the new routing read 4 slew and 1 capacitance pin
over (setup +0.283 ns, hold +0.038 ns on the stage's extraction). The
scan-enable net stayed over with a diode beside each of its eight gates,
so the diode's place is not the cause there; the net's Metal3 run to the
clock gate is to be read next. tracker-r39 stays the partition's database.

tracker-r39 was finished (``do-finish``, GDS, the three timing views one
corner a session, the abstract without the die margins' obstructions) and
signed off in full with ``--record`` at commit ``f6810a4`` (``-j 8``, about
45 minutes, DRC 2,622 s of it): SIGNOFF OPEN, 28 checks pass, open on
``antenna`` (``net18207``, ratio 275.7, listed in ``signoff/pending``).

================================  ======================================
Figure                            tracker-r39
================================  ======================================
setup, slow, func and mbist       +0.231 ns
hold, worst corner, every mode    +0.043 ns
slew, capacitance, fanout         none over
clock-pin slew, typical           98.6 ps
IR drop at the virus power        VDD 0.063%, VSS 0.070% (0.84 mV)
power, virus                      79.35 mW
DRC, LVS, routing                 pass (DRC 3 of 3)
rtl, equiv, gatesim               pass (24 of 24 gate-level runs)
mutants, coverage                 90% and 100%; 100% lines, 99.2% branches
logic cells                       52,988
antenna                           1 net over (ratio 275.7 against 200)
================================  ======================================

The project's own checks on tracker-r39's final database: scan flush of
the 4 chains of 1,172 flops, pass (``tb/scan/flush.sh``); outline check 3
of 3, pass, 67.4% utilization after routing; floorplan check on the shared
placement (tracker-r36/r37's ``3_place.odb``) 10 of 10, pass, 63.5%
utilization against the project's ceiling of 66%.

Sign-off's antenna report on tracker-r39 lists all eight gates of
``net18207``. At the repeater's input (``place18207/A``), where the routed
repair's check found the net over, the diodes raise the allowed Metal3
ratio to 564,312, and that pin passes. At ``u_quality.u_exponent_gate``'s
SCE pin the Metal3 piece joined to the gate reads 274.3 (cumulative 275.7)
against 200 with no diode's allowance: no diode joins that piece below
Metal4, neither the routed repair's (all beside the repeater) nor, on
tracker-r40, the one legalised beside the clock gate and routed to the net
as the router chose. What reaches the cause is a change at that piece
itself: a diode joined to the SCE pin's own Metal1 or Metal2, a repeater
beside the clock gate so that the long Metal3 run ends on a larger gate, or
the run taken up to Metal4 near the pin. None of these has been run.

10. tracker-r41: a repeater at the antenna pin
==============================================

``eco_post.tcl`` now reads ``check_antennas``' report after its antenna
rounds and puts a ``sg13g2_buf_8`` beside each gate pin still over the
ratio (``buffer_antenna_gates``, ``flow/common/eco_procs.tcl``), so that
the long run ends on the repeater's input, whose gate area (0.7254 um2) is
four times the clock gate's SCE pin (0.1807 um2), and the pin's own net is
a few microns long. The changed nets are routed in the stage's session and
the antenna rounds run again. Tried first on tracker-r39's database
without routing: the report gave one pin, and the repeater was legalised
24 um from it.

tracker-r41 is that stage from tracker-r37's routing (``5_3_fillcell``),
seven threads, as tracker-r39 was made:

- routed again from the guides: setup -1.110 ns, hold +0.051 ns, 68 slew
  and 12 capacitance pins, as tracker-r37 and tracker-r39 read (same
  guides, placement and thread count);
- round 1: 9 clock leaf nets split, 2 clock buffers cloned, 35 drivers
  sized and 6 nets buffered, 1 hold buffer, 140 nets routed again; setup
  +0.231 ns, hold +0.003 ns;
- round 2: 1 hold buffer, 6 nets routed again; setup +0.232 ns, hold
  +0.049 ns, no slew or capacitance pin over; the loop stopped there (it
  wants hold of at least 0.02 ns);
- the antenna rounds (three in each round, three after the loop) each put
  one diode in and left ``net18207`` over at the exponent gate's SCE pin,
  as on tracker-r39;
- the repeater: ``eco_antbuf_120026`` beside ``u_quality.u_exponent_gate``
  (29.4 um displacement in legalisation), 2 nets changed and routed again:
  20 violations on the first pass, 0 at the end; ``check_antennas`` then
  found 0 nets and 0 pins over;
- after the stage, on its extraction: setup +0.231 ns, hold +0.049 ns, no
  slew or capacitance pin over, no clock pin over 135 ps at typical.

The stage repeated tracker-r39 exactly up to the repeater: the slow-corner
SPEF files that its extractions wrote after routing from the guides, after
round 1 and after round 2 equal tracker-r39's byte for byte below their
``*DATE`` line (same database and thread count, seven threads; the scripts
differ only in the loop's stop test and the new step).

tracker-r41 was finished (``do-finish``, GDS) and its three timing views
written, one corner a session, by ``views.tcl`` of commit ``615fe04``
(output pins without capacitance; ``runs/top-closure.rst``, section 10).
Its full sign-off run (``-j 8``, ``--record``, about 43 minutes, DRC
2,562 s of it) reads **SIGNOFF PASS**: 29 checks pass; frozen, rebuilt,
levels, faults and record do not apply (the console output is in
``runs/logs/tracker-r41-signoff.txt``).

=========================  ==============  ==============  ==============
Mode                       Corner          Setup (ns)      Hold (ns)
=========================  ==============  ==============  ==============
func, mbist                slow            +0.231          +0.196
func, mbist                typical         +1.858          +0.121
func, mbist                fast            +2.303          +0.043
shift                      slow            +22.19          +0.196
shift                      typical         +22.82          +0.121
shift                      fast            +23.14          +0.043
=========================  ==============  ==============  ==============

No endpoint fails, so TNS is 0 in every mode and corner.

================================  ======================================
Figure                            tracker-r41
================================  ======================================
slew, capacitance, fanout         none over (worst: u_post_lo A_ADDR[8]
                                  0.5925 ns against 0.5952 ns; B_DOUT[16]
                                  63.91 fF against 64 fF, slow)
clock-pin slew, typical           98.6 ps (150 ps)
port skew, slow                   0.346 ns (0.5 ns)
antenna                           0 nets
IR drop at the virus power        VDD 0.063% (0.75 mV), VSS 0.070%
                                  (0.84 mV), share 0.25%
power, virus                      79.35 mW
DRC, LVS, routing                 pass (862 rules; 0 opens, 0 shorts;
                                  0 router violations)
rtl, equiv, gatesim               pass (24 of 24 gate-level runs)
mutants                           90% (27 of 30; survivors 18, 27, 31)
                                  and 100% of the control mutants
coverage                          100% lines, 99.2% branches
logic cells                       52,988 (68,428 placed, 67.35% of the
                                  core)
================================  ======================================
