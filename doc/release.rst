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
``mset_tracker``   tracker-r19b: OPEN on slack, tracker-r19b: 27 checks      FAIL on slack, clocks, electrical
                   clocks, electrical           pass, 18 of 18 figures
                                                equal the record
``mset_top``       top-r12: OPEN on antenna,    not run                      not released
                   electrical, levels; 27
                   checks pass
================== ============================ ============================ =================================

The partition's release run read the same figures as its recorded run and
failed on the three items that its recorded run had left open (pending).
The top's release run was not run: it repeats the top's DRC, about 3.3
hours, after a recorded run of the same length, and the top cannot pass
while its partition's run does not (check ``levels``).

Hand-off
========

The hand-off views of tracker-r19b and top-r12 (``make handoff``) were
built from the final databases and read back by the tools that consume
them: 21 of 21 checks pass. Their manifest is in ``doc/handoff/``, and the
IR maps at 1.25 times the virus power in ``doc/images/ir/``.

Open items
==========

Each item below had three or more well-founded attempts; the best figure
and what limits it are given, and ``signoff/pending`` lists it with the
same figure.

Partition setup, slow corner, func and mbist
   -1.116 ns on 12 of 9,081 endpoints (TNS -5.41 ns), from the operand
   registers into the second correlator's products (tracker-r19b). Repair
   on the routed database, with every net routed again, with the changed
   nets' routing reserve lowered, and in the router's own session, left it
   at -2.710, -1.648 and -1.882 ns (run record "Repair on the routed
   databases"): any net of the correlators routed again takes a longer
   path through their crowded gcells. It needs room in the correlators (a
   lower fence density or a wider band) and a new placement and routing.

Partition slew and capacitance
   151 SRAM input pins over their slew limit at the slow corner (worst
   ``u_pre_lo`` ``A_ADDR[2]`` 1.271 ns against 0.595 ns), 5 pins over
   300 fF (tracker-r19b). The routed repair sized their drivers up and
   cleared them in its own extraction, but routing the changed nets again
   cost setup, as above.

Partition clock-pin slew
   204.8 ps at typical against 150 ps on 8 of 4,236 pins of the BIST
   collar's gated clocks (tracker-r19b). Moving each such leaf's registers
   to a buffer at their centre cleared them in the routed repair (no pin
   over 135 ps), within the same repair that cost setup.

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
   top-r12 with tracker-r19b: setup -1.117 ns at the slow corner, the
   partition's own product paths (above); hold -0.010 ns at the fast corner
   on one endpoint, a partition's ``strain_valid`` into the strain buffer.
   The port budgets now refer to the top's own registers, as at the top's
   sign-off, which removed the earlier -0.351 ns on ``s_iq_tdata``.

Next step
=========

The partition's product paths pass every estimate before routing and miss
after it. Repair behind the tree with a setup margin that covers the
routed detours through the correlators (now 0.3 ns), or a placement with room in the correlators, followed by a
new routing and sign-off of the partition and of the top, is the next
closure run.
