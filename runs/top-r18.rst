==============================================================================
Antenna ratios in the GDS, with the partitions' and SRAMs' own metal
==============================================================================

.. sectnum::

top-r18 is the top built by ``make`` on tracker-r41 at commit ``11d31e9``,
in which the partition's abstract gives each input pin that drives a gate
the gate area behind it and a diode stands below each input pin of the two top SRAMs. The
partition's database is tracker-r41's, byte for byte (SHA-256 of
``6_final.odb`` as in the hand-off manifest); its Liberty views are too, and
only its LEF abstract changed.

The check
=========

Sign-off's antenna check reads ``check_antennas`` on the routed database of
a level. There a partition or an SRAM is an abstract: its own metal behind
a pin and the gates that the pin drives are not in the database, so a wire
that the top routes into a partition input is checked against no gate at
all. The kit's antenna deck, run on the GDS, sees those gates, but it
counts a drain or a diode as protecting a gate on every layer once any
metal joins it, even where only a higher metal does. The project's strict
antenna check (``flow/check/antenna_strict.sh``, steps ``antenna-tracker``
and ``antenna-top`` of ``make signoff``) runs a copy of the kit's deck,
made at run time outside the repository, in which a drain or diode counts
at a layer only where the metal up to that layer joins it. A metal ratio
over the limit of 200 but not over 220 is listed and may stand; anything
else fails.

The check is seen to fail on a damaged layout: ``tests/cases/antenna_damage.sh``
adds to the kit's standard-cell GDS a gate on an 800 um Metal2 line whose
driver joins it only through Metal3. The strict check fails and names that
gate at ``Ant.b_Metal2``, ratio 993.2; with the driver joined through
Metal2 it does not name it. The kit's deck as installed passes the damaged
copy. CI runs the case (step ``antenna-cases``).

The change
==========

``flow/common/abstract_antenna.py`` adds ``ANTENNAGATEAREA`` to each input
pin of an abstract that drives a gate: the summed gate area of the cell
inputs on the pin's net inside the design, from the database that the
abstract was written from. The partition's abstract now carries it on 165
of its 190 input pins, from 0.1092 to 3.0108 um2; the other 25
(``cfg_recip``, ``seed_data[7:0]``, ``test_mode``) drive no gate inside.
Outputs get no ``ANTENNADIFFAREA``, since the driver inside is joined to
the pin only by the partition's own metal. With the gate areas, the top's
own antenna check and repair see the gates behind each partition input.

The top's route stage puts an ``sg13g2_antennanp`` beside each partition
input pin and beside each top gate that a partition output drives, as
before (FLW 640: 1,253 diodes on top-r18), and now also one below each
signal input pin of the seed and strain SRAMs (FLW 641: 308 diodes).

Result
======

The top's global route stage, which now sees the partitions' gates, found
86 antenna violations before its repair (103 jumpers on 80 nets, then 8
diodes), and none after it. Detailed routing left 25 nets over the ratio,
27 after the routed repair's first timing round; its antenna rounds placed
51 diodes, then 3 on the last three nets, and left none
(``5_5_eco_post_antennas_left.log`` is empty). top-r18 holds 1,623 ``sg13g2_antennanp`` cells: 1,253
at the partitions, 308 at the SRAMs and 62 from repair.

The strict antenna check passes at both levels: on the partition's GDS
(tracker-r41) 0 items, after 764 s, and on the top's merged GDS (top-r18,
partitions and SRAMs with their own layout) 0 items, none even within 220,
after 1,889 s (``runs/logs/tracker-r41-antenna-11d31e9.txt``,
``runs/logs/top-r18-antenna.txt``).

The top's sign-off run with the release bars at commit ``11d31e9``
(``runs/logs/top-r18-release.txt``) passes 30 checks, antennas, DRC
(without the kit's extra rules) and LVS among them, and fails only the
record, which holds top-r17's figures: 4,020 excepted endpoints against
4,018. The partition's release run on the rebuilt tracker-r41 in the same
work folder reads SIGNOFF PASS, 30 checks, record 18 of 18
(``runs/logs/tracker-r41-release-11d31e9.txt``). The main figures of the
top are compared below; each is from its level's sign-off run with the
release bars.

=================================== ==================== ====================
Figure                              top-r17              top-r18
=================================== ==================== ====================
Setup, func, slow                   +0.114 ns            +0.045 ns
Hold, worst corner                  +0.048 ns            +0.036 ns
IR drop, VDD / VSS                  1.246% / 1.167%      1.247% / 1.164%
Power, virus                        352.92 mW            352.95 mW
Cell area (um2)                     261,240              262,510
Wire length (um)                    2,616,700            2,620,500
Antenna nets (sign-off)             0                    0
Strict antenna check, top GDS       not run              0 items
Excepted endpoints                  4,018                4,020
Mutants, all / control              86.7% / 80%          86.7% / 80%
=================================== ==================== ====================

The worst setup path is now in the seed buffer, from
``u_seed_buffer/grant_index_q[0]`` to ``mem_din_q[14]``, 0.045 ns at the
slow corner; the flow's own timing after the routed repair read 0.045 ns
too. The layout picture is ``doc/images/mset_top_r18_routed.png``.

The project's own checks on top-r18 with tracker-r41
(``runs/logs/top-r18-checks.txt``): outline (10 of 10 at the top, 3 of 3 at
the partition), TopMetal2 spacing (102 wide shapes, 0 violations),
four-state (10,400 values known in the RTL and in the final netlists) and
scan flush through 20 chains pass. The IR drop of each instance at 1.25 times the
virus power passes, worst ``u_tracker1`` VSS 22.99 mV (1.916%) against
24 mV, as on top-r17.

Flat timing of both final netlists fails on one endpoint: hold at the fast
corner reads -0.006 ns (TNS -0.006 ns) in every mode, at
``u_strain_buffer/gen_port[1].entry_q[38]``, whose data comes from
``u_tracker1``'s ``u_result_port.strain_bank`` register through the
partition's output buffer, and whose clock comes through the strain
buffer's gated write clock. The next endpoints of the same port read
+0.002 and +0.006 ns. The top's sign-off on the partition's views reads
+0.036 ns for hold, and the top's flow repairs hold on those views only.
Setup passes flat in every mode and corner (+0.045 ns slow in func and
mbist, +0.543 ns in shift, +1.012 ns in capture). top-r17 read +0.003 ns
flat at the fast corner. The miss is not repaired.

Not done
========

The top's full sign-off run with ``--record`` on top-r18, the kit's extra
DRC rules included (about four and a half hours on top-r17), was not run,
so the top's row of ``runs/signoff.csv`` still holds top-r17's figures and
the release run of top-r18 fails its record check. ``make signoff`` from a
clean checkout was not run at this commit. The strict antenna check was not
run on top-r17's GDS.
