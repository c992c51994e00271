==============================================================================
Mayenne-SET release 1.0
==============================================================================

.. sectnum::

Status
======

Release 1.0 is **not released**: both levels pass sign-off in full and
their release runs, on databases that ``make`` does not yet rebuild from a
clean checkout in one pass (see the open items).
This chapter records what the release runs found, on which databases, and
what stays open. The release commit is the one that this chapter stands
in; the figures below name the run that made each of them.

Release runs
============

``signoff run --release`` applies the release bars: nothing may be open,
and every figure must equal the one recorded by the level's last run with
``--record`` (``runs/signoff.csv``). The two cannot be given in one run.

================== ============================ ============================ =================================
Level              Recorded run (``--record``)  Release run (``--release``)  Verdict
================== ============================ ============================ =================================
``mset_tracker``   tracker-r41, commit          tracker-r41, started at      **SIGNOFF PASS**, 30 checks;
                   ``8e4d522``: SIGNOFF PASS,   commit ``2887d4f``           record 18 of 18 figures equal
                   29 checks
``mset_top``       top-r14 on tracker-r41,      top-r14 on tracker-r41,      **SIGNOFF PASS**, 31 checks;
                   started at commit            started at commit            record 19 of 19 figures equal
                   ``58d9caf``: SIGNOFF PASS,   ``4e1f776``
                   30 checks
================== ============================ ============================ =================================

The partition's release run is in ``runs/logs/tracker-r41-release.txt``
(``-j 6``, its own output folder); its recorded run in
``runs/logs/tracker-r41-signoff.txt``. The top's release run is in
``runs/logs/top-r14-release.txt`` (``-j 6``, its own output folder, 1,605 s
to the last check), its recorded run in ``runs/logs/top-r14-signoff.txt``.
A release run of a level of over 10,000 cells leaves out the kit's extra
DRC rules, which the recorded runs include (the top's runs ended their
DRC 10,799 s after the start with them and 1,605 s without), so both
release runs rest on the recorded runs for those rules.

Hand-off
========

The hand-off views of tracker-r41 and top-r14 read back onto it
(``make handoff``) were built from those databases and read back by the
tools that consume them: 21 of 21 checks pass. Their manifest is in
``doc/handoff/``, and the IR maps at 1.25 times the virus power in
``doc/images/ir/`` (worst instance drop u_tracker1 VSS 23.03 mV, 1.92%,
against 2%).

Open items
==========

Top IR drop margin (top-r14 with tracker-r41)
   VDD 1.259% (15.1 mV) and VSS 1.169% (14.0 mV) at the virus power,
   under the top's share of 1.35%; VDD is short of the 10% margin that
   closure aims for (1.215%). The worst points are the through bus's
   first-stage clock buffers on the spine (x 1,225 um). The grid was not
   changed.

Mutant survivors
   Partition: 18 (a clock gate's SCE), 27 (a result tag bit), 31 (the line
   writer's settle count), at 90% against the bar of 85%. Top: 3, 13, 28
   and the control survivors 98, 104, 106, 109, at 90% and 80% against 85%
   and 70%. No test catches them yet.

Rebuild from a clean checkout
   Not run end to end on this revision's flow. top-r14 was repaired on
   tracker-r39's views (rewritten without output pin capacitance) and read
   back onto tracker-r41's; ``make`` would repair it on tracker-r41's.

Partition utilization
   63.5% placed (``make check-floorplan``: under the project's own ceiling
   of 66%), 67.4% after routing and repair (tracker-r41). The partition
   routes without violations at that density.
