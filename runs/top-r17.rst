==============================================================================
Top laid out for the configuration handshake after a core reset
==============================================================================

.. sectnum::

top-r17 is the top built by ``make`` on tracker-r41 from the RTL in which
the ``hclk`` side of the configuration handshake clears its request on the
synchronized core reset (*Mayenne-SET interface*, 4.1.1). The partition is
tracker-r41 as before, byte for byte, and only its views changed: the
``rst_n`` pin of each Liberty view now carries a ``max_transition`` of
0.3 ns (``flow/common/views.tcl``), so that the top's repair keeps the core
reset net into the partitions fast, where top-r16 left 0.82 ns and failed
flat timing (run record "Core reset recovery into the partitions, flat").
The top was built in a clean clone of the project under ``/var/cache`` with
the partition's work folder copied from the project's own build.

Detailed placement
==================

The first build stopped in detailed placement::

  [INFO DPL-0005] Max displacement: +/- 2083 sites horizontally, +/- 26 rows vertically.
  [ERROR DPL-0017] cannot place instance u_mbist_ctrl/state_q\[4\]$_DFF_PN0_.

The BIST fence was 60% full after the resize stage, as on top-r16, but
global placement had left several of its flops stacked on the fence's west
edge at its south end, and the legalizer may search only 100 um vertically
in a fence that is 282 um tall. ``DETAIL_PLACEMENT_ARGS`` now allows 300 um
(``flow/mset_top/config.mk``). With it every one of the 4,073 moved cells
is legal, average displacement 13.6 um, largest 510.6 um (511.3 um on
top-r16). The placed database is the same, byte for byte, when the stage is
run again in two other work folders.

Antenna at a slew repeater
==========================

The routed top then failed sign-off's antenna check on one net::

  FAIL  antenna      0 of 1 items passed
        fail nets: 1 nets break an antenna rule: net3100 on Metal3 at
        u_seed_buffer/u_sram/load_slew3105/A (ratio 228.66, at most 200.00)

The net is bit 1 of the BIST address from the BIST controller to the seed
SRAM and the two west partitions. The routed repair's antenna rounds had
put 12 diodes on it, all joined above the long Metal3 run that ends at the
repeater's input, and each round found the same pin over. The top's routed
repair now ends, as the partition's does, by placing an ``sg13g2_buf_8``
beside every gate pin still over the ratio and routing the changed nets in
the same session (``flow/mset_top/eco_post.tcl``). The stage was run again
from the filled database of the same build.

Result
======

The release-bar run of the top (``runs/logs/top-r17-release.txt``) passes
every check but the record, whose figures are still top-r16's: 30 checks
pass, and ``record`` fails only on the excepted endpoints (4,018 against
4,020 recorded). The kit's extra DRC rules are left out at the release bars.
The partition's full sign-off run with ``--record`` in the same clone reads
SIGNOFF PASS, 29 checks, with every figure as recorded
(``runs/logs/tracker-r41-record-637d617.txt``). The main figures are
compared below.

=================================== ==================== ====================
Figure                              top-r16              top-r17
=================================== ==================== ====================
Setup, func, slow                   +0.100 ns            +0.114 ns
Hold, worst corner                  +0.032 ns            +0.048 ns
Flat setup, func and mbist, slow    -0.077 ns            +0.114 ns
Flat recovery, ``u_tracker2``       -0.077 ns            +1.024 ns
Flat setup, shift / capture, slow   +0.433 / +1.045 ns   +0.521 / +1.025 ns
Flat hold, slow / fast              +0.196 / +0.033 ns   +0.140 / +0.003 ns
Slew at ``u_tracker2/rst_n``        0.82 ns              0.11 ns (nominal
                                                         extraction)
IR drop, VDD / VSS                  1.256% / 1.173%      1.246% / 1.167%
Power, virus                        353.19 mW            352.92 mW
Antenna nets                        0                    0
Mutants, all / control              86.7% / 80%          86.7% / 80%
=================================== ==================== ====================

The worst flat endpoint is now a strain buffer register, the same as the
top's sign-off on the views. The fast-corner flat hold of +0.003 ns is
thinner than sign-off's +0.048 ns on the views and is not repaired by the
top's flow, which sees only the views. The project's own checks pass
(``runs/logs/top-r17-checks.txt``): scan flush through 20 chains, four-state
(10,400 values known), outline (10 of 10), TopMetal2 spacing (102 wide
shapes, 0 violations), and the IR drop of each instance at 1.25 times the
virus power, worst ``u_tracker1`` VSS 22.99 mV (1.916%) against 24 mV.

Mutants
=======

With the new RTL, sign-off's proof that mutant 27 of the top's draw (a hold
path of the bracket rule's stored magnitude in ``u_tracker3``) changes no
output did not finish within its limit, although it had taken 2.7 s on
top-r16, and the mutant counted as a survivor: 25 of 30, against 26 needed.
The bench case ``ladder`` now catches mutant 19, which drops one slot's
window result when another slot's result is written. The remaining
survivors 3 and 14 change no value that reaches an output (the overflow
term needs a zero correlation with a shift above 74, and the normalization
exponent is 0 whenever bit 8 can be the leading bit), 27 is very likely the
same, and 28 inverts a BIST clock pin that a simulation without delays
cannot see. None of this was proved here.

Rebuilt by make for the hand-off
================================

The routed repair of the antenna fix was run again by hand from the filled
database, so make's content stamp of ``flow/mset_top/eco_post.tcl`` in the
clone still held the script before that fix. ``make handoff`` at commit
``0f68ccb``, in a copy of the clone's work folder, therefore rebuilt the top
from detailed routing on. ``5_2_route.odb``, ``5_3_fillcell.odb``,
``5_5_eco_post.odb``, ``6_final.odb`` and ``6_final.v`` came out equal byte
for byte to top-r17's; the GDS differs only in its library's and its 394
structures' dates (BGNLIB and BGNSTR records). The hand-off's read-back
passed 23 of 23 checks, and the IR drop of each instance read the same
figures as before, worst ``u_tracker1`` VSS 22.99 mV (``doc/handoff/MANIFEST``,
run ``handoff-20261229-0418``).

Full sign-off run
=================

The top's full sign-off run with ``--record`` on this database, the kit's
extra DRC rules included, started at 02:42 UTC at commit ``0f68ccb`` in the
clone and read SIGNOFF PASS, 30 checks, after 15,692 s of DRC (3 of 3
decks); it wrote the top's row of ``runs/signoff.csv`` with top-r17's
figures (``runs/logs/top-r17-record.txt``): setup +0.114 ns, hold
+0.048 ns, power 352.92 mW, 6,096 synthesized cells, 23,248 timed
endpoints and 4,018 excepted.

Not done
========

``make signoff`` from a clean checkout of the commit that holds this record
was not run at that commit.
