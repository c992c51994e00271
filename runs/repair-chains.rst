==============================================================================
Repair chains and repair at global route
==============================================================================

Runs tracker-r12 and top-r7. tracker-r12 starts from the placement of
tracker-r11's rebuild (same commit inputs, stages 1 to 3 unchanged); top-r7
is built from synthesis on tracker-r11's views.

Cause
=====

The worst placed path of the partition after repair (-0.63 ns) ran from
``u_window_ctrl.w_op_post[3]`` into the first correlator's products, and 2.0
of its 8.4 ns sat in 22 single-strength ``rebuffer`` cells in a row, which
setup repair had strung on the net and left there:

.. code-block:: text

   0.186    5.372 ^ _142030_/Y (sg13g2_o21ai_1)
   0.177    5.550 ^ rebuffer20056/X (sg13g2_buf_1)
   0.116    5.665 ^ rebuffer20055/X (sg13g2_buf_1)
   ...
   0.118    7.474 ^ rebuffer20033/X (sg13g2_buf_1)
   0.241    7.715 ^ _142038_/Y (sg13g2_xnor2_1)
                                     -0.633   slack (VIOLATED)

The top's placement repair did the same in the strain buffer's arbiter, a
chain of about 40 cells (``u_strain_buffer/u_arbiter/rebuffer2984`` to
``rebuffer3019``), and read -1.54 ns once legalized. The routed partition of
tracker-r11 showed the second cause of its sign-off miss: the nets between
the middle band and the loop band go round the near macro row, and repair
before routing estimated them straight across it.

Fix
===

``flow/common/rebuffer_chains.tcl`` removes every rebuffer cell that drives
or is driven by another and sizes the paths again without new buffers. It
runs after the placement repair, after the repair behind the tree (then
hold repair follows) and at global route. Both levels now repair slew,
capacitance, setup and hold on global-route parasitics in their own global
route stage (``flow/mset_tracker/global_route.tcl``,
``flow/mset_top/global_route.tcl``).

Trials on tracker-r11's databases came first. On the placement, removing
the 67 chained cells read -0.81 ns and sizing then -0.29 ns. On its guides
the flow read -1.49 ns (scan controls held, both corners loaded), and
repair there inserted 111 buffers in 84 nets and read -0.22 ns after
51 seconds:

.. code-block:: text

   [INFO RSZ-0034] Found 71 slew violations.
   [INFO RSZ-0036] Found 12 capacitance violations.
   [INFO RSZ-0038] Inserted 111 buffers in 84 nets.
   wns max -0.22

Figures before and after
========================

Placement figures are ``flow/check/func_timing.sh`` on the repaired
placement for the partition (functional mode, scan controls held, ideal
clocks) and the repair stage's own functional report for the top. Tree and
global-route figures are the flow's own (scan controls free, propagated
clocks).

=================================== ================== ==================
Figure                              before             after
=================================== ================== ==================
Partition placed WNS / TNS          -0.63 / -11.9 ns   -0.30 / -7.03 ns
Partition after the tree, flow      -0.31 ns           -0.17 ns
Partition at global route, flow     -0.89 ns (r10g)    -0.46 ns, TNS -9.83
Partition overflow at global route  0                  0
Top placed WNS / TNS                -1.54 / -7.9 ns    -0.17 / -1.21 ns
=================================== ================== ==================

The partition's "before" at placement is the rebuild of tracker-r11's
placement; its "before" after the tree is the same stage ahead of the chain
removal. The top's "before" is top-r7's own placement repair with the chain
matcher that missed hierarchical names, which removed nothing.

Routed repair of tracker-r12 (tracker-r12-eco)
==============================================

Sign-off of the routed tracker-r12 read -1.32 ns, where the flow had read
-0.46 ns at global route. Sign-off extracts with the kit's rules and takes
their capacitance 12% higher at the slow corner. ``eco.tcl`` now does the
same, one extraction a corner, and read -1.32 ns before repair. Its sizing
left -0.91 ns and hold repair put in 53 buffers. The stage also routes again
every net whose wire holds a pin stub (an extended point), which the router
had stopped on before (DRT-1010); 810 touched and 1,451 stubbed nets were
routed again. The router then started from the whole design:

.. code-block:: text

   [INFO DRT-0184] Done with 150989 vertical wires in 6 frboxes and 242552 horizontal wires in 4 frboxes.
   [INFO DRT-0199]   Number of violations = 423847.
       Completing 70% with 420791 violations.

The run was stopped in its first iteration and the routed database of
tracker-r12 went to sign-off as it was. The stage stays behind
``TRACKER_ECO=1``.

Top global route (top-r7)
=========================

With the root rule on the tree, global routing of top-r7 left 80 gcells
over after its first 30 iterations, beside the strain SRAM, and then took
the rule off one clock net at a time and ran 30 iterations again each time.
The tree was built again without it (``-apply_ndr none``), and 27 gcells
were left after one pass. Three steps of the top's stage then ran far
longer than on the partition, because each call that changes a net reroutes
the dirty nets through the spine's overflow:

============================== ===================================================
Step                           Seen
============================== ===================================================
remove_buffers on 12 cells     over 10 minutes in GlobalRouter::updateDirtyRoutes
hold repair on global-route    first endpoint not done after 5 minutes
parasitics
repair_antennas                203 violations, 157 jumpers and 76 diodes, reroute
                               not done after 30 minutes
============================== ===================================================

The chain removal at global route was left out (the chains were removed
behind the tree), hold repair places its buffers on placement parasitics
inside an incremental window, and antenna repair was left to the diodes at
the partitions. Setup repair on global-route parasitics in functional mode
took 54 seconds and read -0.17 ns.

Run tracker-r12, routed and signed off
======================================

Global routing with repair had no overflow and read -0.46 ns (TNS
-9.83 ns, scan controls free). The first detailed routing stopped after it
had converged: the stage's antenna repair found 207 violations, where
tracker-r11, whose stock global route repairs antennas, needed 12 diodes
after detailed routing, and then could not hang a diode on the SRAM clock
branch:

.. code-block:: text

   [INFO GRT-0012] Found 207 antenna violations.
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net sram_clock_trunk

The global-route stage now repairs antennas as the stock one does, and
``release_clock_branch.tcl`` takes dont_touch off the branch ahead of
detailed routing. Detailed routing then reached 0 violations, with one
antenna left and two diodes put in after it (29 minutes on 8 threads).

========================================= ================== ==================
Figure (sign-off)                         tracker-r11        tracker-r12
========================================= ================== ==================
Setup WNS, func, slow                     -2.23 ns           -1.32 ns
Setup TNS, func, slow                     -70.6 ns           -20.1 ns
Endpoints missing setup                   137 of 9,081       53 of 9,081
Setup WNS, typical / fast                 +2.16 / +2.53 ns   +1.92 / +2.34 ns
Hold WNS, slow / typical / fast           +0.010 / -0.009 /  +0.103 / +0.035 /
                                          -0.040 ns          -0.013 ns
Pins over the slew limit, slow            266 (4.4 ns)       79 (4.01 ns)
Pins over the capacitance limit, slow     44 (648 fF)        33 (601 fF)
Clock-pin slew, typical                   216.6 ps           182.2 ps
IR drop VDD / VSS                         0.061% / n/a       0.06% / 0.08%
Power, virus                              79.5 mW            79.6 mW
Wire after detailed routing               3.14 m             3.15 m
========================================= ================== ==================

The worst path now starts at ``u_window_ctrl.w_op_pre_energy[15]``, whose
output also drives the scan input of a lag-step register 1.6 mm away
(390 fF, 1.14 ns), and ends at a product register of the first correlator
that stands 1.45 mm east of its multiplier, reached over 2.7 mm of routed
wire. Global route read the same nets 0.86 ns better than sign-off.

Run top-r7, routed and signed off
=================================

Detailed routing of top-r7 reached 0 violations in its ninth iteration,
46 minutes on 8 threads, where top-r6 had stopped at 65 after 21 iterations
and 114 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19524.
   ...
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 2532568 um.
   Total number of vias = 99782.

``partition_abstract.tcl`` then read the routed top back onto tracker-r12's
abstract, which differs from tracker-r11's only in the obstructions' west
edge (1.295 um against 0.815 um), and ``partition_vias.tcl`` kept all 6,168
grid vias on the partitions' pins. The first read-back lost the cells'
supply connections (sign-off's grid check: 1,053,936 supply pins on no net),
and the stage now connects them again.

The table compares the sign-off figures of the two routed tops.

========================================= ================== ==================
Figure (sign-off)                         top-r6             top-r7
========================================= ================== ==================
Global-route overflow (gcells)            19                 28
Detailed-route violations                 65 (21 iterations) 0 (10 iterations)
Setup WNS, func, slow                     -8.94 ns           -3.93 ns
Endpoints missing setup                   454 of 4,831       174 of 4,830
Setup WNS, typical                        -1.17 ns           +1.46 ns
Hold WNS, slow / fast                     -0.39 / -0.21 ns   +0.070 / -0.037 ns
Pins over the slew limit, slow            1,065 (17.4 ns)    407 (3.72 ns)
Pins over the capacitance limit, slow     439 (2,667 fF)     325 (499 fF)
Clock-pin slew, typical                   175.2 ps, 9 pins   passes
Antenna nets                              76                 211
LVS                                       1 short, 2 wires   match
IR drop VDD / VSS (1.1% share)            1.08% / 1.21%      1.12% / 1.38%
DRC (862 rules)                           not run            Slt.c.TM2, 2
Power, virus                              353.3 mW           352.7 mW
========================================= ================== ==================

The DRC took 11,837 seconds, most of it in the flat latch-up rules. The
deck's own marker files also hold NW.b1 inside the kit's 1P SRAMs and
minimum-area markers at the partitions' pins, which sign-off leaves out as
inside black boxes; it counts only the two TopMetal2 straps wider than
30 um (Slt.c.TM2).

The worst setup path runs from the strain buffer's order count into
``core_idle`` through single-strength gates that drive 100 to 200 fF of spine
wire (a ``nand4_1`` takes 3.54 ns into 204 fF), nets that global route's
estimate had read within their limits. Flat timing of top-r7 with
tracker-r12's partition, both extracted, reads the same -3.93 ns and hold
-0.153 ns at the slow corner on the IQ stream inputs. The drop per
partition instance at 1.25 times the virus power passes (VSS 19.8 mV worst
against 24 mV). Whether the four-cut stacks raised the top's own drop, or
the new placement did, was not separated.

Scan hops on tracker-r12
========================

The serpentine that orders the chains runs west to east and back over bands
of ten rows, so a band with no flops across the multipliers joins flops far
apart. Of tracker-r12's 4,236 hops (112 mm in all), 29 are longer than
200 um and 18 longer than 500 um, and 25 of the 29 hang on nets that also
have functional loads. The longest, 1,639 um from
``u_window_ctrl.w_op_pre_energy[15]`` to a lag-step register, is the one on
the worst setup path. The far row's capture registers with the largest
capacitance (601 fF on ``g_capture[1].captured[5]``) have hops of 16 um and
4 um, so their misses come from the functional nets alone.
