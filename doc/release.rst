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
``mset_tracker``   tracker-r39: OPEN on         not run                      not released
                   antenna (one net); 28
                   checks pass
``mset_top``       top-r12 (tracker-r19b        not run                      not released
                   inside): OPEN on antenna,
                   electrical, levels; top-r13
                   has had ``--only`` runs
================== ============================ ============================ =================================

tracker-r19b's release run (FAIL on slack, clocks and electrical, 18 of 18
figures equal to its record) stands for the earlier partition. Neither
level of the changed design has had a release run.

Hand-off
========

The hand-off views of tracker-r19b and top-r12 (``make handoff``) were
built from those databases and read back by the tools that consume them:
21 of 21 checks pass. Their manifest is in ``doc/handoff/``, and the IR maps
at 1.25 times the virus power in ``doc/images/ir/``. They have not been
built for tracker-r39 and top-r13.

Open items
==========

Partition antenna (tracker-r39)
   One net over the antenna ratio: ``net18207``, the scan-enable net of
   seven clock gates, Metal3 at ``u_quality.u_exponent_gate``'s SCE pin,
   ratio 275.7 against 200. Every antenna round of the routed repair put
   its diode beside the net's repeater, 25 um from that pin (9 diodes on
   the net). A stage that put a diode beside each of the net's eight gates
   (tracker-r40, taken out again) left the net over too, and its routing
   from the guides brought 6 more antenna nets and 4 slew pins; the net's
   Metal3 run to the clock gate is to be read next.

The top's full sign-off (top-r13)
   top-r13 has had ``signoff run --only`` runs, not a full run: routing,
   antennas, electrical rules, slack (+0.061 ns setup, +0.041 ns hold),
   clocks, power and the others listed in the run record passed on it with
   tracker-r39 inside. DRC (9,525 s on top-r12), the bench, coverage and
   mutants were not run on it. ``levels`` stays open while the partition's
   run is OPEN.

Flat timing across the hierarchy (top-r13 with tracker-r39)
   Setup +0.061 ns slow in func and mbist, +0.613 ns in shift; hold
   +0.108 ns slow and -0.021 ns fast on one endpoint in every mode,
   ``u_tracker1``'s ``seed_window[2]`` into the seed buffer's
   ``read_window_q[8]``. The top's own sign-off on the partition's timing
   views reads that hold at +0.041 ns; the 62 ps between the two are not
   yet explained. In the flat path the launching register inside
   ``u_tracker1`` is clocked at 1.611 ns and the capturing register of the
   seed buffer at 2.118 ns (fast corner), behind the top's 26 delay buffers
   ahead of its register tree; the path from the partition's clock pin to
   its output takes 1.282 ns.

Top IR drop margin (top-r13 with tracker-r39)
   VDD 1.259% (15.1 mV) and VSS 1.168% (14.0 mV) at the virus power,
   under the top's share of 1.35%; VDD is short of the 10% margin that
   closure aims for (1.215%). The worst point is the through bus's
   second-stage clock buffer, spine centre-east, as on top-r12.

Partition utilization
   63.5% placed (``make check-floorplan``: under the project's own ceiling
   of 66%), 67.4% after routing and repair (tracker-r39). The partition
   routes without violations at that density.

Next step
=========

Read the partition's antenna net and repair it in the routed repair's
session; sign off the partition in full, then the top in full (about
3.3 hours, DRC most of it), explain and close the flat-timing hold miss,
rebuild the hand-off views, and run the release runs.
