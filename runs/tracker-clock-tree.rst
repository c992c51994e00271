==============================================================================
Partition clock tree and global route
==============================================================================

Runs tracker-r7-tree and tracker-r8-copies take the partition from detailed
placement through the clock tree to global routing. Timing is at the slow
corner with 5% derate and propagated clocks.

Run tracker-r7-tree
===================

The tree was built from the placement of run r6 with the four SRAMs' 16
clock pins taken off the clock net, and the early branch was then hung on
them and trimmed. The branch's first measure was a lead of 1.13 to 1.20 ns
over the flops' mean arrival (2.25 ns) at the slow corner. One
``sg13g2_dlygate4sd1_1`` brought it to 0.82 to 0.88 ns, and 0.22 to 0.28 ns
at the fast corner.

The flow's repair after the tree ended at -0.27 ns with 30 endpoints over.
A recheck with the scan controls held read -0.56 ns, TNS -35.0 ns. The
worst path runs from the shared post operand register to a product:

.. code-block:: text

   u_window_ctrl.w_op_post[18]$_SDFF_PN0_/CLK    2.412
   ...Q                                          3.036
   place22785 .. place22775 (4 fanout buffers)   3.900 .. 5.222
   g_cmac[0].u_cmac.product_bd_low[19]/D        10.340   slack -0.555
   capture clock (product gate branch)           1.993

The operand register fans out to both correlators and the energies, and
its net needed 1.3 ns of buffering across the logic band. The capture
clock also arrives 0.42 ns before the launch clock, since the product gate's
branch is shallower than the operand gate's.

Global routing had no overflow (Metal2 56%, Metal3 61%, Metal4 22%,
Metal5 32%, 4.54 m of wire). Its parasitics then read the products at
-1.70 ns, and the repair in the global-route step was still at -1.68 ns
after about 1,700 iterations in 30 minutes, when it stopped:

.. code-block:: text

   [ERROR DRT-9419] Inst _111573_ not found in insts_set_
   Error: global_route.tcl, 121 DRT-9419

Run tracker-r8-copies
=====================

The window controller now keeps one copy of the post operand for each
correlator and one for the energies, and a copy of the lag-0 pre operand
for the energies, with ``keep`` so that synthesis does not merge them (128
flops more). The bench passed all 12 runs unchanged. The repair in the
global-route step is skipped, and repair waits for extracted parasitics on
the routed database.

The branch lead came to 0.90 to 0.98 ns at the slow corner (flops' mean
arrival 2.48 ns) and 0.26 to 0.32 ns at the fast corner. No product
endpoint is left among the 20 worst. The worst paths are now in the CORDIC
stages of the phase unit, which carry three iterations a cycle:

.. code-block:: text

   u_lag_step.g_phase[0].u_phase.g_stage[1].held_x[16]$_DFF_P_/D   10.32   10.82   -0.49
   u_window_ctrl.lag[1]$_DFF_PN0_/D                                 10.16   10.50   -0.34
   u_quality.rhs_high[21]$_DFF_P_/D                                 10.04   10.33   -0.29

Here too the launch branch (2.71 ns) is later than the capture branch
(2.37 ns). The tree builder puts the 43 clock gates on its macro tree and
clocks their inputs near 0.97 ns, so the gated branches differ by up to
0.4 ns. Its ``-balance_levels`` option is obsolete in this release and
changed nothing.

Global routing had no overflow (Metal2 53%, Metal3 55%, Metal4 18%,
Metal5 27%, 3.98 m of wire), and the antenna repair there left none.

Figures before and after
========================

The table gives the figures after the tree.

==================================== ============ ============
Figure                               r7-tree      r8-copies
==================================== ============ ============
Flow repair after the tree, WNS      -0.27 ns     -0.02 ns
Recheck with scan held, WNS          -0.56 ns     -0.49 ns
Recheck with scan held, TNS          -35.0 ns     -16.5 ns
Hold buffers after the tree          145          288
SRAM clock lead, slow                0.82-0.88    0.90-0.98
SRAM clock lead, fast                0.22-0.28    0.26-0.32
Global-route wire                    4.54 m       3.98 m
==================================== ============ ============

Not checked here: hold at the fast corner on the SRAM inputs with the
0.26 ns lead is left to the flow's hold repair and to sign-off.
