==============================================================================
Mayenne-SET design review
==============================================================================

.. sectnum::
   :prefix: 6.

The plan of Mayenne-SET was reviewed against the requirements before design
work began. The review worked concrete cases through the plan, recomputed its
budgets and reported only faults that it could show with a failing case. Rows 1
to 13 are its findings. A second review of the specification found the cases
in rows 14 to 19. A review of the reset domains and test modes of release 1.0
found rows 20 to 23, and row 24 was found in the configuration handshake
after those fixes. Every fix below is in the specification as it stands,
and no requirement was eased.

A finding is serious when it gives a wrong result, lost data, a hang or a
failed sign-off check, and minor when it gives a wrong figure or fails only in
a rare case. The last column names the bench run (by its test name) or the
sign-off check that covers the case. A row stays marked planned until its run
or check has passed on the design; "passes" means that the run passed on the
RTL of commit 36f23d8.

Findings
========

The findings are listed below with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by (status)
   * - 1
     - The write-behind guard followed the current lag. A window that ends
       on a high lag with poor quality let the writer run ahead, and the next
       window, seeded laterally at a large negative lag, read post samples
       that already held the next line. Two passes that each step down by
       three fail in the same way.
     - serious
     - The guard depends only on the window start and the search range, and
       every lag is clamped to plus or minus R (*Mayenne-SET tracker
       partition*, 3.3.1).
     - Assertion that no read returns an overwritten sample, in every run.
       ``phantom`` at full input rate with displacements near both ends of
       the search range, against the model (passes).
   * - 2
     - Post-line reads wrapped at the ends of the line. Window 62 at lag +1
       read sample 1024 from address 0, which held the next line, and window 0
       at a negative lag read the tail of the current line.
     - serious
     - The post address is range-checked, and samples outside 0 to 1023 enter
       the sums as zero (*Mayenne-SET tracking arithmetic*, 2.1).
     - ``phantom`` with large displacement at both ends of the line and
       ``passes`` (case ``passes1``) with the lag clamped at both ends of the
       range, against the model. Assertion on the read address range
       (passes).
   * - 3
     - The next window's seed depends on the quality test, but the quality
       was computed beside the loop, so the loop would have had to wait for
       it.
     - serious
     - A divide-free quality test on 16-bit mantissas runs inside the loop
       and shares its products with the quality unit (*Mayenne-SET
       specification*, 1.3).
     - ``virus`` with early exit off, ``window_cycles`` at most 140.
       ``passes`` (cases ``passes1`` and ``early``) and ``phantom`` with a
       decorrelated window that must fall back to the lateral seed, against
       the model (passes).
   * - 4
     - The first group of a frame read seed banks that had never been
       written. After reset its lag was unknown in simulation and arbitrary
       in silicon, and later frames took the far edge of the previous frame
       or the March data left by BIST.
     - serious
     - A frame start restarts at group 0, slot 0, and lines of group 0 start
       from INIT_LAG. Seed validity is kept for each bank and slot (row 14).
     - Four-state simulation with no unknown control output after reset.
       ``frames`` with a frame after reset, after another frame and after a
       BIST run, against the model (``frames`` passes, four-state simulation
       planned).
   * - 5
     - A flop on every AHB-Lite input made zero-wait reads impossible, because
       the data-phase flops could not see the address phase.
     - serious
     - Outputs come from flops, and the address-phase inputs are decoded into
       the data-phase flops, which leaves 5.7 ns for the decode.
     - ``ahb`` with back-to-back reads and writes, zero wait states and IDLE
       transfers (passes). Sign-off timing on the AHB-Lite ports (planned).
   * - 6
     - Registering ``scan_en``, ``test_mode`` and ``rst_n`` at the ports put
       them on the scan chains, so shifting toggled the scan enable and fired
       resets in mid-shift.
     - serious
     - Clocks, resets, ``scan_en``, ``test_mode`` and the scan ports are never
       registered.
     - Scan shift simulation through every chain of both levels on the final
       netlists (planned).
   * - 7
     - A core reset cleared the through bus, which has no ready, so beats
       from the beamformer were lost during and after the reset.
     - serious
     - The through bus flops have no reset, and the bus runs through a core
       reset.
     - ``reset_core`` with ``rst_n`` alone in mid-traffic, checking every
       through-bus beat, and ``reset_min`` with the minimum resets alone and
       together (passes).
   * - 8
     - BIST could start with traffic running. ``BIST_EN`` rose during
       accesses, the macros ignored their functional ports while
       ``s_iq_tready`` stayed high, and March data left on ``m_strain``.
     - serious
     - A start is accepted only while the tracker is disabled and idle, and
       is otherwise refused with a flag. ``BIST_EN`` comes from one flop with
       every ``MEN`` low for a cycle on each side of its edges. The seed banks
       and the strain buffer are cleared after a run.
     - ``bist`` with a request in mid-frame, refused with no data lost, and a
       frame after a run (passes). Memory BIST on the final netlist (planned).
   * - 9
     - Every SRAM input failed hold. The macros need 0.85 to 1.07 ns of hold
       at the slow corner against about 0.37 ns of clock to output from the
       launching flop, a slack near -0.7 ns on some 300 pins of each macro.
     - serious
     - Every macro clock pin, functional and BIST, is clocked 0.8 to 1.0 ns
       early at the slow corner (*Mayenne-SET specification*, 1.9.3).
     - Sign-off timing, hold at the slow and fast corners in all three modes
       on every macro input (planned).
   * - 10
     - Adding full-duty macro power on top of the simulated power counted the
       simulated SRAM power twice, about 20% high at the virus's duty.
     - serious
     - The added power is the full-duty power less the lowest simulated power
       of any instance of the same macro, derived with the run
       (*Mayenne-SET specification*, 1.8).
     - Sign-off power and IR at both levels, with the derivation in the run
       record (planned).
   * - 11
     - The tail of a line did not fit. The guard leaves the last 32 + R +
       GUARD samples of the next line to be written after the current line
       ends, and the plan had not counted them.
     - minor
     - The tracker starts a line once its first window is written and stalls
       only if it reaches the writer. Both pointers carry the line parity.
     - ``virus`` with ``line_cycles`` at most 8,820, and the assertion that
       the tracker never reads an unwritten sample (passes).
   * - 12
     - BIST done could be set before the last compare reached the fail
       flags, so a fault at the last address read passed.
     - minor
     - Done waits until the compare pipeline has drained.
     - ``ahb``, which ends with a BIST run against a stuck-at fault in the
       last address the March reads and checks the exact fail flags (passes).
       A sign-off fault entry is not written yet.
   * - 13
     - The spine macros could not face the spine's centre line, because
       191 um is more than half of the 260 um spine.
     - minor
     - Each macro's pins face one partition row across a strip of about
       69 um, kept for pin escape and capture flops, and the through bus
       crosses the macros on Metal5 (*Mayenne-SET specification*, 1.7.3).
     - Floorplan check of macro orientation and keep-outs. Top-level global
       route with no overflow (planned).
   * - 14
     - A frame start cleared the seed valid flags, so lines of the previous
       frame that were still being tracked lost their lateral seeds.
     - serious
     - Each line carries a first-group tag, and validity is kept for each bank
       and slot as a count of the windows that its latest line has written.
       A window-0 write restarts the count, and a frame start clears nothing (*Mayenne-SET tracker partition*, 3.2.2, and
       *Mayenne-SET tracking arithmetic*, 2.8).
     - ``frames``, whose second frame starts while the lines of the first are
       still tracked, against the model (passes).
   * - 15
     - A window with no signal passed the quality test, since 0 >= 0, and
       seeded the window below it.
     - serious
     - The test fails and the quality is 0 when either energy is zero, and
       the strain value is 0 when the fit's denominator is 0 (*Mayenne-SET
       tracking arithmetic*, 2.5, 2.6 and 2.9).
     - ``phantom`` with a region of zero samples, against the model (passes).
   * - 16
     - After a core reset in mid-line, the rest of the interrupted line was
       taken as a new line, so the stream stayed misaligned and could hang.
     - serious
     - After a core reset, beats are discarded until one with ``s_iq_tuser``
       (*Mayenne-SET interface*, 4.1).
     - ``reset_core`` with ``rst_n`` in mid-line while the DMA goes on, then
       the realigned next frame against the model (passes).
   * - 17
     - Nothing stopped a partition from overwriting strain values that had
       not yet been sent.
     - serious
     - A partition writes a value only into a free slot. It sends the next
       value only after ``strain_done``, with one value outstanding, and the
       banks alternate with every group across frames (*Mayenne-SET
       interface*, 4.2 and 4.3, and *Mayenne-SET tracker partition*,
       3.2.4).
     - ``backpressure`` with output stalls longer than two groups of lines,
       every value checked against the model (passes).
   * - 18
     - An AHB-Lite read directly after a write to the same register returned
       the old value.
     - minor
     - The write data is forwarded into the read data flop (*Mayenne-SET
       interface*, 4.5).
     - ``ahb`` with a read in the cycle after a write to the same register
       and after a clear of IRQ_STATUS (passes).
   * - 19
     - An AHB reset in mid-traffic was given two configuration rules that
       contradicted each other.
     - serious
     - Each partition takes the configuration at its line start, so lines in
       progress finish with their own and the reset values apply from the
       next line (*Mayenne-SET interface*, 4.1 and 4.5.2).
     - ``reset_ahb`` with ``hresetn`` alone while four lines are in progress,
       against the model (passes).
   * - 20
     - A core reset alone could raise an event. The event synchronizers'
       output was the XOR of two flops that the core reset clears with
       skew, and IRQ_STATUS, which only the AHB reset clears, could take
       that skew as an event (``irq`` rises with no event).
     - serious
     - The synchronizer's output pulse is a flop cleared by its own reset
       (*Mayenne-SET interface*, 4.1.1).
     - ``tb/rdc`` tests ``event_seen`` and ``event_toggle``, with one flop's
       clear delayed across an ``hclk`` edge (pass; both fail on release
       1.0).
   * - 21
     - An AHB reset alone could start a BIST run that nobody requested, by
       the same skew in the BIST start synchronizer, whose consumer only
       the core reset clears.
     - serious
     - As in row 20 (*Mayenne-SET interface*, 4.1.2).
     - ``tb/rdc`` tests ``start_seen`` and ``start_toggle`` (pass; both fail
       on release 1.0).
   * - 22
     - An AHB reset during a configuration transfer reloaded the hold
       register while the ``clk`` side was loading the core configuration
       from it, so the core could take a mix of the written word and the
       reset word.
     - serious
     - The transfer start is a flop held low in the AHB reset and for two
       ``hclk`` edges after the release. The status copy, read by
       registers of the AHB reset, changes only on ``hclk`` edges
       (*Mayenne-SET interface*, 4.1.2 and 4.5.2).
     - ``tb/rdc`` tests ``cfg_transfer`` (``hresetn`` every 5 ns over a
       transfer) and ``status_copy`` (pass; both fail on release 1.0).
   * - 23
     - Scan capture was timed by no mode. With ``test_mode`` 1 the reset
       pins drive every clear directly and the test muxes are live, so
       capture patterns could fail on good silicon.
     - serious
     - A capture mode at both levels, with the resets timed as tester
       inputs (*Mayenne-SET specification*, 1.5, and *Mayenne-SET
       integration notes*, 5.5 and 5.6).
     - Sign-off ``slack`` in mode ``capture`` at every corner, both levels
       (pass: tracker-r41 setup +22.19 ns, top-r16 +1.041 ns slow, hold
       +0.043 and +0.032 ns fast).
   * - 24
     - A configuration request stayed pending through a core reset, which
       clears only the ``clk`` side of the handshake. After the release
       the core first took the word sent before the reset (CTRL.ENABLE 1
       written 0 during the reset let beats in), and writes made during
       the reset arrived one handshake later.
     - serious
     - The ``hclk`` side clears its request on the synchronized core reset
       and starts the first transfer once the core runs, with the
       registers as they are then (*Mayenne-SET interface*, 4.1.1 and
       4.7).
     - ``tb/rdc`` tests ``cfg_enable_in_reset`` and ``cfg_fields_in_reset``
       (pass; both fail on commit e7760f4 and on release 1.0), bench run
       ``reset_cross`` (pass).
