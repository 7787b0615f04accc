Trials r25: the ECO's last stages replayed on run r24's databases
=================================================================

These trials replay the ECO's mend and finish stages, with the scripts as
they were being changed, on a copy of run r24's build folder (the clean
build of d24dded): its shift round's result ``6_0_eco_timing2.odb`` with
the flow's extraction of it at the three corners, and its mend stage's
result ``6_0_eco_mend.odb``. Each stage ran as the flow runs it (ORFS
``run`` with the stage's script, 14 threads, ``OR_SEED = 42``) in a clone
of the working tree, one trial at a time unless named otherwise. Figures
are at ss; the clock report (``scripts/clock_report.py``) read each
routed trial's own extraction by the flow's extraction script
(``flow/eco_extract.tcl``), not sign-off's. No trial was signed off, and
no trial is a release. SRAM paths rest on the typical-only SRAM views, so
every figure on them is an estimate.

The question: run r24's mend stage had left the core clock at 3.467 to
4.052 ns, skew 0.585 ns, and its finish laid the correlation branch's
first trunk net anew off its guide (1,355 against 321 ohm); every
correlation sink came 0.089 ns later (run record r24).

====== ===================================================== ===================================================
Trial  What                                                  Result
====== ===================================================== ===================================================
t1     finish on r24's mend result, the ruled nets keeping   after the first antenna round's detailed route the
       their wires unless the repair gave them a diode       open check (``flow/ruled_nets.tcl``) read 26 of the
       (none was), open check after each route               42 ruled nets in pieces; stopped while they were
                                                             laid anew. Keeping the wires is not adopted.
t2     mend stage in trial mode (no routing) with the        the root mux to mux2_8: latest sink 4.097 to
       balance's new pass 0 (root mux size)                  4.020 ns; balance reckoned 3.416 to 3.929 ns,
                                                             skew 0.513 ns (floor at the latest less 0.52 ns)
t3     mend stage, floor at the latest less 0.48 ns,         reckoned 3.412 to 3.929 ns, skew 0.517 ns: pass 3
       thin-layer and open checks after its route            kept 16 raises and undid two on hold at ff (0.094
                                                             and 0.098 ns); ``clk_scan_root_net`` came out with
                                                             462 um on met1 and met2 (29 um on the input), and
                                                             435 um after a re-lay. Stopped for t6.
t4, t5 a split stage between the shift round and the mend    ``clk_top_corr_5`` split: its subtree's latest sink
       (``clk_top_corr_5``'s four level-2 loads shared with  4.093 to 3.973 ns, but its hub net's edge at the
       a twin inverter), routed and extracted                top cells went from 0.39 to 0.55 to 0.59 ns, and
                                                             ``clk_top_corr_3``'s subtree came 3.995 to 4.168 ns:
                                                             core clock 3.418 to 4.168 ns, skew 0.751 ns (input:
                                                             3.418 to 4.097 ns). Not adopted (its script was not
                                                             committed); stopped.
t6     mend and finish with the scripts of 188e7b9           3.446 to 4.000 ns, skew 0.554 ns (below)
t7     t6 and the mend stage's step 1d (the top cell above   3.446 to 3.942 ns, skew 0.497 ns (below)
       the latest sink toward its late loads), b75145b
t8     t7 and pass 2's reference without the sinks below     3.449 to 3.882 ns, skew 0.433 ns (below)
       that top cell, cbdc2dd
====== ===================================================== ===================================================

In t4 the split stage's hub net came out with 206 um on met1 and met2
(7 um on the input); t5, with the clock nets' guides on met3 and met4,
laid it the same and then within 100 um on one re-lay.

Trial t6
--------

The mend stage (26 min with its extraction already there) and the finish
(33 min) with the scripts of commit 188e7b9, on r24's shift-round
result. The mend stage's log::

    [INFO FLW-1067] Core clock on the extraction before the balance: 15226 sinks, 3.418 to 4.097 ns at ss; 2503 cells may be resized.
    [INFO FLW-1079] Pass 0: the root mux u_clock_reset/u_core_clock_mux/u_cell from mux2_4 to mux2_8; latest sink 4.097 to 4.020 ns at ss.
    [INFO FLW-1068] Pass 1: 131 cells resized; sinks 3.334 to 3.991 ns at ss.
    [INFO FLW-1065] clk_delay_3231368: taken out (0.229 ns of its own), latest sink below it reckoned 3.755 ns.
    [INFO FLW-1071] clk_top_fit_4: clkinv_16 to clkinv_8 undone, hold at ff 0.098 ns with it.
    [INFO FLW-1071] clk_top_fit_0: clkinv_16 to clkinv_8 undone, hold at ff 0.094 ns with it.
    [INFO FLW-1070] Pass 3: floor 3.449 ns, 16 cells resized; sinks 3.412 to 3.929 ns at ss (reckoned), skew 0.517 ns.
    [INFO FLW-1072] Clock balance: 1/131/1/16 cells resized in passes 0, 1, 2 and 3, 1 delay cells taken out; sinks reckoned 3.412 to 3.929 ns at ss, skew 0.517 ns; setup at ss 0.427 ns, hold at ff 0.122 ns on the extraction.
    [INFO FLW-1053] 150 cells resized or moved; 183 nets to route again.
    [WARNING FLW-1075] clk_scan_root_net after the detailed route: 462 um on the thin layers, 29 um on the stage's input; its wire is removed for routing anew.
    [WARNING FLW-1074] clk_scan_root_net is left with 435 um on the thin layers, 29 um on the stage's input after a re-lay.

The finish ran three antenna rounds (79, 7 and 1 nets over a rule); after
each detailed route (no marker left) every one of the 42 ruled nets was
whole and within 100 um of its thin-layer wire on the mend stage's result
(``FLW-1073``). ``clk_trunk_corr_net`` kept 86 um on met1 and met2 and
694 um on met3 and met4 (r24's final database: 719 and 46 um).

``clk_scan_root_net`` runs 680 um west from the scan clock's root buffer
to the scan trunk's first repeater, in the band that the ruled trunk nets
of the correlation branch and others take from the root, and was laid on
met1 for about 430 um of it in both routes. It is the scan clock's net
(shift mode): at its farthest load, ``clk_scan_trunk_1``, it slews
0.337 ns at ss on t6's final database against 0.546 ns on r24's.

Core clock on the finish's result (``6_1_fill.odb``), flow's extraction,
which reads r24's final database at the same figures as sign-off's
(3.516 to 4.150 ns, skew 0.634 ns, every corner alike)::

    Corner          Sinks     Min     Max    Mean    Skew   (ns, late rising arrival)
    ss_100C_1v60    15226   3.446   4.000   3.653   0.554
    tt_025C_1v80    15226   1.875   2.261   2.035   0.386
    ff_n40C_1v95    15226   1.232   1.529   1.371   0.297

The mend stage's own result read 3.434 to 4.006 ns, skew 0.571 ns. The
latest sink is ``u_correlation/compressed[1][35]`` below
``clk_top_corr_5`` (4.000 ns; r24 4.150 ns), the earliest
``u_correlation/dout_register[136]`` on a one-flop leaf (3.446 ns). By
branch at ss: correlation 3.446 to 4.000 ns, fit 3.460 to 3.812, cluster
3.460 to 3.702, west 3.588 to 3.807, middle 3.534 to 3.822, side branches
3.507 to 3.942 ns. The clock report's checks: clock_tree, gated_share
(88.1%) and gate_enable pass, clock_skew passes (0.554 ns), and
clock_insertion fails on its top (4.000 against 3.8 ns).

The root mux's mux2_8 brings the falling edge later while the rising edge
comes earlier: at the SRAM clock pins the fall now arrives 0.140 to
0.387 ns later than half a period after the rise at ss (r24's final
database: 0.027 to 0.272 ns), so the SRAMs' low phase is shorter.

Timing read in OpenSTA on t6's final database with the same extraction,
the kit's ss or ff Liberty and the typical SRAM views, in func mode with
``constraints/func.sdc`` and no OCV (the same reading of r24's final
database gives sign-off's figures for it: setup +0.671 ns at ss and
register-to-register hold +0.09 ns at ff): setup +0.398 ns at ss (r24:
+0.671 ns), on the same path, ``u_derand``'s read port into
``u_fit_loader/amp_header`` (an estimate), whose launching clock pin the
balance raised (fall 3.808 ns against 3.628 ns on r24's mend stage
result); register-to-register hold +0.12 ns at ff (r24: +0.09 ns); shift
setup +6.938 ns at ss. Reading in this way, the port paths' hold at ff
shows -1.00 ns on both databases; sign-off times the ports with its own
budgets, so these figures are not compared.

The layout picture of t6's final database: ``images/r25_t6_routed.png``.

Trial t7
--------

The mend stage and finish of t6 with step 1d of the mend stage
(commit b75145b), on the same input. After the balance, whose log is
t6's line for line, the step read the latest sinks below the four loads
of ``clk_top_corr_5`` (3.813, 3.789, 3.880 and 3.929 ns reckoned) and
moved it from (1394.7, 1319.2) to the middle of ``clk_leaf_corr_l2_21``
and ``_l2_20``, legalized at (1250.74, 1245.76). After the stage's
detailed route the hub net above it, ``clk_trunk_corr_hub1_repeater_net``,
had 332 um on met1 and met2 (7 um on the input), and 244 um after its one
re-lay (reported, ``FLW-1074``); ``clk_scan_root_net`` came out as in t6.
The finish's three antenna rounds (79, 8 and 1 nets) left every ruled net
whole and within 100 um of the mend stage's result.

Core clock, flow's extraction:

========================= ============ ============ ============ =========
Database                  ss (ns)      tt (ns)      ff (ns)      Skew, ss
========================= ============ ============ ============ =========
t7 mend stage's result    3.434-3.910  1.886-2.206  1.239-1.475  0.476
t7 final (``6_1_fill``)   3.446-3.942  1.875-2.229  1.232-1.476  0.497
t6 final                  3.446-4.000  1.875-2.261  1.232-1.529  0.554
========================= ============ ============ ============ =========

On t7's final database the correlation branch reaches 3.446 to 3.782 ns
(t6: to 4.000 ns), fit 3.460 to 3.812, middle 3.535 to 3.823, west 3.588
to 3.807 ns. The latest sink is ``u_hist0``'s port-1 clock pin at
3.942 ns, at the end of the side branch ``clk_side_corr_1`` (3.910 ns on
the mend stage's result, so the finish made it 0.032 ns later; not read
further);
its branch carries the balancing delay cell ``clk_delay_2131357``
(clkbuf_2, 0.40 ns at ss), which pass 2 left, since its reference was the
correlation branch's latest sink (3.929 ns reckoned) before the move.
Next latest: the side branches ``clk_side_west_3`` (3.888 ns) and
``clk_side_corr_8`` (3.882 ns). OpenSTA on the final database as for t6:
func setup +0.398 ns at ss (the same SRAM read), register-to-register hold
+0.08 ns at ff (``u_config/pedestals[4]``, a scan input; t6: +0.12 ns).

Trial t8
--------

The mend stage and finish of t7 with pass 2 of the balance leaving the
sinks below the top cell with the latest sink out of its reference
(commit cbdc2dd), on the same input::

    [INFO FLW-1063] Latest sink without a delay cell in front and not below clk_top_corr_5: reference 3.848 ns at ss.
    [INFO FLW-1064] clk_delay_2131357: clkbuf_2 to clkbuf_4, latest sink below it 3.899 to 3.788 ns at ss.
    [INFO FLW-1065] clk_delay_3531371: taken out (0.171 ns of its own), latest sink below it reckoned 3.698 ns.
    [INFO FLW-1065] clk_delay_3231368: taken out (0.229 ns of its own), latest sink below it reckoned 3.755 ns.

Step 1d moved ``clk_top_corr_5`` as in t7, and the hub net and
``clk_scan_root_net`` came out of the stage's route as in t7 (244 and
435 um on met1 and met2, reported). The finish's three antenna rounds
(79, 8 and 1 nets) left every ruled net whole and within 100 um.

========================= ============ ============ ============ =========
Database                  ss (ns)      tt (ns)      ff (ns)      Skew, ss
========================= ============ ============ ============ =========
t8 mend stage's result    3.432-3.852  1.883-2.166  1.237-1.473  0.419
t8 final (``6_1_fill``)   3.449-3.882  1.882-2.179  1.237-1.473  0.433
========================= ============ ============ ============ =========

On t8's final database ``u_hist0``'s port-1 clock pin is at 3.830 ns
(t7: 3.942). The latest sinks are now the side branches
``clk_side_corr_8`` (``u_correlation/dout_register[21]``, 3.882 ns) and
``clk_side_corr_6`` (3.855 ns), then the middle trunk (3.825 ns); the
correlation branch ends at 3.786 ns, fit at 3.810 ns. Every sink lies
within 3.0 to 3.911 ns; the window's top is missed by 0.082 ns. The
SRAMs' falling edge arrives 0.139 to 0.386 ns later than half a period
after the rising one. OpenSTA as for t6: func setup +0.381 ns at ss (the
same SRAM read, an estimate), register-to-register hold +0.08 ns at ff
(``u_config/pedestals[4]``). The layout picture of t8's final database:
``images/r25_t8_routed.png``.

Probe of the ruled nets' checks
-------------------------------

``flow/probe_ruled_nets.tcl`` with ``PROBE_ODB`` r24's final database and
``PROBE_BEFORE`` its mend stage's result::

    42 nets with a non-default rule.
    Open as read: 0
    Grown on the thin layers: 1 clk_trunk_corr_net 719 um (before 43 um)
    Open with clk_scan_trunk_3 moved 40 um: 2 clk_scan_trunk_2_net clk_scan_trunk_3_net

On r24's mend stage's result and on its final database the open check
reads all 42 ruled nets whole (the final database passed sign-off's LVS).

What this leaves
----------------

With the flow of commit cbdc2dd, the replay meets the skew limit with
0.167 ns to spare and puts every sink within 3.0 to 3.911 ns (latest
3.882 ns); the window's top (3.8 ns) is missed by 0.082 ns, on side
branches' far sinks and the middle and fit trunks. A clean run of this
flow (``make signoff`` from a fresh clone) has not been made: the ECO's
first detailed route does not repeat from build to build, so its figures
will differ from the trials' in detail.
