==============================================================================
Partition size at first synthesis
==============================================================================

Runs tracker-r1-ripple, tracker-r2-booth and tracker-r4-split-prefix.

Cause
=====

The first synthesis of ``mset_tracker`` at ``LAGS = 2`` (flat, ABC area
script, the flow's default Kogge-Stone adder map) gave far more cells than
the plan's 16,500:

.. code-block:: text

   108318 1.92E+06 cells
   Chip area for module '\mset_tracker': 1921545.289600

Of these, 54,934 are buffers that ABC inserts and the floorplan removes, so
the logic is 53,384 cells and 698,088 um2. Sign-off's size check allows 1.5
times the planned 33,000 cells, 49,500 logic cells, so this netlist fails
it. The multipliers dominate: two complex multiply-accumulators (eight
16 x 16 products), four squarers, the quality test's products and the
strain fit's products.

Fix
===

Radix-4 Booth multipliers (``synth -booth``) halve the partial products.
Without the prefix-adder map the adders become ripple chains, which cost
about 3.5 ns at the slow corner (run tracker-r3-split), so the map stays.

=============================== ============ ============= ================
Synthesis                       Logic cells  Buffers       Std-cell area
=============================== ============ ============= ================
default map (r1)                53,384       54,934        698,088 um2
Booth, ripple adders (r2)       40,060       42,210        560,021 um2
Booth and prefix adders         45,416       47,547        599,030 um2
Booth, prefix, split products   47,973       50,334        626,998 um2
=============================== ============ ============= ================

The last row is the built configuration, within the 49,500-cell bound.

Squarers
========

The partition came to 51,068 logic cells once the operand copies were in,
over the bound. The energy accumulator's four sample squares were each two
general 16 x 8 Booth products joined in the sum stage, and the quality
test's mantissa square used its shared 16 x 16 multiplier. A squarer sums
only its own partial products, about half the rows, with each neighbour
pair folded into the diagonal. Its output is exact in 31 bits. The
accumulator also zeroes its old value on the first sample instead of
choosing between two adders.

=============================== ============
Synthesis                       Logic cells
=============================== ============
before                          51,068
energy squarers                 49,431
and the quality squarer         48,555
and the folded diagonal         48,446
and the accumulator form        48,009
=============================== ============

The bench passed all runs with ``line_cycles`` and ``window_cycles``
unchanged, and every partition output was cycle-equal to the previous RTL
over all runs. Each squarer was checked against all 65,536 inputs. The
register-name change in the strain fit and the CORDIC that followed moved
the count to 48,574, from ABC's mapping of the flat netlist rather than
from the change itself (each change alone gives 48,469 and 48,495).

LAGS decision
=============

The requirements accept 1 to 3 lags per pass and state that one lag costs
about a third more cycles per window. At the plan's 138 cycles a three-pass
window with one lag would need about 184 cycles, over the 140-cycle bound,
and a line about 11,600 cycles, over the 8,820-cycle goal. Three lags add
a third multiply-accumulator and a second bracket test. ``LAGS = 2`` is the
smallest setting that meets the throughput goals, so it is kept. It comes
to about 48,000 logic cells per partition, nearly three times the plan's
estimate of 16,500, which assumed far fewer cells per multiplier. The
estimate is not met, and the outline follows the measured area.

Not checked
===========

No gate-level simulation or equivalence check has been run on these
netlists yet.
