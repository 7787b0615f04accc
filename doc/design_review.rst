Onyx-CLU design review
======================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding below has a
failing case that was shown, the fix that went into the plan, and the test or
run that now covers it. Rows 1 to 9 come from the first review of the plan,
rows 10 to 14 from a second one, rows 15 to 26 from a third, of the
clock trunk's stage budget, which read only the specification and the plan
and worked single-path cases in OpenSTA with the kit's Liberty at ss, tt and
ff, and rows 27 to 35 from a fourth, of the rebuilt clock structure and its
budget, which read the requirements and the updated plan (and the SRAMs'
LEF and Liberty for their clock pins) and worked single-path cases the same
way. Rows 36 to 42 come from a fifth, of the budget for moving the macro
rows against the bus column, which read the requirements, the updated plan
and the SRAMs' LEF and Liberty and worked cases on run r17's placement
database with a copy of the tree stage's cutting rules; row 43 is a
fault that run r19 found. Rows 44 to 47 are faults of the RTL frozen at
35e2ad2 and of the ECO script, each shown against the plan and the
interface notes by a simulation or by reading the script, row 48 a
fault of the ECO script that run r22's sign-off found, row 49 a fault
of the clock scripts read off run r23's routed clock, and rows 50 to 52
faults of the ECO's routing, of the clock root and of a top cell's place
read off run r24's routed clock. Rows 15 to 26 are findings against a budget that was not yet built, so
their fix and status say what is planned and what has run. The status column says what the named test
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
       from the synchronized write pointer, discarding the backlog. A pause
       of the core clock is excluded by the integration limit that
       ``core_clk`` runs without pause, and is not recovered.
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
       the functional clocks; the scan capture test (own check
       ``scan_capture``)
     - capture test passes on run r08's final database; patterns with fault
       coverage not generated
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
   * - 15
     - The budget's tree levels count pin loads only. With the wire of each
       level's box (3,383, 1,370 and 324 um on the correlation tree, 0.95,
       0.37 and 0.10 pF) the three levels take 2.55 ns at ss, not 0.97, and
       the latest correlation sink lands at 4.6 to 5.1 ns (run r05 measured
       4.66 ns at the tree stage).
     - misses the insertion window
     - Open. The tree levels must be sized with their wire: shorter leaf
       spans or more, stronger levels, and a compact region for each gated
       unit.
     - clock report at the clock-tree stage on the placed database
     - trial r08c (tree stage, placement estimate): 3.343 to 3.658 ns at
       ss with the levels sized with their wire. Run r10 (ABC's netlist):
       4.292 to 4.541 ns at the tree stage, 4.239 to 4.985 ns routed. Run
       r11 (trunk repeaters): 4.656 to 4.926 ns at the tree stage, 4.493 to
       5.273 ns routed. Run r14: the same at the tree stage, 4.628 to
       5.268 ns routed. Run r15: 4.655 to 4.926 ns at the tree stage,
       4.529 to 5.249 ns routed. Run r17: the same at the tree stage,
       4.527 to 5.029 ns routed; open
   * - 16
     - Top-level tree nets (correlation 0.95 pF, fit 1.23 pF) slew 0.98 and
       1.26 ns at ss against 0.75 ns, and the leaf clock pins see 0.19 ns at
       tt against 0.15 ns.
     - breaks the slew limits
     - Open, with row 15: no tree net may rely on the ECO, which adds no
       repeater to tree nets.
     - sign-off's clocks and electrical checks; ``report_check_types
       -max_slew`` at the clock-tree stage
     - run r10: the trunk nets into the correlation and fit top cells slew
       0.77 ns at ss. Run r11 (trunk repeaters at 1,000 um): no clock pin
       in sign-off's electrical check, no leaf clock pin over the limit at
       tt (101 ps); closed in r11. Run r14: no tree net over the limit
       (clock-pin slew 103 ps at tt); runs r15 and r17: none (101 ps at
       tt)
   * - 17
     - One side buffer drives the correlation unit's seven SRAM clock pins
       (port 1 of the five history SRAMs, port 0 of ``u_derand`` and
       ``u_rocopy``) on about 5.6 mm of wire, 1.21 pF against the
       clkbuf_16's 1.02 pF, 1.79 ns of slew and 2.45 ns to the pins at ss.
       The budget's SRAM row took the nearest pin at 0.9 mm.
     - misses the insertion window, breaks the slew limits
     - Each SRAM clock pin and each far-sink group takes a side branch of
       its own with an end cell near it (``flow/cts.tcl``).
     - clock report (SRAM sinks), sign-off's electrical check
     - trial r08c: SRAM and far-sink branches at 3.35 to 3.55 ns at ss.
       Run r10: 4.344 to 4.852 ns at ss routed. Run r11: 4.493 to 5.043 ns
       at ss routed, no SRAM clock pin over the slew limit. Run r14: 4.685
       to 5.093 ns, no SRAM clock pin over the limit. Runs r15 and r17: no
       clock pin over the limit; r17's SRAM and far-sink branches at 4.527
       to 4.931 ns at ss
   * - 18
     - Single trunk wires of 2.2 to 2.5 mm reach 0.65 to 0.80 ns of slew at ss
       with a clkinv_16 (1.0 ns with r05's 953 um on met1 and met2), and the
       plan allows them no repeater.
     - breaks the slew limits
     - Trunk wires take a hub at the centre of their loads and repeaters
       at 1,000 um at most, counted in the budget (``flow/cts.tcl``, LONG
       TRUNKS); the ECO's reroute to met3 and met4 (Closure on the routed
       database) removes the met1 and met2 share.
     - sign-off's clocks check on the routed database
     - failed in run r10: 0.890 ns at the correlation trunk's repeater,
       0.777 ns at the west trunk's, at ss; passes in run r11 (no trunk pin
       over 0.75 ns at ss). Failed in run r14 on the scan clock trunk:
       ``clk_scan_trunk_1/A`` 0.836 ns at ss, its 900 um net routed
       1,708 um, 1,605 of them on met1 and met2, moved there by an
       incremental reroute after the global route (trial r14g: the global
       route alone keeps it on met3 and met4) and left there by the ECO's
       reroute. Run r15 (the ruled clock nets kept out of the antenna
       repair at global route, three scan trunk repeaters; trials r15a to
       r15e): no pin over 0.75 ns at ss, the scan trunk's first net 23 of
       2,100 um on met1 and met2; closed in r15. Run r17 (the ECO keeps
       the ruled clock nets on their base route, commit b8f099e): no pin
       over 0.75 ns at ss
   * - 19
     - Delay cells scale from ss to ff by 0.36 to 0.39, loaded clock
       inverters by 0.41 to 0.49 and wires not at all, so branches padded
       with delay cells arrive 0.08 to 0.16 ns early at ff against the
       trees, and scan links between branches need hold buffers.
     - hold at ff
     - The flow's hold repair and the ECO timing rounds repair hold at ff in
       both modes; the budget must list ff insertion by branch.
     - sign-off's slack check at ff, both modes
     - run r11: hold at ff +0.150 ns in func mode and in shift mode; run
       r14: +0.151 ns in both; run r15: +0.148 ns (func) and +0.130 ns
       (shift); run r17: +0.148 ns (func) and +0.140 ns (shift)
   * - 20
     - A clkbuf_1 padding cell driving a trunk clkinv_16 slews 0.75 to
       0.79 ns at ss and adds 0.2 ns of duty-cycle distortion.
     - breaks the slew limits
     - No clkbuf_1 as padding (``flow/post_cts.tcl``).
     - sign-off's electrical check
     - run r11: no clkbuf_1 padding, no clock pin over the slew limit;
       run r14: no clkbuf_1 padding (its one slew pin is row 18's); runs
       r15 and r17: no clock pin over the slew limit
   * - 21
     - Duty-cycle distortion reaches the SRAMs, whose read data follows the
       falling clock edge: 0.08 to 0.69 ns of fall-versus-rise insertion by
       branch.
     - eats the SRAM half cycle
     - Report rise and fall insertion at every SRAM clock pin; SRAM paths
       stay estimates on the typical-only views.
     - the clock report's SRAM table at ss, tt and ff; sign-off's slack
       check (SRAM paths, estimates)
     - run r17 routed: the falling edge arrives 0.16 to 0.38 ns later
       than half a period after the rising one at ss
       (``u_outfifo/u_macro/clk0`` latest), and sign-off times the reads
       with it (func setup +1.064 ns at ss, an SRAM read, estimate);
       trial t13 at the tree stage: -0.01 to +0.34 ns; reported, closed
   * - 22
     - In shift mode the rx and ro trees run on ``scan_clk`` with an
       insertion far from the core tree's, so the receive-buffer and readout
       crossings become timed same-clock paths that miss hold at ff.
     - hold in shift mode
     - The flow balances the domains under ``scan_clk`` after the tree
       (``flow/shift_hold.tcl``) and repairs shift-mode hold there and in the
       ECO's second timing round.
     - sign-off's slack check, shift mode at ff
     - run r10: the domains' mean scan_clk arrivals within 0.05 ns at the
       tree stage (scan clock trunk and four delay cells); run r11: shift
       hold +0.150 ns at ff; run r14: mean scan_clk arrivals 5.383 (core),
       5.296 (rx) and 5.375 ns (ro) at the tree stage, shift hold
       +0.151 ns at ff; run r15 (three scan trunk repeaters): 5.300, 5.203
       and 5.293 ns, shift hold +0.130 ns at ff; run r17: the same at the
       tree stage, shift hold +0.140 ns at ff
   * - 23
     - The bus taps carry 192 sinks each (384 bus flops), not 96, and stand
       about 1.03 mm from the pin, not 0.75 mm.
     - note
     - Correct the bus rows of the budget.
     - clock report by branch at the clock-tree stage
     - budget corrected (192 sinks each); run r11: 4.626 to 4.838 ns at ss
       routed; run r14: 4.628 to 4.843 ns; run r15: 4.700 to 4.914 ns;
       run r17: 4.701 to 4.915 ns
   * - 24
     - The routed-drift estimate (0.12 ns) is not calibrated: from r05's tree
       stage to r07's routed database the latest sink moved 0.53 ns and skew
       grew from 0.48 to 1.00 ns, so a tree-stage skew of 0.4 ns does not
       leave the routed skew under 0.6 ns.
     - misses the skew limit
     - Balance the branches again on the routed extraction as a stage of the
       flow; record each branch's arrival at the tree stage and routed.
     - clock report at the tree stage and on the routed database
     - confirmed by run r10 (skew 0.268 ns at the tree stage, 0.746 ns
       routed) and run r11 (0.270 and 0.779 ns). A balance on the routed
       extraction at the start of the ECO's func round (trial r11b; off in
       the flow since commit 988aa9c) made it 1.081 ns: its pads came out
       0.2 to 0.5 ns later than reckoned. Run r14: 0.270 ns at the tree
       stage, 0.640 ns routed. Run r15: 0.271 ns at the tree stage,
       0.719 ns routed. Trials r16a to r16c: r15's drift came mostly from
       the ECO, whose slew step routed the west trunk's first net again and
       gave it a 2.3 mm detour that its later rounds kept (the west trunk
       0.24 ns later); commit b8f099e keeps the ruled clock nets on their
       base route. Run r17: 0.271 ns at the tree stage, 0.503 ns routed;
       closed in r17 (no routed balance stage: trial r11b's stays off)
   * - 25
     - A tree of 20 sinks or fewer whose single top cell is the top inverter
       has an odd number of inversions and clocks its sinks on the wrong
       edge.
     - breaks function
     - Count inversions from the pin to every sink and gate clock pin; the
       top cell of a one-level tree is a buffer.
     - the clock report's inversion count (own check clock_tree), seen
       failing on a copy with one register moved onto a trunk inverter's
       output
     - trial r08c: every sink and gate clock pin sees an even count; runs
       r11, r14, r15 and r17: gate-level bench passes on the final netlist
       (22 of 22); run r17 and trials t12 and t13 (inverter trunks): the
       clock report's count is even everywhere
   * - 26
     - The trigger-primitive bus budgets do not chain between towers: a
       tower may put ``tp_out`` on its pin up to 6.9 ns after its clock
       (12.5 ns less the 5.6 ns output budget), and the next tower's
       ``tp_in`` budget allows 6.25 ns before any wire between them.
     - risk at chip level
     - The bus path between towers must be timed at chip level with both
       towers' Liberty views, not closed on the budgets (integration notes).
     - chip-level timing with the block's views
     - open
   * - 27
     - The rebuilt clock structure's latest correlation sink is 3.863 ns at
       ss at the tree stage (trial t13), 3.96 to 4.03 ns with r17's routed
       drift, over the 3.8 ns limit.
     - misses the insertion limit
     - Fewer or lighter stages on the correlation path. The review's single
       path (the trunk's second cell driving the top cells, no centre
       repeater or hub) gave 3.36 ns derated; built (trial t15b) that cell
       carried 0.90 pF with a 0.88 ns edge and the sink came to 3.835 ns.
     - tree-stage trials, then a routed run with sign-off's extraction
     - open; best at the tree stage 3.789 ns before padding and 3.488 to
       3.809 ns after (trials t15 and t17, trunk stages spaced evenly)
   * - 28
     - A side-branch end cell over a 400 um square of far registers can
       carry 0.19 to 0.25 pF and slew 0.21 to 0.28 ns at tt, over the
       0.15 ns clock-pin limit.
     - misses a slew limit
     - Cut wide side groups like leaves (20 sinks within 120 um) where the
       clock report shows a pin near the limit.
     - the clock-pin slew at tt (sign-off's clocks check; a tt slew
       reading on the tree-stage database)
     - trial t13 at the tree stage: worst side-branch register clock pin
       0.034 ns at tt (r17: 0.043 ns; r17 routed passed the clocks check
       at 0.101 ns); not changed. Run r20 routed, with sign-off's tt
       extraction: 0.042 ns (``u_correlation/done_count[2]``), and
       sign-off's clocks check passed at 0.109 ns
   * - 29
     - Where the leaf count makes a clkinv_8 leaf cost exactly one more
       level, both leaf types give the same parity, and with an odd count
       no leaf would be legal.
     - breaks function
     - The flow takes the leaf from the final level count (a level-2 cell
       of 10 leaves may then carry clkbuf_16 leaves), so the count is even
       in every case; the plan's text says so.
     - the clock report's inversion count (own check clock_tree)
     - trials t12, t13 and t17: even everywhere
   * - 30
     - The plan does not say what drives a gated region's side root; on the
       root mux or root buffer the correlation branch's SRAM pins and far
       registers would run ungated.
     - breaks function
     - The side root hangs on the trunk cell's output, behind the gate (the
       gate still drives only its trunk cell); the plan says so.
     - the clock report (gated share, and each sink's gate); sign-off's
       equivalence check
     - trials t13 and t17: 88.0% of registers behind the gates, as in r17
   * - 31
     - The plan's lower bound of 2.9 ns assumed 0.68 ns for a 0.7 pF stage
       with a 0.2 ns input edge; timed with its own edges the structure
       gives 3.70 ns, above the window, so heavier stages are slower here.
     - wrong budget
     - Bound rebuilt from the fewest stages at their measured delays on the
       built paths (design plan, Stage budget).
     - single-path cases in OpenSTA; trial t15b
     - bound corrected (about 3.1 to 3.3 ns); trial t15b confirms that a
       0.9 pF stage is slower and breaks the slew limit
   * - 32
     - Port-1 SRAM clock pins face the edge channel, 410 to 450 um from the
       logic band, so an end cell at the band's edge would slew 0.19 to
       0.29 ns at tt.
     - misses a slew limit
     - Each SRAM end cell stands at its pin (the group's middle is the pin),
       in the edge channel's rows.
     - the clock report's SRAM slew at tt; sign-off's clocks check
     - trial t13: worst SRAM clock pin 0.065 ns at tt at the tree stage
       (``u_hist1/u_macro/clk1``); r17 routed passed. Run r20 routed,
       with sign-off's tt extraction: 0.061 ns at the same pin
   * - 33
     - With the last repeater at the trunk's centre, a trunk of 1 to 2 mm
       puts its whole length on the trunk cell (up to 0.51 pF, and 0.89 pF
       with a routed detour like run r14's), against 0.25 pF planned.
     - misses a slew limit
     - Space the repeaters at the distance over the stage count, the hubs
       last, so that no trunk wire exceeds STAGE_SPACING.
     - sign-off's slew check on the ruled nets
     - trials t15 and t17: the cluster and middle trunk cells drive about
       0.6 mm and the correlation trunk's stages 0.7 mm; adopted
   * - 34
     - The root mux passes the falling edge 0.19 ns later than the rising
       one, so the SRAMs' low phase, in which they read, is shorter than
       half a period.
     - note
     - Read the fall arrival at every SRAM clock pin (row 21) and keep the
       reads timed by sign-off on it.
     - the clock report's SRAM table; sign-off's slack check
     - r17 routed: fall 0.16 to 0.38 ns later than half a period after
       the rise at ss, reads met (+1.064 ns, estimate)
   * - 35
     - The weighed root alternatives carry wrong figures: a north pin with
       the mux and gates at the pin saves 0.35 to 0.7 ns on the correlation
       trunk, not 0.1 ns, and an east spine costs about 0.5 ns, not 0.75.
     - note
     - Figures corrected; the north pin still loses because the fit gate's
       6,482 sinks would lie about 2.3 mm from the root.
     - none
     - plan corrected
   * - 36
     - The stage rule reads the distance to the middle of the sinks
       (2,194 um on r17), not to the top cells (2,070 um), so the
       correlation registers must move 195 um east to lose a trunk stage;
       and with one stage less the clkinv_8 cut (10 leaves within 500 um)
       gives 359 leaves, 41, 11 and 3 cells, four levels, which brings the
       clkbuf_16 leaves and the seven cells after the gate back.
     - blocks the budget
     - Budget corrected in the plan. The move was tried (trial fp1) and not
       adopted.
     - trial fp1 (``FLW-0939``, ``FLW-0937``, ``FLW-0944``)
     - trial fp1: the correlation registers moved 44 um east on average
       (mean x 862 to 906 um), the trunk kept three stages, latest sink
       3.957 ns against 3.789 in t17
   * - 37
     - The budget adds +0.10 ns of routed drift, the cluster branch's;
       the correlation branch drifted +0.167 ns in run r17, so the moved
       rows would have to reach 3.63 ns at the tree stage.
     - blocks the budget
     - The routing criterion is read with the correlation path's own drift,
       measured on run r20.
     - run r20's stage table (tree stage against routed)
     - trial fp1 at 3.962 ns, not routed; run r20: the correlation path
       drifted +0.127 ns
   * - 38
     - About 30,000 um2 loses its rows beside the row ends (lane 4 beside
       ``u_derand``, the readout's 128 skid registers beside
       ``u_outfifo``), and nothing keeps them out of the unblocked 60 um
       east channel and the ends of the bus column, where the bus stages
       sit.
     - risk
     - None; the move was not adopted.
     - fp1's placement by unit; a global route of fp1
     - trial fp1 placed the readout at mean x 2,688 um (r17: 2,468), y
       258 um; fp1 was not routed, so congestion there was not read
   * - 39
     - With the fit loader where r17 placed it, 29 of ``u_derand``'s 40
       port-1 nets would use the gap to ``u_hist2`` (16 now), about 43 nets
       at its north mouth, beside run r04's only overflow; the east channel
       has five met4 straps and about 50 free met4 tracks.
     - risk
     - None; the move was not adopted.
     - a global route of fp1
     - not run
   * - 40
     - The ``u_derand`` port-1 reads run straight across the macro on the
       placement estimate (1,416 um median), against 1,866 um around it, so
       the tree stage's slack understates them in both floorplans.
     - risk
     - Judge these reads on sign-off's extraction only.
     - sign-off's slack check on the routed database
     - run r20: the ``u_derand`` read +1.473 ns at the tree stage and
       +1.489 routed, the ``u_rocopy`` read +1.733 and +1.363 (r17: from
       +1.466 to +1.253 and from +1.687 to +1.064)
   * - 41
     - ``u_rocopy`` dout1 reaches ``u_formatter/fifo_wdata`` through the
       raw/word select, which synthesis maps to nor2 and a21oi cells in the
       south edge channel, so the plan's "straight into a register" does
       not hold for this read.
     - note
     - The plan says every dout reaches a register through at most its
       select.
     - sign-off's slack check (the worst setup path of r17 and r20)
     - plan corrected
   * - 42
     - ``scripts/check_floorplan.py`` holds each row to start 40 um inside
       the west core edge, so it rejects the moved rows.
     - note
     - On the trial's branch the check holds each row to end 60 um west of
       the bus column, with the rows east-aligned; it fails on r17's
       placement database. Main keeps the rows and the check as they were.
     - ``make floorplan-check``
     - the trial's copy only (not committed; the change is in the run
       record of trials fp1 and u1 to u4)
   * - 43
     - Found by run r19, not by a review. The rebuilt structure gave the
       ``clock_trunk`` rule to 53 side-branch nets as well (95 ruled nets,
       54 in r17). Their long wires run from the root along the band's
       south edge, where the gcells by the south macro row's port-0 pins
       have no free vertical track for a rule of double width and
       spacing; the global router took the rule off seven nets one at a
       time over 60 minutes (``GRT-0273``, r17: 107 s), and the antenna
       repair after detailed routing then stopped with ``GRT-0183``.
     - breaks the flow
     - The rule stays on the trunk and scan-trunk nets only (commit
       6d587ad).
     - a global route of r19's tree-stage database without the rule on the
       side nets; run r20
     - no overflow after 15 iterations in 29 s; run r20: no overflow in
       110 s with no rule taken off, SIGNOFF PASS
   * - 44
     - Core at exactly 2:1, core edges 0.3 ns after rx edges, and link 3's
       Gray write pointer reaching its synchronizers 0.6 ns after the other
       four. Each buffer synchronized its own copy of the one write
       pointer, so at every other core edge link 3's copy was one entry
       behind, and a core reset released on such an edge loaded read
       pointers one entry apart, which stayed apart. With link 3 framed two
       crossings late, ERRORS read 0x040000 (its skew bit) after two of four
       releases. Framed three crossings early, with the other four pointers
       late, it was written four slots behind link 0, and no event was
       flagged misaligned.
     - breaks function
     - Link 0's Gray pointer alone crosses (``rx_pointer_sync``), and its
       synchronized copy loads every read pointer and gives every lead
       (RTL freeze at dbb352a).
     - ``pointer_skew`` (``make pointer-skew``, Icarus), four core-reset
       releases in each of the two cases
     - fails on the RTL of 35e2ad2 (78 and 76 slot mismatches, ERRORS
       0x040000 after releases 1 and 3); passes
   * - 45
     - A STATUS read whose request is first sampled one edge ahead of a
       served accept returned 0x07: ``l0_busy`` set, idle set and nothing
       in flight. The in-flight count came from the accept count, which
       advances one edge after the serving edge.
     - minor
     - An event counts as in flight from its serving edge, in STATUS, in
       the quasi-static write check and in the four-in-flight term of
       ``l0_busy``.
     - bench ``edges``, the STATUS read one edge ahead of an accept
     - fails on the RTL of 35e2ad2 (STATUS 0x07); passes
   * - 46
     - The gap flag came from a 3-bit gap count, sampled when the
       correlation unit started and compared when its read ended. Eight
       gaps during one read brought the count back to its start. The start
       was sampled on the gated correlation clock three edges after the
       serving edge, so gaps counted on the first edges after an accept
       were already in it.
     - minor
     - The gap pulse sets a flag that the serving edge loads, and the
       correlation unit takes the flag when its read ends.
     - bench ``edges``: eight gaps in a row during a read, and one gap with
       accepts served on six edges around its counting edge
     - fails on the RTL of 35e2ad2 (four events without the flag); passes
   * - 47
     - The ECO's clock-branch repeater step chose its branches by the driver
       names ``clk_far_*`` and ``clk_sram_*``, which no clock script has
       made since the side branches were rebuilt, so every side-branch net
       over the slew fell to the plain reroute and no delay was given back.
       Run r20 needed no repeater (clock-pin slew 108.7 ps at tt).
     - breaks the flow
     - The step is removed, and every clock net over the slew is routed
       again on met3 and met4. Matched to the side-branch cells, it had put
       a clkbuf_16 on 42 of run r21's side-branch nets (up to four on one
       branch, whose long wires the tree stage already repeats) and taken
       out 18 delay cells.
     - runs r21 and r22, the ECO's log
     - r22's ECO added no repeater; its clock-pin slew was 153 ps at tt
       against 150 ps on 8 pins of one fit leaf, whose wire the ECO had
       doubled (row 48)
   * - 48
     - The ECO's timing round gives a changed net one lumped wire load
       (``set_load``), which stays on the net whatever ``repair_design``
       puts in front of it. In run r22 the func round strung 29 buffers
       within 42 um in front of one ``u_config`` net: setup -2.600 ns at
       ss on six pedestal registers, and 1.293 ns of slew at its loads.
       The same layout left two data nets over the slew limit once routed,
       and one fit leaf's 20 clock pins at 153 ps at tt.
     - breaks sign-off
     - A mend session after the timing rounds (``flow/eco_mend.tcl``)
       keeps the first buffer of such a chain alone, sizes the driver of a
       data net over 0.70 ns on the extraction, and moves a clock leaf
       driver whose register pins slew over 0.14 ns at tt to the centre of
       its loads. The timing round's estimate is unchanged, so the chains
       still form and are undone afterwards.
     - run r23, the mend stage's log and sign-off
     - on run r22's timing rounds, the stage removed 29 buffers, resized two
       drivers and moved one leaf driver; sign-off passed (setup +0.735 ns
       at ss, no slew miss, clock-pin slew 139.1 ps at tt)
   * - 49
     - The tree stage balances the core clock on placement estimates, and
       routed the tree drifts. On the last timing round's extraction of
       run r23's build the latest sinks were the two ``u_hist0`` side
       branches (4.11 and 4.07 ns at ss), each behind balancing delay
       cells that the tree stage had put there when they were early on the
       estimate, and the correlation tree's leaves (4.10 ns), whose
       level-2 clkinv_16 cells each drove up to 18 clkbuf_16 leaves, many
       with a few flops; the earliest (3.42 ns) were one-flop leaves
       behind level-2 cells that drove that leaf alone. Skew 0.716 ns.
     - misses a target
     - The ECO's mend stage balances the core clock on the extraction by
       cell sizes (``flow/clock_balance.tcl``): lighter leaves and other
       sizes where they make the latest sink earlier, the delay cells in
       front of the latest sinks faster or taken out, and the earliest
       sinks raised to the latest less 0.48 ns (0.52 ns in run r24), each
       change kept only with
       the sink slew within 0.13 ns at tt and hold at ff over 0.10 ns.
     - run r24 and its trials bal1 to bal4 and split2 (run record r24),
       own checks clock_insertion and clock_skew
     - not fixed: reckoned 3.467 to 4.006 ns (skew 0.539 ns) in r24, but
       the finish's antenna rounds re-laid the correlation
       branch's ruled first trunk net at four times the resistance, and
       r24 ended at 3.516 to 4.150 ns, skew 0.634 ns; routed on r23's
       timing rounds the balance gave skew 0.585 ns (trial bal3)
   * - 50
     - The ECO's finish lays every net with the clock routing rule anew
       before each antenna round's detailed route (run r06 had left such
       nets open when they kept their wires), and a net laid anew can come
       out off its met3 guide. In run r24 the correlation branch's first
       trunk net came out with 719 um of its 770 um on met1 and met2
       (42 um after the mend stage), at 1,355 against 321 ohm, and all
       4,164 correlation sinks came 0.089 ns later at ss, which put the
       skew over its limit. Kept through a detailed route, 26 of the 42
       such nets came out in pieces (trial t1).
     - misses a target
     - After each detailed route of the mend and finish stages,
       ``flow/ruled_nets.tcl`` checks every ruled net: an open net is laid
       anew, up to three times, after which the stage stops; a net with
       over 100 um more wire on li1, met1 and met2 than on the stage's
       input is laid anew once and reported if it stays there.
     - run record r25 (trials t1, t3 and t6), ``flow/probe_ruled_nets.tcl``
     - built in trial t6 (run record r25); not yet in a clean run
   * - 51
     - The core clock's root mux is the RTL's mux2_4 (the clock mux wrapper
       is frozen RTL) and drives the root buffer and the three regional
       gates: on run r24's final database it took 0.45 ns at ss, and a
       mux2_8 brings every core sink's rising edge 0.077 ns earlier, where
       the latest sink is 0.35 ns over the window's top. The plan had kept
       the mux2_4 for its falling edge (run r05).
     - misses a target
     - The clock balance's first pass gives the routed database's root
       mux the size of its kind that makes the latest sink earliest,
       kept only with hold at ff over 0.10 ns; the RTL keeps its mux2_4.
       Its falling edge comes 0.037 ns later, so the SRAMs' low phase is
       0.115 ns shorter; sign-off times the SRAM reads on it.
     - run record r25 (trials t2 and t6); sign-off's slack check
     - built in trial t6 (run record r25); not yet in a clean run
   * - 52
     - A top cell stands at the middle of its level-2 loads, as the tree
       stage placed it. Routed, the latest sinks of the core clock lay
       below two of the four loads of ``clk_top_corr_5``, whose net spans
       714 um: 3.929 and 3.880 ns reckoned after the balance on run r24's
       last timing round, against 3.813 and 3.789 ns below the other two.
     - misses a target
     - The mend stage moves the top cell above the latest reckoned sink to
       the middle of those of its loads whose latest sink lies within
       0.10 ns of its own (step 1d), legalized and routed with the stage's
       other changes; the balance's second pass leaves that cell's sinks
       out of its reference, so that it speeds or takes out the delay
       cells in front of the next latest sinks.
     - run record r25 (trials t7 and t8)
     - built in trials: the correlation branch's latest sink 4.000 to
       3.782 ns at ss on the finished database (t7), and with the second
       pass's reference the core clock at 3.449 to 3.882 ns, skew
       0.433 ns (t8); not yet in a clean run
