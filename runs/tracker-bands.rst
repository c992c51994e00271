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

Run tracker-r11, routed and signed off
======================================

``make gds-tracker views-tracker`` at commit ``b79bd89``, on the RTL of the
freeze, built r10g's settings from synthesis (48,574 logic cells). Global
routing had no overflow (4.14 m of guides), and detailed routing reached no
violations, with 12 antenna diodes put in after it and routed clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 3139053 um.
   Total number of vias = 400904.

Sign-off of the routed partition (``runs/signoff.csv``) passed DRC (862
rules, 0 violations), LVS, antennas, routing, IR drop (0.061%), power
(79.5 mW with the SRAMs at full duty), size (48,574 logic cells), rtl,
gate-level simulation and mutants, and read:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -2.2288 ns (at least 0),
        u_bist_collar.capture_select$_DFF_PN0_/Q to u_bist_collar.bist_fail[1]$_DFF_PN0_/D;
        137 of 9081 endpoints miss, by 70.6 ns in all
   fail hold/func/fast_1p32V_m40C: -0.040125 ns (at least 0),
        seed_rsp to u_seed_select.rsp_pin$_DFF_PN0_/D; 35 of 9081 endpoints miss
   fail slew/func/typ_1p20V_25C: 216.63 ps (at most 150),
        u_window_ctrl.g_capture[1].captured[6]$_DFF_P_/CLK; 4 of 4236 pins over

The worst path now runs between the bands: the collar's capture select, in
the loop band, drives the read-data multiplexers of all four macros, and the
far row's compare stands in the middle band. Its buffers drive 328 fF and
288 fF and a multiplexer bit drives 242 fF (3.4 ns), the nets that repair
before routing estimated straight across the near row. The slew and
capacitance misses are on the same nets between the bands. The correlators
have their own paths within the loop band, such as -1.44 ns from
``w_op_post[2]`` into the first correlator's products behind a chain of
``rebuffer`` cells that repair after the tree strung on the operand net.

================================== ================== ==================
Figure                             tracker-r8-copies  tracker-r11
================================== ================== ==================
Setup WNS, func, slow              -5.40 ns           -2.23 ns
Setup TNS, func, slow              -293.2 ns          -70.6 ns
Endpoints missing setup            223 of 9,219       137 of 9,081
Hold WNS, slow / fast              -0.82 / -0.68 ns   met / -0.040 ns
Pins over the slew limit, slow     604                266
Pins over the capacitance limit    180                44
Clock pins over 150 ps, typical    117                4
Logic cells at synthesis           51,068             48,574
Wire after detailed routing        3.02 m             3.14 m
================================== ================== ==================

The routed repair stage (``flow/mset_tracker/eco.tcl``) was run on r11's
database as run tracker-r11-eco and stopped as on r8:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(807.6, 1019.89)
                    end=(807.84, 1019.34), layer Metal2 on net net2597

Such wires stand at the far row's pin edge (y 1019.34 to 1019.89 um) and at
the port edge, on nets that the stage had not marked.

Not checked
===========

r10a to r10g were not routed in detail or signed off. r10e to r10g use the
squarer RTL, the others the RTL before it. The placement figure of r11
(-0.63 ns functional after repair at placement, TNS -11.9 ns) comes from a
rebuild of its placement at the same commit, since the first one was
overwritten.
