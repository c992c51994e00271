==============================================================================
Causes of the top's IR drop on top-r7
==============================================================================

.. sectnum::

Sign-off of top-r7 read 1.12% on VDD (13.4 mV at the through bus's
second-stage clock buffer, (2783, 1456) um) and 1.38% on VSS (16.6 mV at the
through bus's output flops, (2722, 1467) um) at the virus power. Top-r6 read
1.08% and 1.21%. The top's share is 1.35%, and the aim is 1.215% or less on
each rail. Two things changed between the runs: top-r7 limits the stacks from
the rails to the spine's TopMetal1 straps to four cuts, and its placement is
new. This record separates the two and gives the grid change that follows.

Method
======

Placement and currents are held at top-r7's. Each variant starts from the
sign-off's own export of top-r7's final database. The signal wires and every
VDD and VSS special wire and pin are removed, the variant's grid script is
sourced, pdngen is run, and the grid script's own checks run after it
(TM2.bR held and the five taps per rail came out where sign-off has them in
every variant). The solve then repeats the sign-off's IR step exactly: the
kit's resistances, the per-instance power of the sign-off's power step
(11,025 instances, 352.7 mW, each partition a 79.65 mW sink at its own
pins), the pins made into wires and the five taps per rail made into the
pins, and ``analyze_power_grid`` on each net.

The as-built grid read 13.42 mV and 16.61 mV with 308,454 and 295,988
resistors, as sign-off did. Top-r7's own grid script, rebuilt, gave the same
figures and resistor counts, so a rebuilt grid stands for the flow's.

The blocked tracks are counted across the spine (x 171.84 to 3958.08 um,
7,888 tracks on each of Metal2 and Metal4 at a 0.48 um pitch) from the rail
stacks' via shapes. A vertical track is blocked where a 0.2 um wire on it
would come within 0.21 um of a stack's Metal2 (Via2) or Metal4 shape. The
stacks of both nets are projected together, since a vertical wire through
the spine meets both.

Variants
========

The variants differ in the stack rule of the die grid and in the TopMetal2
straps. The current grid script lays TopMetal2 straps wider than 30 um as
two, which top-r7 did not.

======== ================================= =================================
Variant  Grid script                       Rail to TopMetal1 stacks
======== ================================= =================================
r7       top-r7's, one TopMetal2 strap     four cuts
r6       top-r6's, one TopMetal2 strap     full width (12 um)
a        current                           four cuts
b        current                           full width
c        current                           eight cuts
d        current, with a 4 um TopMetal1    four cuts
         pair between the spine's straps
         over x 2660 to 2860 um
======== ================================= =================================

Results
=======

The table gives the worst drop of each rail and its place, the drop at the
two sign-off hot spots (clock buffer ``clkbuf_4_15_0_u_through_bus/stage2_clk``
on VDD, flop ``thru_out_data[57]`` on VSS) and the blocked tracks. All
figures are at top-r7's placement and the virus power.

======== ========================== ========================== ======== ======== ===============
Variant  VDD worst                  VSS worst                  VDD hot  VSS hot  Metal2 / Metal4
                                                                                 tracks blocked
======== ========================== ========================== ======== ======== ===============
r7       13.42 mV, 1.119%           16.61 mV, 1.385%           13.42 mV 16.61 mV 744 (9.4%)
         (2783, 1455)               (2722, 1467)
r6       12.85 mV, 1.071%           14.42 mV, 1.201%           12.78 mV 14.38 mV 4,712 (59.7%)
         (1698, 1417)               (1832, 1559), seed SRAM
a        14.73 mV, 1.228%           16.61 mV, 1.385%           14.73 mV 16.61 mV 744 (9.4%)
         (2783, 1455)               (2722, 1467)
b        14.06 mV, 1.171%           14.42 mV, 1.201%           13.96 mV 14.38 mV 4,712 (59.7%)
         (1698, 1417)               (1832, 1559), seed SRAM
c        14.16 mV, 1.180%           14.04 mV, 1.170%           14.16 mV 14.04 mV 1,488 (18.9%)
         (2783, 1455)               (2722, 1467)
d        as a                       as a                       as a     as a     as a
======== ========================== ========================== ======== ======== ===============

Metal2 and Metal4 give the same count, since every stack has the same shape
on both. A four-cut stack is 1.43 um wide and blocks four tracks, an
eight-cut stack eight, a full one about 25.

The partitions' own pins show how much of the change lies outside the spine.
The table gives the drop at each partition's sink, north pair and south pair.

======== ================ ================ ======================
Variant  VDD north/south  VSS north/south  Spine mean VDD / VSS
======== ================ ================ ======================
r7       12.75 / 10.16    14.65 / 15.28    12.34 / 15.28 mV
r6       12.78 / 9.92     13.96 / 13.40    12.21 / 13.84 mV
a        13.36 / 12.00    14.65 / 15.28    13.62 / 15.28 mV
b        13.36 / 11.59    13.96 / 13.40    13.37 / 13.84 mV
c        13.23 / 11.55    13.66 / 13.01    13.28 / 13.08 mV
======== ================ ================ ======================

Conclusion
==========

The four-cut stacks account for the whole rise. With top-r7's placement
and currents, top-r6's grid reads 1.071% and 1.201%, within 0.01% of what
top-r6's sign-off read on its own placement (1.08% and 1.21%), so the new
placement adds nothing measurable. Against it, top-r7's grid adds 0.57 mV
on VDD and 2.19 mV on VSS.

Most of the VSS rise is not local to the hot spot. From r6 to r7 the
spine's mean rises by 1.44 mV and the south partitions' sinks by 1.88 mV,
while the worst flop's excess over the spine's mean grows by only 0.75 mV
(1.33 against 0.58 mV). The path by which the spine's 3,847 VSS stacks shift
the level at the partitions was not traced. The Metal1 to Metal2 cuts carry
24 mA of VSS current in variant a and 37 mA in b, against about 20 mA of
load on the rails, which suggests that the rails take part in spreading the
current once the stacks are strong.

The split TopMetal2 straps of the current grid script add a third, separate
rise on VDD: 13.42 mV to 14.73 mV (1.228%) at four cuts, above the aim,
before any stack change. The next top run will read it.

Variant d did not change the grid. pdngen reported the extra pair in its
definition (five sets, 4 um wide, 40 um pitch) but laid no TopMetal1 shape
narrower than 5 um, and its resistor count and drops equal those of a.
A fix aimed at the hot spot alone could in any case take only the local
0.75 mV, which leaves VSS above the aim.

Eight cuts (c) meet the aim on both rails, 1.180% on VDD and 1.170% on VSS,
and block 18.9% of the spine's Metal2 and Metal4 tracks, against 9.4% now
and 59.7% at full width. Eight cuts read lower on VSS than full width. The
note in the run record *Top level power grid* (section Not checked) on the
analysis linking nodes on wide shapes applies, so the full-width figures are
not taken as the bound.

Proposed change
===============

The stack rule of the die grid in ``flow/mset_top/pdn.tcl`` goes from four
cuts to eight, and its comment gives the new figures.

.. code-block:: diff

   -# A stack from a rail to a 12 um strap would take the strap's whole width on
   -# Metal2 to Metal5. At the 40 um pitch that closed 60% of the vertical
   -# Metal2 and Metal4 tracks in the spine, and top-r6's detailed routing ended
   -# on 58 shorts there against the stacks. Four cuts carry a rail's few
   -# microamperes.
   +# A stack from a rail to a 12 um strap would take the strap's whole width on
   +# Metal2 to Metal5. At the 40 um pitch that closed 60% of the vertical
   +# Metal2 and Metal4 tracks in the spine, and top-r6's detailed routing ended
   +# on 58 shorts there against the stacks. Eight cuts close 19% of them. Four
   +# closed 9% but took the VSS drop of top-r7 from 1.20% to 1.38%.
    add_pdn_connect -grid die -layers {Metal1 Metal2}
   -add_pdn_connect -grid die -layers {Metal1 TopMetal1} -max_columns 4
   +add_pdn_connect -grid die -layers {Metal1 TopMetal1} -max_columns 8
    add_pdn_connect -grid die -layers {TopMetal1 TopMetal2}

Not checked
===========

- Detailed routing with eight-cut stacks was not run. Top-r6 ended on 58
  shorts at 60% of the tracks closed and top-r7 on none at 9%. Whether 19%
  routes clean is open.
- Top-r6's placement was not analysed again with top-r7's currents. Its
  instances differ from top-r7's, so the placement is judged only by
  top-r6's grid on top-r7's placement against top-r6's own sign-off.
- The margin to the aim at eight cuts is small (1.180% against 1.215% on
  VDD). Sign-off on a database built with the change was not run.
- The reason pdngen dropped the narrow pair of variant d, and a Metal2 tie
  variant at the hot spot, were not pursued.
- Current density was not judged.
