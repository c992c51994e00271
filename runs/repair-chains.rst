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
