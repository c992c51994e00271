==============================================================================
SRAM power added for the IR analysis
==============================================================================

.. sectnum::

Runs ir-r1 and ir-r2. The power virus (``+test=virus``) cannot keep every
SRAM port busy, so the IR analysis adds to each macro its full-duty power
less the lowest virus power that any instance of that macro draws. This
record gives both figures at the typical corner (1.20 V, 25 C) and the
resulting ``power.macro_mw`` of each macro type. The instance figures come
from the gate-level virus run of ``flow/check/ir_instances.sh`` and must be
derived again on the final databases, since they follow the layout's
netlist.

Full duty
=========

The typical Liberty gives each port's access energy as the internal power
of its clock pin, under the enables of the cycle. Pin and leakage power are
left out of the full-duty figure; leakage is 0.32 uW (2P) and 0.20 uW (1P).
Full duty is taken at 120 MHz, as follows.

================================= ===================================== ============ ===========
Macro                             Access each cycle                     Energy (pJ)  Power (mW)
================================= ===================================== ============ ===========
RM_IHPSG13_2P_512x32_c2_bm_bist   write on A (``MEN WEN !REN``)         42.3165
RM_IHPSG13_2P_512x32_c2_bm_bist   read on B (``MEN !WEN REN``)          36.0099
RM_IHPSG13_2P_512x32_c2_bm_bist   both, one write and one read          78.3264      9.40
RM_IHPSG13_1P_512x32_c2_bm_bist   write with read (``MEN WEN REN``)     47.6101      5.71
================================= ===================================== ============ ===========

The single port of the 1P macro can carry one access a cycle. Its costliest
access, a write that also reads the written word, is taken as full duty. A
plain write (42.3165 pJ) would give 5.08 mW, so the chosen figure is the
upper one.

Virus power of each instance
============================

Power is computed by OpenSTA inside OpenROAD from the typical Liberty, the
placement-estimated wire load and the activity of each instance over the
virus run's power window (26,882 to 293,439 ns, from ``FIGURE
power_from_ns`` and ``power_to_ns``). The activity file annotates every
pin of each partition instance and of the top. Run ir-r1 read the
partition's clock-tree database (``4_cts.odb``) with estimated wires and the
top's placed database (``3_place.odb``). Run ir-r2 read the routed partition
(``6_final.odb`` with its extracted ``6_final.spef``) and the top after global
routing (``5_1_grt.odb``), each with its own gate-level virus run. Both runs
gave the same macro figures to 0.1 uW, since a macro's power follows its pins'
activity and hardly its wires.

The table lists each 2P macro in microwatts.

=========== ============= ============= ============= =============
Instance    ``u_pre_lo``  ``u_pre_hi``  ``u_post_lo`` ``u_post_hi``
=========== ============= ============= ============= =============
u_tracker0  461.1         658.9         483.7         693.7
u_tracker1  522.8         594.1         557.2         623.4
u_tracker2  590.0         526.9         631.9         547.9
u_tracker3  672.7         478.9         706.5         510.5
=========== ============= ============= ============= =============

The two 1P macros of the top draw 16.5 uW (``u_seed_buffer``) and 18.5 uW
(``u_strain_buffer``).

Result
======

The lowest instance sets each adder, which the next table gives.

================================= ============ =============================== =================
Macro                             Full (mW)    Lowest virus power (mW)         ``macro_mw``
================================= ============ =============================== =================
RM_IHPSG13_2P_512x32_c2_bm_bist   9.40         0.461, u_tracker0 ``u_pre_lo``  8.94
RM_IHPSG13_1P_512x32_c2_bm_bist   5.71         0.017, ``u_seed_buffer``        5.70
================================= ============ =============================== =================

The next table gives the power that the IR analysis then carries.

======== ============================ ============================ =============
Run      Partition, virus (mW)        Partition, with adders (mW)  Die (mW)
======== ============================ ============================ =============
ir-r1    42.0 to 43.1                 77.7 to 78.9                 334.3
ir-r2    46.2 to 47.4                 81.9 to 83.2                 363.8
======== ============================ ============================ =============

The top's own cells draw 9.8 mW (ir-r1) and 22.2 mW (ir-r2, with its clock
tree). Sign-off's power check of the partition alone reads 42.8 mW for the
same routed layout, in line with ir-r2's instances at their wire loads.

Caveat
======

OpenSTA weighs a clock pin's state-dependent energy by the product of the
enables' probabilities, as if they were independent, while a macro's
``MEN`` and ``REN`` rise together. For ``u_tracker0/u_pre_lo`` the activity
file gives ``A_WEN`` high 4.8% of the window and ``B_REN`` high 31.2%,
which at the Liberty's energies is 1.59 mW; OpenSTA reports 0.46 mW. The
adder is therefore larger than the duty alone would make it, and every macro
is analysed at 9.40 to 9.65 mW (2P), at or above full duty. The count is
conservative by at most the spread between instances, 0.25 mW per macro.

Not checked
===========

The top was not yet routed or extracted in either run. Sign-off's power
check of the partition reports 1.97 mW for its four macros, close to
u_tracker0's 2.30 mW here, which suggests that it shares the independence
assumption; this has not been confirmed, so ``macro_mw`` must be derived
again from the run that sign-off judges.
