==============================================================================
Repair modes, rebuffer runs and scan order
==============================================================================

.. sectnum::

Up to tracker-r12 and top-r7 the flow removed the rebuffer cells that setup
repair strung in a row (rebuffer_chains.tcl) and sized again without
buffering, so long nets stayed unbuffered into sign-off: slew up to 4.01 ns
(partition) and 3.72 ns (top), capacitance up to 601 and 499 fF. The runs
below find the cause of the rows, let repair buffer again, repair setup in
the modes that sign-off times, and order the scan chains by placement.

1. Why repair strung buffers in a row
=====================================

A row of 41 ``sg13g2_buf_1`` stood on one net of the strain buffer's
arbiter after the top's tree stage, all within 20 um of their driver
(``u_strain_buffer/u_arbiter/_089_``, a ``nand3_1`` with two other loads).
The row is not a repeater chain on a long wire. Repair's log shows 1,325
passes on one endpoint (``u_strain_buffer/u_arbiter/first_q[1]``) with the
worst slack unchanged at -0.410 ns to its margin. Repair keeps any pass that
betters the worst slack however little, and on an endpoint that it cannot
close its rebuffer move put one more buffer in front of the last each time.

Each candidate cause was tried on the same placement (the top's, run top-r8,
tree stage, placement parasitics, functional mode, setup margin 0.3 ns).

===================================  ==========  ==========  ============  ===========
Setup repair                         WNS (ns)    TNS (ns)    Cells in      Longest
                                                             rows          row
===================================  ==========  ==========  ============  ===========
Stock moves, platform wire RC        -1.490      -43.69      80            41
Stock moves, at most 50 passes       -3.546      -217.90     223           46
Stock moves, at most 20 passes       -2.772      -222.76     223           47
Stock moves, buf_1 barred            -0.958      -37.42      87            37 (buf_2)
No rebuffer move (split-load kept)   -1.627      -55.31      0             0
===================================  ==========  ==========  ============  ===========

The wire RC fitted to sign-off's extraction (record "Wire RC calibrated to
sign-off's extraction") was in place for every row of the table, so the
wire model is not the cause. Neither the pass limit nor the buffer list
removes the rows: they come from the rebuffer move itself, whose delay model
in this OpenROAD release differs from the timer's. The flow now repairs
setup with ``-sequence unbuffer,sizeup,swap,clone,split`` (``REPAIR_SETUP_ARGS``
in the settings). The split-load move still buffers a critical net's
non-critical loads, and repair_design buffers long nets for slew,
capacitance, fanout and a wire length of 800 um, with slew and capacitance
margins of 20%. rebuffer_chains.tcl is removed.

2. Modes
========

The flow's SDC leaves ``scan_en`` and ``test_mode`` free, so that hold
repair covers the shift paths. Setup repair now holds both at 0, as sign-off
does in ``func`` and ``mbist``, and hold repair runs with both free
(repair_modes.tcl), behind the tree and at global route at both levels, and
at placement.

3. Scan order
=============

The chains were a serpentine over bands of ten rows, cut into equal runs.
On tracker-r12 that left 29 hops over 200 um, 25 of them on nets with
functional loads, the longest 1,639 um (390 fF) on the worst setup path.
scan_order.py now cuts each clock domain's flops into regions of equal count
by bisection, one a chain, and orders each region as an open path (2-opt and
Or-opt on the flops' places). A hop longer than ``SCAN_HOP_BOUND`` (100 um)
from a flop with functional loads gets a buffer beside that flop, and the
scan_out buffer stands beside the chain's last flop, so the long wire hangs
on the scan path alone. The figures are the stitching's own line
(``FLW-0525``), at global placement.

===========================  ===========  ===============  ==================
Run                          Longest hop  Hops over bound  Buffered (with
                                                           functional loads)
===========================  ===========  ===============  ==================
tracker-r12 (serpentine)     1,639 um     29 over 200 um   none
tracker-r13                  605.6 um     20 over 100 um   20
tracker-r14 (gap 120 um)     839.8 um     18 over 100 um   18
top-r9                       168.0 um     7 over 100 um    7
===========================  ===========  ===============  ==================

The longest partition hops cross the near macro row between the middle band
and the loop band.

4. Product registers
====================

The first correlator's product register ``product_bc_low[19]`` stood at
(1534, 494) um on tracker-r12's global placement, beside the accumulators
that it feeds (median x 1,431 um), while the multiplier cone that drives it
(8,312 cells) lay between x 63 and 1,070 um (10% and 90%), beside the
operand registers in the west of the loop band. With one driver and two or
three loads the register takes the place of its loads, which put the long
wire on the multiplier's path. place_at_drivers (bands.tcl) now moves the
384 product registers onto the multiplier cell that drives them after global
placement, so the long wire falls on the product's way into the adder.

5. Not checked
==============

The table in section 1 was run on the top only; the partition's tree stage
with the stock moves was not rerun with the fitted wire RC.
