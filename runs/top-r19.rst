==============================================================================
Partition views with ideally driven ports, and hold against flat timing
==============================================================================

.. sectnum::

top-r19 is the top built by ``make gds-top`` on tracker-r41 at commit
``e8732db``, from an empty build folder. The partition's database is
tracker-r41's, byte for byte (SHA-256 of ``6_final.odb`` ``a42db2c8...``,
as in the hand-off manifest); its Liberty views are written anew, without
the SDC's driving cell.

The fault
=========

Flat timing of both final netlists with sign-off's parasitics failed hold
at the fast corner on top-r18, in every mode: -0.006 ns at
``u_strain_buffer/gen_port[1].entry_q[38]``, launched in ``u_tracker1`` by
``u_result_port.strain_bank`` (run record "Antenna ratios in the GDS, with
the partitions' and SRAMs' own metal"). The top's sign-off read +0.036 ns
on the partition's views, and the top's routed repair, which times the
partitions by the same views, stopped there. So the views read hold at that
endpoint 0.042 ns better than the flat netlists did.

Separately, ``make gds-top`` from an empty build folder stopped in the
routed repair (``eco_post.tcl``), which reads the partition's typical view:
that view was no prerequisite of the stage, and only ``make signoff``'s
partition step had built it.

Cause
=====

``flow/common/views.tcl`` wrote each view after reading the partition's
SDC, whose ``set_driving_cell -lib_cell sg13g2_buf_4`` applies to every
input, the clock port included. ``write_timing_model`` counts a port's
driving cell into every arc. The session then gave ``set_drive 0`` to
every input, meant to drive the ports ideally, but that takes no driving
cell off: the partition netlist timed with ``set_drive 0``, with
``set_input_transition 0`` on ``clk``, with both or with neither gives the
same 0.039 ns of ``sg13g2_buf_4`` delay into the clock port's 0.105 pF at
the fast corner, and 0.066 ns of slew. Every clock-to-output arc of the
view carried that delay and the slower clock tree that the slew gives. At
the top, the top's own tree drives the pin, so the views read every path
from a partition to the top late, and hold on it better than it is.

The views' extraction is not the cause: sign-off's extraction of this kit
is the flow's rules at 1.12 and 0.88 times the capacitance, as the views'
is.

The change
==========

Commit ``e8732db``: the views' session skips the SDC's
``set_driving_cell`` (counted, FLW 712; a view stops with FLW 711 if the
SDC sets none). Commit ``a718b1b`` does the same for the hand-off's timing
views. Commit ``b97a73f`` makes the typical view a prerequisite of the
top's routed repair stage, and ``flow/check/top_view_deps.sh`` (CI) fails
if ``make gds-top`` from an empty build folder does not build every view
that the top's flow reads; before the change it named
``mset_tracker_typ.lib``.

Two measurements come with it:

- ``flow/check/view_arcs.sh`` compares the view's clock-to-output arcs with
  the partition netlist's earliest arrival on the same extraction, per
  output, at given loads and clock slews at the pin (a measurement, no
  verdict). With the fast view of ``e8732db``, over 108 outputs
  (``runs/logs/tracker-r41-view-arcs-e8732db.txt``): with a sharp clock
  edge at the pin the arcs are at most 0.017 ns later than the netlist
  (median 0.005 ns); with 0.03 ns of clock slew, at most 0.005 ns later;
  with 0.08 ns, at least 0.014 ns earlier. The old view was 0.06 ns later
  on top of that (``disp_bank`` at 0.02 pF: 1.2973 ns, now 1.2371 ns).
- ``flow/check/view_hold.sh`` (``make signoff`` step ``view-hold``) times
  the top twice on sign-off's netlists and parasitics, in functional mode
  at both corners: flat, and with the partitions by their views
  (``flat_timing.sh --view-lib``). ``view_vs_flat.py`` fails if any top
  endpoint whose flat hold path starts in a partition reads more slack on
  the view than flat. Written dumps in ``tests/cases/view_vs_flat`` check
  it in CI.

Result
======

The partition rebuilt from RTL as tracker-r41 byte for byte. Its release
run (started at commit ``b97a73f``; it reads no view) reads **SIGNOFF
PASS**, 30 checks, record 18 of 18: setup +0.231 ns, hold +0.043 ns
(``runs/logs/tracker-r41-release-b97a73f.txt``).

``make gds-top`` built top-r19 in about 68 minutes. The routed repair's
first timing on the new views read hold -0.048 ns and repaired it to
+0.036 ns in one round, setup +0.155 ns. Antenna diodes: 1,253 at the
partitions (FLW 640), 308 at the SRAM inputs (FLW 641); global route found
92 violations and repaired them (108 jumpers on 86 nets, 6 diodes);
detailed routing left 33 nets, which the routed repair's antenna rounds
cleared (84 diodes, then 1). The DEF holds 1,652 ``sg13g2_antennanp``.

Flat timing of both final netlists (``flow/check/flat_timing.sh``, sign-off's
netlists and parasitics) passes in every mode at both corners:

=========== ================ ================ ================ ================
Corner      func             mbist            shift            capture
=========== ================ ================ ================ ================
slow setup  +0.155 ns        +0.155 ns        +0.523 ns        +1.007 ns
slow hold   +0.196 ns        +0.196 ns        +0.196 ns        +0.196 ns
fast setup  +2.312 ns        +2.312 ns        +2.634 ns        +2.847 ns
fast hold   +0.039 ns        +0.039 ns        +0.039 ns        +0.039 ns
=========== ================ ================ ================ ================

top-r18 read -0.006 ns flat at the fast corner and +0.045 ns of setup. The
worst flat hold endpoint is now inside a partition, the scan input of
``u_tracker2/u_quality.u_sqrt.remainder[12]`` (+0.039 ns; the partition's
own sign-off reads +0.043 ns). The worst top endpoint fed from a partition
reads +0.055 ns flat (``u_strain_buffer/gen_port[1].entry_q[8]``, from
``u_tracker1``), +0.048 ns on the views.

View against flat hold, fast corner, func, 204 top endpoints fed from a
partition within 0.3 ns: view minus flat slack from -0.169 to -0.007 ns,
median -0.048 ns (VIEW PASS). The same top timed with a fast view written
by the views script of ``b97a73f`` (driving cell in every arc) reads up to
+0.051 ns better than flat at 140 of those endpoints (VIEW FAIL).

The same check at the slow corner (6 endpoints within 0.3 ns): view minus
flat from -0.143 to -0.025 ns, VIEW PASS (``runs/logs/top-r19-view-hold.txt``).

The top's sign-off run with the release bars at commit ``e8732db``
(``runs/logs/top-r19-release.txt``) passes 30 checks, antennas, DRC
(without the kit's extra rules) and LVS among them, and fails only the
record, which holds top-r17's figures: 4,022 excepted endpoints against
4,018.

=================================== ==================== ====================
Figure                              top-r18              top-r19
=================================== ==================== ====================
Setup, func, slow                   +0.045 ns            +0.155 ns
Hold, worst corner (on the views)   +0.036 ns            +0.042 ns
Flat hold, fast                     -0.006 ns            +0.039 ns
IR drop, VDD / VSS                  1.247% / 1.164%      1.245% / 1.166%
Power, virus                        352.95 mW            352.74 mW
Cell area (um2)                     262,510              261,440
Wire length (um)                    2,620,500            2,616,700
Antenna nets (sign-off)             0                    0
Excepted endpoints                  4,020                4,022
Mutants, all / control              86.7% / 80%          86.7% / 80%
=================================== ==================== ====================

The project's own checks on top-r19 with tracker-r41
(``runs/logs/top-r19-checks.txt``): outline (10 of 10), TopMetal2 spacing
(102 wide shapes, 0 violations), four-state (10,400 values known in the RTL
and in the final netlists) and scan flush through 20 chains pass. The
strict antenna check of top-r19's merged GDS reads 0 items, none within
220, after 2,352 s (``runs/logs/top-r19-antenna.txt``). The IR drop of each
instance at 1.25 times the virus power passes, worst ``u_tracker1`` VSS
22.98 mV (1.915%) against 24 mV, after 3,803 s.

The layout picture is ``doc/images/mset_top_r19_routed.png``.

Not done
========

The top's full sign-off run with ``--record`` on top-r19, the kit's extra
DRC rules included (about four and a half hours on top-r17), was not run,
so the top's row of ``runs/signoff.csv`` still holds top-r17's figures.
``make signoff`` from a clean checkout was not run at this commit. The
hand-off views were not rebuilt from top-r19. The fast views' residual
error against the netlist with a sharp clock edge at the pin (up to
0.017 ns late) is left; on top-r19 the views read every partition-fed
endpoint within 0.3 ns worse than flat at the fast corner, and
``view-hold`` checks that on each layout.
