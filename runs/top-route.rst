==============================================================================
Top level clock tree and routing
==============================================================================

Runs top-r3 to top-r5 take the top from placement to GDS with the views of
the routed partition (run tracker-r8-copies). Timing is at the slow corner
with 5% derate and propagated clocks.

Clock tree
==========

The partition's views give its clock pin a clock-tree path of 1.38 to
3.17 ns at the slow corner (0.71 to 1.82 ns fast). The tree builder
balances the top's flops against it, so their mean arrival is 4.9 to
5.4 ns at the slow corner. The SRAM branch was then trimmed to lead those
flops by 0.89 to 0.92 ns in run top-r3 and by 0.96 to 0.98 ns in top-r5,
0.43 and 0.15 ns at the fast corner. Hold repair after the tree added 658
to 1,204 buffers and ended at +0.03 ns in the flow's view. Setup stayed
at -2.0 to -3.5 ns in the flow's view, on the scan enable into the clock
gates and flops, which the flow leaves free and sign-off holds at 0.

Run top-r3
==========

Die 3,990.72 x 2,850.54 um, escape strip 70 um, the partition's routing
reserve (0.65 on Metal2, 0.50 on Metal3, 0.15 above). Global routing was
still removing overflow after 27 of its 30 extra iterations and 30
minutes, and was stopped. Its report after 20 iterations held 20,000
entries (the report's cap), most of them in the partitions, where the
capacity is 0:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:s_iq_tvalid
       comment: capacity:0 usage:1 overflow:1
       bbox = (1447.2000, 698.4000) - (1454.4000, 705.6000) on Layer -

Beside each SRAM only the escape strip is open below Metal5, and every
east-west wire of the spine (the partitions' ports, about 330 nets each,
and the through bus) crosses the SRAMs near the centre. The strip is now
170 um, which gives a die of 4,130.88 x 2,950.50 um (1.400:1), and the top
keeps a smaller reserve (0.30, 0.15, 0.10).

Run top-r4
==========

The report after 20 iterations fell to 3,055 entries, now in the spine at
the centre, most on ``line_data`` (1,283) and ``cfg_core`` (217). The seed
SRAM hung from the north row and the strain SRAM stood on the south row, so
the open band below Metal5 was south of the spine west of the central
channel and north of it east of the channel. Every east-west wire had to
change band inside the 50 um channel. Both SRAMs now hang from the north
row with their pins down, and the strip runs the whole width.

Run top-r5
==========

The overflow shrank to about 830 gcells, each over by one or two tracks,
next to the strain SRAM and the edge of ``u_tracker3``. With a token
reserve of 0.05 it remained, so global routing passes its guides on with
``-allow_congestion`` and the detailed router settles the rest.
