==============================================================================
Repeatability of the routed partition
==============================================================================

.. sectnum::

A clean clone at commit ``2798ed4``, built with ``make gds-tracker
views-tracker``, was compared with run tracker-r12. Synthesis, placement and
the abstract came out bit for bit the same, but the routed netlist did not.
tracker-r12 was built from tracker-r11's placement with the flow of
``0d5b23e``, partly by ORFS commands issued by hand.

Comparison
==========

Every database of the two trees was compared by its checksum, and the tree
stage was also written out as Verilog and DEF in a scratch session. The
table gives the first 12 digits of each MD5 sum.

============================ ============== ============== =========
Stage                        tracker-r12    clone          Result
============================ ============== ============== =========
``1_synth.odb``              ba31f8d65a81   ba31f8d65a81   same
``2_floorplan.odb``          7190b4c017e3   7190b4c017e3   same
``3_3_place_gp.odb``         8612d78d6f7d   8612d78d6f7d   same
``3_place.odb``              0ae831bccfdb   0ae831bccfdb   same
``4_cts.odb``                e20ee8b0f6cf   5059de5ef444   differs
``4_cts``, Verilog           b6c363a3a6a7   d1975d3decbe   differs
``4_cts``, DEF               4b7e72708b9e   0d0097fe00cd   differs
``5_1_grt.odb``              2e962c51919f   0e99c3e6eb1c   differs
``5_2_route.odb``            b844872cd711   569a9fe2ff00   differs
``6_final.v``                0eda7b2c5bed   48fa740c1fb4   differs
``mset_tracker.lef``         832d633dcd30   832d633dcd30   same
============================ ============== ============== =========

The clone builds no ``3_6_place_repair_timing.odb``, because the tree stage
reads ``3_place.odb``. Both trees ran every stage from synthesis to finishing on 8 threads.

Where it diverges
=================

The tree stage is the first that differs. Its placement and connectivity
are the same, and its two logs match line for line except for run times.
The DEF differs in one line, the order of the four SRAM leaf buffers on the
early branch's trunk:

.. code-block:: text

   tracker-r12  - sram_clock_trunk ( u_sram_clock_u_post_lo_u_macro A ) ( u_sram_clock_u_pre_lo_u_macro A )
                                   ( u_sram_clock_u_post_hi_u_macro A ) ( u_sram_clock_u_pre_hi_u_macro A ) ...
   clone        - sram_clock_trunk ( u_sram_clock_u_post_hi_u_macro A ) ( u_sram_clock_u_pre_hi_u_macro A )
                                   ( u_sram_clock_u_post_lo_u_macro A ) ( u_sram_clock_u_pre_lo_u_macro A ) ...

The Verilog differs only in the order of two leaf nets among the wires. The
leaf cells and nets were created in another order, so they hold other
database indices. Global routing sees them in that order and differs from
its first report on:

.. code-block:: text

   tracker-r12  [INFO GRT-0197] Via related to pin nodes: 349711
   clone        [INFO GRT-0197] Via related to pin nodes: 349710

From there the two runs part further. Antenna repair found 208 against 207
violations and put in 219 against 218 diodes, and global route ended at
-0.46 ns in both, TNS -9.85 ns against -9.91 ns.

Cause
=====

``flow/common/early_clock.tcl`` orders the SRAMs before it builds their
leaves with ``lsort -unique`` on the instance handles. A handle's text
holds the object's address, byte by byte from the lowest (for example
``_50ad124545560000_p_odb__dbInst``), so the sort follows where the
instances lie on the heap. That shifts with the size of the environment,
which holds the work folder's path in many variables. tracker-r12 was built
under another work folder than the clone.

The other suspects were ruled out. tracker-r12's tree stage read a
placement bit for bit the same as the clone's, and its commands and
messages are the clone's. Between ``0d5b23e`` and ``2798ed4`` the flow
changed only in the routed repair, which is not run, and in the top's
scripts. Both trees used 8 threads, and the tree stage repeats on 2 threads
(`Runs of the tree stage`_). No time stamp is written into the databases.

Fix
===

The SRAMs must be sorted by name:

.. code-block:: tcl

   set names [lsort -unique [lmap entry $::parked_sram_clocks { [lindex $entry 0] getName }]]
   set srams [lmap name $names { $block findInst $name }]

No other flow script sorts handles. ``flow/mset_top/route_fix.tcl`` sorts
net names, which is safe.

Runs of the tree stage
======================

The tree stage was run from the same ``3_place.odb`` in scratch work
folders at 2 threads, with the flow of ``2798ed4`` and with the fix in a
copy of it. One padding variable changed the size of the environment. For
runs c to g, a short session in the same environment stopped once the SRAM
clocks were parked and printed the order that the handle sort gives. The
table gives each run's checksums of Verilog, DEF and database, and the run
whose database it reproduces.

==== ======= ============ ====================================== ============== ============== ============== =============
Run  Flow    Padding (B)  Handle order                           Verilog        DEF            ``4_cts.odb``  Same as
==== ======= ============ ====================================== ============== ============== ============== =============
a    as is   0            not probed                             d1975d3decbe   0d0097fe00cd   5059de5ef444   clone
b    as is   20,000       not probed                             d1975d3decbe   0d0097fe00cd   5059de5ef444   clone
c    as is   0            pre_hi, post_hi, pre_lo, post_lo       b6c363a3a6a7   4b7e72708b9e   e20ee8b0f6cf   tracker-r12
d    as is   24           pre_lo, post_lo, pre_hi, post_hi       d1975d3decbe   0d0097fe00cd   5059de5ef444   clone
fa   fixed   0            not probed                             caa61d86409d   acea8f4d137c   e1d44fc8f008   fa
fb   fixed   20,000       not probed                             caa61d86409d   acea8f4d137c   e1d44fc8f008   fa
e    fixed   0            pre_hi, post_hi, pre_lo, post_lo       caa61d86409d   acea8f4d137c   e1d44fc8f008   fa
g    fixed   24           pre_lo, post_lo, pre_hi, post_hi       caa61d86409d   acea8f4d137c   e1d44fc8f008   fa
==== ======= ============ ====================================== ============== ============== ============== =============

Runs c and d differ only in 24 bytes of environment and reproduce
tracker-r12 and the clone respectively, from the same input and flow. With
the fix, runs e and g in those two environments give the same database,
and so do fa and fb, whose work folder had another path length. The tree
stage took 3.7 to 4.3 minutes on 2 threads.

The flow of the record "Partition closure runs" then built the partition
twice with the fix: tracker-r15 from ORFS's own targets with the floorplan
settings given on the command line and the tree stage on 4 threads, and
tracker-r16 by ``make`` from a clean build folder on 8 threads. Both tree
databases (4_1_cts.odb) have the md5 sum ac65205a1dcb85275986a5a6a89d96b4,
and their netlists and DEF match.

Not checked
===========

- Whether global routing repeats on the same tree database. The stage takes
  about 6 minutes on 8 threads, with 12 to 14 minutes of processor time in
  pin access alone, and was not run twice.
- Detailed routing, filling and the views on a fixed tree database.
- Global routing and the stages after it on tracker-r15 and tracker-r16.
- Orders that depend on addresses outside the flow scripts, in OpenROAD
  itself.
