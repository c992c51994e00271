==============================================================================
Top level power grid
==============================================================================

Run top-r5-regrid: the globally routed top of run top-r5 with its grid
replaced by the one of ``flow/mset_top/pdn.tcl`` (the supply special wires
and pins removed and the grid script run again), judged by
``flow/check/ir_instances.sh`` at 1.25 times the virus power with the
activity of run top-r5. Run top-r6 builds the top with this grid.

Cause
=====

Two faults of the grid gave the drops of run top-r5, both read from the
grid itself:

- The first spine row's VDD rail (y 1296.54 um) had via stacks to
  TopMetal1 only at the central channel and in the side margins, so it ran
  1,920 um on each side unfed. The spine's VDD straps begin at 1303.47 um,
  because the partitions' TopMetal1 obstruction reaches 1294.44 um, and a
  strap that starts lower leaves too little enclosure for a via on that
  rail. This gave the 89.1 mV at (1039, 1297) um. It was the only such rail
  of the 2,197.
- Current from the taps climbed narrow TopMetal1 to the first TopMetal2
  straps. The middle tap's 44 mA (at the virus power) went up one 12 um
  channel strap for about 100 um, and each corner tap fed only a 10 um ring
  side and two 12 um margin straps. Over the partitions the only vertical
  path is their own 2.2 um pins every 50 um.

Fix
===

- Metal2 straps of 1 um every 40 um tie the first spine row's VDD rail to
  the VDD rail above it.
- Each side margin holds four 25 um TopMetal1 straps in place of two 12 um
  ones, VDD outermost.
- A 35.5 um VDD TopMetal2 strap runs along the south edge between the VSS
  ring and the first VSS strap, joined to the ring by the TopMetal1 stubs.
- The TopMetal2 straps are 20 um wide with 10 um spacing (18 and 12 before),
  which covers 67.2% of the die, under the layer's 70% density limit, and
  keeps TM2.bR.
- At each spine edge a TopMetal2 strap overlaps both the spine's TopMetal1
  strap ends and the partitions' pins.
- The spine's TopMetal1 straps stand 40 um apart (60 um before), so that no
  point of a spine rail is more than 14 um from a via stack.
- The SRAMs' Metal5 straps stand 40 um apart (20 um before), since global
  routing of top-r5 overflowed on Metal5 over the SRAMs (85 of 97 gcells).

Figures before and after
========================

The table gives the drops at 1.25 times the virus power, both from the
same database, activity and script.

================================== ======================= =======================
Figure                             top-r5                  top-r5-regrid
================================== ======================= =======================
Top at the partitions' pins, VDD   21.02 to 21.81 mV       12.43 to 13.97 mV
Top at the partitions' pins, VSS   15.76 to 16.25 mV       13.67 to 13.95 mV
Top's own worst cell, VDD          89.14 mV (1039, 1297)   15.21 mV (1777, 1432)
Top's own worst cell, VSS          18.50 mV                14.92 mV
Worst instance sum                 25.18 mV (FAIL)         21.35 mV (pass)
================================== ======================= =======================

The share of the top is 16.5 mV at 1.25 times (1.1% at the virus power).

Cost
====

The grid takes 445 TopMetal1 tracks in the spine, where 279 stay free
against about 2.2 mm of TopMetal1 signal wire there, and leaves 3 free
tracks in the central channel. The Metal2 straps take about 3% of the
spine's Metal2 tracks, and the spine has 1.5 times the via stacks of
top-r5, which block Metal2 to Metal5 where they stand.

Not checked
===========

Widening straps beyond these sizes (a 14 um channel pair, 27 um margin
straps) raised the analysed drop by 1.3 to 3.7 mV, which is the analysis
linking nodes on wide straps rather than the metal. Only geometries whose
current maps show every margin and channel strap carrying current were
kept. The drop of top-r6 itself is in its own record.
