==============================================================================
Mayenne-SET release 1.0
==============================================================================

.. sectnum::

Status
======

Release 1.0 is **not released**: neither level passes sign-off. This
chapter records what the release runs found, on which databases, and what
stays open. The release commit is the one that this chapter stands in; the
figures below name the run that made each of them.

Release runs
============

``signoff run --release`` applies the release bars: nothing may be open,
and every figure must equal the one recorded by the level's last run with
``--record`` (``runs/signoff.csv``). The two cannot be given in one run.

================== ============================ ============================ =================================
Level              Recorded run (``--record``)  Release run (``--release``)  Verdict
================== ============================ ============================ =================================
``mset_tracker``   tracker-r32e: FAIL on rtl,   not run                      not released
                   OPEN on electrical; 27
                   checks pass
``mset_top``       top-r12 (tracker-r19b        not run                      not released
                   inside): OPEN on antenna,
                   electrical, levels; 27
                   checks pass
================== ============================ ============================ =================================

tracker-r19b's release run (FAIL on slack, clocks and electrical, 18 of 18
figures equal to its record) stands for the earlier partition. The
partition's RTL has changed since (the correlators in carry-save form), and
neither level of the changed design has had a release run.

Hand-off
========

The hand-off views of tracker-r19b and top-r12 (``make handoff``) were
built from those databases and read back by the tools that consume them:
21 of 21 checks pass. Their manifest is in ``doc/handoff/``, and the IR maps
at 1.25 times the virus power in ``doc/images/ir/``. They have not been
built for the changed partition.

Open items
==========

Partition RTL against netlist (tracker-r32e)
   12 accumulator register bits' next states differed from the RTL: three
   bits of each pair sum's sum word are 1 for any terms, synthesis took
   those registers out, and the comparison started the RTL's registers
   from 0. The RTL now leaves those bits out of its registers; the
   partition of that RTL, tracker-r37, was routed and repaired (+0.232 ns
   of setup, -0.017 ns of hold on the repair's extraction), and has not been
   finished or signed off.

Partition slew and capacitance (tracker-r32e)
   4 SRAM input pins over their slew limit (``u_post_lo``
   ``A_BIST_DIN[6]``, 0.608 ns against 0.595 ns) and 2 pins over 300 fF
   (308.8 fF). The antenna diodes of the routed repair went in after its
   last round and loaded them; with antenna repair inside each round
   (tracker-r32f) the repair's extraction read none over.

Partition utilization
   67.6% placed (tracker-r32e), over the project's own ceiling of 66%; the
   carry-save correlators added 78,000 um2 of cells and the outline is
   locked. The partition routes without violations at that density.

The top on the changed partition
   top-r12's routing read onto tracker-r32e's abstract met setup and hold as
   before, but gave 84 shorts and spacing violations and one LVS fault at
   the partitions' edges: 12 partition nets in the die margins had grown
   the abstract. The partition's margins are now blocked for routing; the
   top is to be read back onto the new partition's abstract and signed off.

Top antennas
   26 nets over the antenna ratio on top-r12 (top-r11: 46, top-r7: 211),
   the worst 356 on ``clknet_4_7_0_clk_regs``. A repair round after
   detailed routing stalled the router at 18 violations on top-r12 and at
   22 to 46 on top-r11.

Top capacitance
   One SRAM output, ``u_seed_buffer/u_sram/u_macro/A_DOUT[26]``, drives
   65.8 fF against 64 fF at the slow corner on top-r12. The routed repair
   buffers such outputs when its own extraction finds them over; on top-r12
   it read this one under the limit before routing, and routing again put
   it over. Only one repair round was run on the top.

Levels
   The top's ``levels`` check needs the partition's run to pass.

Flat timing across the hierarchy
   Measured on top-r12 with tracker-r19b only: setup -1.117 ns at the slow
   corner (that partition's product paths), hold -0.010 ns at the fast
   corner on one endpoint, a partition's ``strain_valid`` into the strain
   buffer. Not measured with the changed partition.

Next step
=========

Sign off the partition of the final RTL and flow; read the top back onto
its abstract, repair the top's antennas and its one SRAM output in the
top's routed repair with rounds (as the partition's now runs), and sign off
both levels, then run the release runs.
