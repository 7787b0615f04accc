Onyx-CLU design review
======================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding below has a
failing case that was shown, the fix that went into the plan, and the test or
run that now covers it. Rows 1 to 9 come from the first review of the plan,
rows 10 to 14 from a second one. The status column says what the named test
or run showed on the design at W = 6, with the bench and mutation runs of
``signoff run --only lock,design,bench,mutants``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 28 18 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - Core at exactly twice rx. With a write-side full flag, the read pointer's
       round trip equals the whole depth of a 4-entry buffer, so every fifth
       word is lost as the phase drifts.
     - breaks function
     - The write side never stalls or checks full. The core side detects an
       overrun from the synchronized pointer lead and sets a sticky bit.
     - bench ``clock_ratio`` (2:1 drifting, rx 0.5% slow: no overrun) and
       ``rx_fast`` (rx 0.5% fast: overrun set)
     - passes
   * - 2
     - Link 2 framed one crossing later than link 0. With shared pointers
       every slot holds crossing X for row 0 and X - 1 for row 2, and clusters
       are split with no flag.
     - breaks function
     - Each link writes its own SRAM at the slot of its own crossing ID. A
       skew outside two crossings sets the link's skew bit.
     - bench ``link_skew`` (one link late by one crossing, one by three)
     - passes
   * - 3
     - rx reset held 16 crossings. The slot at write position minus 100 holds
       a crossing whose ID bits match the accepted one, so a wrong window
       passes. After a core reset an accept reads stale slots.
     - breaks function
     - Contiguous-crossing count since the last gap, ``l0_busy`` high until it
       covers the latency plus the window, window straddling a gap flagged.
     - bench ``rx_reset``, ``core_reset``
     - passes
   * - 4
     - At power-up a gate whose enable came up 0 stops its clock for the rest
       of reset, leaving random state in the gated region.
     - breaks function
     - Synchronized core reset ORed into every gate enable, enable registers
       reset to 1.
     - sign-off gate-level simulation from random starts; the four-state
       simulation after reset
     - passes: four-state check; sign-off gatesim on the final netlist of
       run r04 (22 of 22 items)
   * - 5
     - Accepts 42 to 67 crossings apart. All four readout-copy slots are held
       while events wait, and event 5 overwrites event 1's raw window.
     - breaks function
     - Event n owns slot n mod 4 of both queues; the copy slot is freed at the
       trailer; ``l0_busy`` counts events in flight.
     - bench ``ro_stall`` (lossless spacing, ``ro_ready`` low, raw windows
       checked)
     - passes
   * - 6
     - Twenty accepts two crossings apart while the window buffer is busy have
       nowhere to wait and would be dropped or reordered.
     - breaks function
     - Lost-accept count and first lost ``l0_bcid``, reported with the
       overflow flag in the next served event's header.
     - bench ``busy_burst``
     - passes
   * - 7
     - The partial-sum load runs after the fit, so an event takes 760 to 796
       cycles at W = 8 and about 880 at W = 9.
     - costs margin
     - The loader fills the next event behind the last sweep and the
       hand-over trails the sweep.
     - ``FIGURE event_cycles`` from bench ``workload`` (at most 800)
     - passes: 480 cycles at W = 6
   * - 8
     - Storage flops alone make 0.31 mm2 and the lanes 0.38 mm2, which overfill
       the band under ``u_derand``.
     - costs margin
     - Band allotted by area, lanes spread across the middle, outline from the
       first synthesis.
     - first placement run (density map and picture in its run record)
     - run r01: no over-full region
   * - 9
     - 192 bus pins at two-track pitch need 177 um on met2 or 353 um on met4,
       more than a 150 um column.
     - minor
     - 250 um column, pins alternating met2 and met4, ``tp_out`` at the x of
       ``tp_in``.
     - floorplan check script in CI
     - passes (runs r03 and r04)
   * - 10
     - A core reset alone ends with the read pointer four words behind the
       running rx write pointer. At one word per two core cycles the lead
       never shrinks, every read is an overrun and ``l0_busy`` stays high.
     - breaks function
     - After reset, overrun or an rx reset the read side reloads its pointer
       from the synchronized write pointer, discarding the backlog.
     - bench ``core_reset`` (recovery after a reset in mid-traffic),
       ``rx_fast``
     - passes
   * - 11
     - Scan capture had no defined clocking. With ``scan_mode`` high during
       capture every domain is clocked at once on ``scan_clk`` and untimed
       crossings capture wrong values.
     - breaks test
     - Capture on functional clocks, one domain at a time, with all clocks
       stopped low while the muxes switch (design plan, Scan).
     - functional-mode timing, which covers capture because capture runs on
       the functional clocks; scan pattern simulation
     - open: patterns not generated
   * - 12
     - Clearing run lets coefficients change under events still in the fit or
       the queue, mixing two configurations in one event.
     - breaks function
     - ``l0_busy`` high while run is clear; quasi-static writes refused until
       run is clear and no event is in flight; idle status bit.
     - bench ``config_running``
     - passes
   * - 13
     - A pulse one crossing before the window gives a_0 = 64 at position 0,
       which has no earlier neighbor and would seed a false cluster.
     - breaks function
     - Seeds only at positions 1 to W - 2. Edge positions stay in the fit and
       the energy sums.
     - model self-test (pulse at crossing T - 4), bench ``workload`` data
     - passes
   * - 14
     - The plan did not say which crossing a fit position stands for, so the
       correlation, the model and the record's user could differ by three
       crossings.
     - breaks function
     - Position k is crossing T - 3 + k, ``b_k`` sums ``h_t`` times sample
       k + t, and position 3 in a record is the accepted crossing.
     - model self-test, every bench run against the model
     - passes
