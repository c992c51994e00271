==============================================================================
Reset domains of the clock crossings
==============================================================================

Release 1.0 (commit ``47d18ce``) had three places in ``cfg_cdc`` and
``pulse_sync`` where a flop cleared by one reset fed, through logic, a flop
that this reset does not clear. Each shows only when one reset is asserted
alone, and only with real clear-to-output delays, so neither the sign-off
bench nor any zero-delay netlist run could find it.

Causes
======

The event and BIST start synchronizers made their output pulse as the XOR of
the toggle synchronizer's last stage and ``dst_seen_q``, both cleared by the
destination reset. At rest after an odd number of events both hold 1. A
reset of the destination side alone clears them with some skew, and the XOR
is 1 for that skew. The events' destination reset is the core reset on
``hclk``, while IRQ_STATUS and ``irq`` follow the AHB reset alone, so a core
reset could set an IRQ_STATUS bit. The BIST start's destination reset is the
AHB reset on ``clk``, while the BIST controller follows the core reset alone,
so an AHB reset could start a BIST run that nobody requested.

The configuration start was ``cfg_wait_q & ~(cfg_req_q ^ cfg_ack)``. The AHB
reset clears the request and the acknowledge synchronizer and sets
``cfg_wait_q``, so the start was 1 throughout the reset, and the hold
register (no reset, behind a clock gate on the start) reloaded the
registers' reset values on every ``hclk`` edge, while the ``clk`` side could
still be loading the core configuration from it for the transfer in flight.

The ``hclk`` copy of the core status was cleared asynchronously by the core
reset on ``hclk``, while ``hrdata_q`` and ``cfg_wait_q``, which only the AHB
reset clears, read it.

Fix
===

Commit ``cf72077``:

- The output pulse of ``pulse_sync`` leaves from a flop cleared by the
  destination reset. A reset can only clear it, so it never makes a pulse.
- The configuration start is a flop, ``cfg_start_q``, that the AHB reset
  clears and that stays low for two ``hclk`` edges after the release, until
  the acknowledge synchronizer shows the ``clk`` side again. The hold
  register therefore keeps the word in flight through the reset, and the
  reset values go by a new transfer once the one in flight is acknowledged.
  The status request is loaded from a flop in the same way.
- The status copy has no reset. It takes the reset status on every ``hclk``
  edge while a two-flop synchronizer of the core reset on ``hclk`` says that
  the core is in reset, and keeps its value through an AHB reset alone. The
  ``hclk`` side therefore sees a core reset from the third rising edge of
  ``hclk`` after the assertion, or the fourth when the synchronizer's first
  stage resolves late.

Test
====

The reset-domain testbench (``tb/rdc``, Icarus) reaches inside the design on
purpose: it holds one flop of a pulse synchronizer at its value from before
the reset for a few nanoseconds after the assertion, across an edge of the
destination clock, and it loads a mixed word into the core configuration
wherever the hold register changes within 0.2 ns of a load. Each emulation
is checked to have taken effect. ``make rdc-release-1.0`` runs it on the top
RTL of commit ``47d18ce``, ``make rdc`` on the current RTL.

The results of the first six tests are listed below (logs
``build/rdc/rtl`` and ``build/rdc_release_1_0.log``).

================= ================================================== ==================
Test              47d18ce                                            cf72077
================= ================================================== ==================
``event_seen``    IRQ_STATUS becomes 2 and ``irq`` rises, no event   pass
``event_toggle``  as above, with the toggle stage held               pass
``start_seen``    BIST controller leaves idle (state 1, busy 1),     pass
                  STATUS 0x00000004 after ``hresetn``
``start_toggle``  as above, with the toggle stage held               pass
``cfg_transfer``  83 of 140 reset points move the hold register      pass, 160 points
                  under a request, 4 give a configuration that is    (the transfer is
                  not whole (for example 0x00c0809080b06)            one cycle longer)
``status_copy``   status copy changes away from an ``hclk`` edge,    pass
                  at all 5 points
Total             0 passed, 6 failed                                 6 passed, 0 failed
================= ================================================== ==================

With only the old ``pulse_sync`` the four pulse tests fail, and with only the old
``cfg_cdc`` ``cfg_transfer`` and ``status_copy`` fail.

The sign-off bench needed one change: under ``rst_n`` a BIST request written
just before the assertion is now already crossing when the ``hclk`` side sees
the reset, and is dropped, which the interface chapter allows. A request
written once STATUS shows the core reset is held over it and judged after
the release (run ``reset_cross``). The bench's twelve runs pass, as do
coverage (lines 99.76%, branches 99.26%) and mutants (26 of 30 and 16 of
20; none of the mutants drawn in ``cfg_cdc`` or ``pulse_sync`` survives) in
``signoff run --only design,bench,coverage,mutants`` on the top.

Minimum reset length
====================

Since the ``hclk`` side now sees a core reset only from the third ``hclk``
edge after its assertion, a BIST request written in the first edges is
still sent to the core. Counting the synchronizers with a late resolution
each, it can reach the BIST controller up to 5 ``hclk`` plus 4 ``clk``
cycles after the assertion, and the controller leaves reset 2 to 3 ``clk``
cycles after the release, so the reset must last at least 5 ``hclk`` plus 2
``clk`` cycles or the request is judged after the release against the
core's reset configuration (CTRL.ENABLE 0), and accepted. Release 1.0's
minimum, the larger of 8 ``clk`` and 4 ``hclk`` cycles, covers that only
while ``hclk`` is faster than 1.5 ``clk`` periods. Each reset's minimum is
now 8 ``clk`` plus 5 ``hclk`` cycles (116.7 ns at the nominal clocks).

The seventh test, ``bist_in_reset``, writes the request on each ``hclk``
edge 0 to 12 after the assertion of a minimum-length ``rst_n``, at five
phases, both parities of the configuration toggle and with two
synchronizers forced to resolve one edge late in half of the points:

============================== ======== ============= ====================
Clocks                         Points   Dropped       Held and refused
============================== ======== ============= ====================
``clk`` 8.333 ns, ``hclk`` 10  260      56            204
``clk`` 8.333 ns, ``hclk`` 25  288      90            198
============================== ======== ============= ====================

No point started a BIST run. The closest drop met the controller 5.0
``clk`` cycles before its release at the nominal clocks and 9.0 at
``hclk`` 25 ns. With the core reset cut to about three ``hclk`` cycles in a
scratch copy, a request met the core after the release and started a run,
which the test failed. On release 1.0 the test passes, since its status
copy took the core reset at once.

What stays
==========

An asynchronous reset that falls within a flop's setup and hold window of a
sampling edge can still leave that flop metastable, and a word sampled in
that window can hold some bits from before the reset. After the fix this
needs the assertion to meet one particular edge (a pulse being delivered, a
hold register being loaded, a status snapshot being taken), within the
reset tree's skew, and no longer a window of cycles. No simulation here
covers it.
