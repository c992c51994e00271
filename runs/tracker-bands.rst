==============================================================================
Partition bands
==============================================================================

Runs tracker-r10a to tracker-r10g, from the floorplan or the global placement
of the partition, each judged at placement or global route.

Cause
=====

The routed partition of run tracker-r8-copies missed setup by 5.40 ns at
sign-off where the flow had estimated -0.49 ns. Its correlators' and
energies' cells stood on both sides of the near macro row, so their nets
were routed through the 40 um gap or round the row's ends (record
*Partition routing and first sign-off*). Nothing in the flow kept a unit on
one side of a row: the placer sees the rows only as blocked area.

Fix
===

``flow/mset_tracker/bands.tcl`` fences the middle band during global
placement. Registers are assigned to a band by name, every gate takes the
band that most of its neighbours have, and only the middle band's members
may stand in it. After global placement the fence is released, so that the
buffers of repair and of the tree go where their nets are, and the operand
registers of the multipliers move to the centre of their loads.

The runs below settled what the middle band holds and how wide it is.
Timing at placement is ``flow/check/func_timing.sh`` on the detailed
placement (functional mode, scan controls held, ideal clocks). Timing at
global route is the flow's own report (scan controls free, propagated
clocks, global-route parasitics).

=========== ==================================== ============== ===============================
Run         Middle band holds                    At placement   Result
=========== ==================================== ============== ===============================
r10a        capture, writer, collar, strain fit  -23.9 ns       strain fit spread over 1,000 um
r10b        capture, writer, collar (464 nets)   -1.85 ns       1,993 congested gcells at GRT
r10c        far row's capture only (228 nets)    -6.77 ns       cmac 0 split into the side strips
r10d        as r10c, band 100 um                 -2.22 ns       GRT overflow 9, 4.91 m of wire
r10e        as r10d, squarer RTL                 -4.01 ns       placer inflated cells by 80%
r10f        as r10e, congestion mode off         -1.13 ns       operand copies 960 um from cmac 0
r10g        as r10f, operand registers moved     -1.18 ns       GRT -0.89 ns, no overflow
=========== ==================================== ============== ===============================

In r10a the strain fit (about 120,000 um2) filled a 200 um band over
1,000 um of its length and its divider missed by 24 ns. In r10b the writer
and the collar talked to the loop band and the near row over 464 nets,
which global routing could not take round the row (1,993 congestion report
entries after 25 iterations, over the near row). With only the far row's
read capture in the band, 228 nets cross it, but at 200 um the band was
nearly empty and the loop band's cells spilled into the upper side strips.
At 100 um the loop band is 689 um high and holds the rest. The placer's
congestion mode then counted the crossing nets over the near row and
inflated the cells by 51% (r10d) and 80% (r10e):

.. code-block:: text

   [INFO GPL-0041] Total routing overflow: 1501.4963
   [INFO GPL-1014] Final placement area: 1416791.85 (+80.42%)

With that mode off (r10f) the worst paths ran from the post operand
copies, left beside the capture flops, to the first correlator 960 um
away. Moving the 160 operand registers to their loads removed that gap.

Figures before and after
========================

The table compares the previous floorplan, rebuilt from the same RTL as
r10a to r10d, with r10g at the same stages of the flow.

================================ ================== ==================
Figure                           previous floorplan r10g
================================ ================== ==================
Placement WNS, functional        -0.41 ns           -1.18 ns
Placement TNS, functional        -8.4 ns            -43.2 ns
Global route WNS, flow           -2.21 ns           -0.89 ns
Global route TNS, flow           -132.1 ns          -57.5 ns
Global route overflow            0                  0
Global route wire                3.98 m             4.02 m
================================ ================== ==================

The placement estimate reads worse because it does not see the detours
that the previous floorplan's nets took round the near row. Global route
does, and reads r10g 1.3 ns better. The flow of commit ``b79bd89`` builds
r10g's settings from synthesis (run tracker-r11).

Not checked
===========

r10a to r10g were not routed in detail or signed off. r10e to r10g use the
squarer RTL, the others the RTL before it.
