Runs r19 and r20: the rebuilt core clock routed
===============================================

Run r20 is ``make signoff JOBS=14`` in a fresh clone of commit 6d587ad,
with an empty build folder and an empty HOME (``env -i`` with PATH, HOME,
PDK_ROOT, PDK, FLOW_HOME and PYTHON_EXE only), started at 18:56 UTC and
left alone until it ended. Every stage was built by make from committed
files; placement and the tree ran on 8 threads, routing and the ECO on
14, with ``OR_SEED = 42``. It is the first routed build of the core clock
rebuilt from the stage budget (commits 07651ef and 4eb70af), with the
clock routing rule on the trunk nets only (6d587ad). Trials fp1 and u1 to
u4 ran beside r19 (``r19_trials.rst``). SRAM paths rest on the
typical-only SRAM views, so every figure on them is an estimate.

Result of r20: **SIGNOFF PASS**, 28 checks passed; not applicable: lock,
frozen, rebuilt, levels, faults, record. The core clock arrives at
3.366 to 3.911 ns at ss with sign-off's extraction (r17: 4.527 to 5.029 ns),
skew 0.545 ns against 0.6 ns, so the insertion window (3.0 to 3.8 ns) is
missed by 0.111 ns and stays open in ``signoff/pending``. The block is
therefore still not signed off against its specification.

What changed since run r17
--------------------------

- Commits 07651ef and 4eb70af: the core clock rebuilt from the stage
  budget (single clkinv_16 trunk stages and hubs, repeaters evenly spaced
  so that no trunk wire exceeds 1,000 um, trees cut by bisection for
  fewer levels, side branches from the root), judged at the tree stage in
  trials t0 to t17.
- Commit 6d587ad: the clock routing rule on the trunk and scan-trunk
  nets only (42 ruled nets, against 95 in r19 and 54 in r17), after run
  r19 (below).

Synthesis, floorplan and placement are r17's: ``3_place.odb`` has r17's
MD5 sum (7ce533b5...). The tree stage gave the sinks 3.488 to 3.809 ns at
ss on the placement estimate (``FLW-0945``), as in trial t17.

Global routing: no overflow in 110 s (met1 47.5%, met2 42.5%, met3 44.0%,
met4 18.5% of the resource in use), with no rule taken off. Detailed
routing: 0 markers after 1,102 s; the antenna repair after it found 84
violations and inserted 287 diodes. The ECO (``FLW-0977``: 529 new cells,
409 resized or moved, 2,318 nets routed again; 26 ruled clock nets kept
on their base route) and its timing rounds (func: 970 new cells, 542
nets over 0.62 ns split; shift: 85 new cells, 59 split) ended with, on
the extraction and wire estimates, func setup +1.043 ns at ss and hold
+0.095 ns at ff, shift setup +6.807 ns at ss and hold +0.152 ns at ff.

Sign-off
--------

``signoff run signoff/onyx_clu.toml -j 14 --out build/signoff/full
--record`` in r20's clone, 20:59 to 21:40 UTC::

    SIGNOFF PASS onyx_clu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Placed cells 105,267 (synthesis 77,637), cell area 1.110 mm2, wire
5.49 m, IR drop 0.316% (5.693 mV), power 139.5 mW on the workload (an
estimate), DRC 0 (density not checked), router markers 0, LVS clean
(SRAMs as black boxes). The figures are in ``runs/signoff.csv``, which
the run wrote.

Worst slack from sign-off's reports (ns):

====== ============ ============ ============
Mode   ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
====== ============ ============ ============
func   setup +1.363 setup +3.282 setup +4.120
       hold +0.547  hold +0.255  hold +0.149
shift  setup +6.803 setup +9.559 setup +10.649
       hold +0.547  hold +0.255  hold +0.149
====== ============ ============ ============

Worst paths: func setup at every corner, the read of ``u_rocopy`` into
``u_formatter/fifo_wdata[28]`` (typical SRAM views, estimates); hold at
ss and tt in both modes, the write of ``u_ring_writer/hist_din0[17]``
into ``u_hist0``; hold at ff in both modes, the scan link
``u_lane1/coefficient[15]`` into ``u_correlation/read_count[4]``; shift
setup, ``ro_ready`` into ``u_readout``.

SRAM reads, worst slack into the read registers at ss (ns; r17 routed from
its final database and sign-off's extraction, read the same way):

================ ===================================== ======= ========= ======
SRAM             Worst read endpoint (r20)             r17     r20 tree  r20
================ ===================================== ======= ========= ======
``u_rocopy``     ``u_formatter/fifo_wdata[28]``        +1.064  +1.733    +1.363
``u_derand``     ``u_fit_loader/amp_header[2]``        +1.253  +1.473    +1.489
``u_hist2``      ``u_correlation/dout_register[94]``   +2.853  +2.819    +2.828
``u_hist0``      ``u_correlation/dout_register[27]``   +3.209  +3.399    +3.423
``u_outfifo``    ``u_readout/skid[2][2]``              +7.516  +7.686    +7.509
================ ===================================== ======= ========= ======

The ``u_rocopy`` read loses 0.37 ns from the tree stage's placement
estimate to sign-off's extraction and the ``u_derand`` read gains 0.02 ns
(design review row 40: in r17 they lost 0.62 and 0.21 ns).

Own checks and views
--------------------

After sign-off ``make signoff`` ran the own checks and the hand-off views
in the same clone and exited 0 at 22:09 UTC (3 h 14 min in all)::

    own checks: 10 of 11 passed, 0 not as signoff/pending says
    views check: 0 failed (0 could not run), 100 s; exit 0

scan_shift, scan_capture (all three domains; the 32
``u_formatter/fifo_wdata`` flops behind SRAM outputs capture unknown
values, as in r17), fourstate, clock_tree, clock_skew, gated_share,
gate_enable, floorplan, bus_latency and power_sources pass;
clock_insertion is open as ``signoff/pending`` says. The Liberty views
give ``core_clk`` 3.138 to 3.659 ns of insertion at ss and 1.139 to
1.382 ns at ff (no OCV derate), the same as the block within the views
check's 20 ps tolerance.

Clock report of r20
-------------------

``make clock-report`` on the final database with sign-off's extraction
(it exits 2, since the insertion window is missed)::

    Corner          Sinks     Min     Max    Mean    Skew   (ns, late rising arrival)
    ss_100C_1v60    15255   3.366   3.911   3.636   0.545
    tt_025C_1v80    15255   1.850   2.216   2.010   0.367
    ff_n40C_1v95    15255   1.218   1.473   1.354   0.255

By branch at ss, tt and ff (ns; the side branches drive one to three
SRAM pins or far registers each):

===================== ===== ============ ============ ============ ============
Branch                Sinks ss           tt           ff           ss, tree
                                                                   stage (t17)
===================== ===== ============ ============ ============ ============
``clk_trunk_corr``    4,167 3.485-3.906  1.935-2.184  1.304-1.473  3.492-3.809
``clk_trunk_fit``     6,482 3.366-3.686  1.850-2.041  1.236-1.369  3.489-3.718
``clk_trunk_cluster`` 2,751 3.508-3.861  1.928-2.138  1.297-1.445  3.502-3.759
``clk_trunk_west``      639 3.572-3.841  2.014-2.160  1.370-1.464  3.492-3.700
``clk_trunk_middle``    652 3.552-3.828  1.959-2.124  1.319-1.431  3.487-3.698
``clk_trunk_east``      158 3.506-3.716  1.915-2.031  1.284-1.363  3.479-3.681
``clk_trunk_bus_*``     384 3.540-3.678  1.949-2.028  1.310-1.364  3.512-3.698
side branches (18)    1-3   3.416-3.911  1.850-2.216  1.218-1.472  3.496-3.760
``clk_side_west_1``       1 3.911        2.216        1.472        3.521
``clk_side_west_0``       1 3.875        2.195        1.461        3.595
===================== ===== ============ ============ ============ ============

The latest sinks are the port-0 clock pins of ``u_hist1`` (3.911 ns) and
``u_hist0`` (3.875 ns), each alone on a west side branch from the root,
and the correlation branch (3.906 ns). The two SRAM pins came 0.28 to
0.39 ns later than at the tree stage: their long wires run without the
routing rule since commit 6d587ad, and the balance on the routed
extraction did not take that back. At the SRAM clock pins the falling
edge arrives -0.02 to +0.26 ns later after its own edge than the rising
one at ss (``u_hist2/u_macro/clk0``: 3.706 and 3.967 ns), and 0.00 to
0.10 ns at ff. Every sink and gate clock pin sees an even count
of inversions; 88.0% of the core registers sit behind the regional gates.

Regional gate enables at ss with the 5% OCV derate, each a core_clk path
(own check gate_enable): +7.657 ns (cluster), +7.716 ns (correlation),
+7.770 ns (fit); r17: +6.500 to +6.603 ns.

Design review rows 28 and 32 on the routed database with sign-off's tt
extraction: the worst side-branch register clock pin slews 0.042 ns
(``u_correlation/done_count[2]``) and the worst SRAM clock pin 0.061 ns
(``u_hist1/u_macro/clk1``), against 0.15 ns; sign-off's clocks check
passed all 16 items, with clock-pin slew 108.7 ps at most at tt and the
port registers of every clock within 0.176 ns of their mean.

The latest path of each trunk branch
------------------------------------

The latest sink of each trunk branch on the final database with
sign-off's extraction at ss, and the same sink's clock path on the tree
stage's placement estimate, stage by stage (delay of each cell from the
output of the one before, ns; the padding cells in front of a trunk cell
or leaf are summed):

======================== ======================================== ===== ====== ======
Branch (latest sink)     Stage                                    Tree  Routed Drift
======================== ======================================== ===== ====== ======
correlation              port and root mux                        0.469 0.473  +0.004
(``u_correlation/``      correlation gate (sdlclkp_4)             0.520 0.531  +0.011
``flat[1][160]``)        trunk cell, two repeaters (clkinv_16)    0.991 0.978  -0.013
\                        hub (clkinv_16, 0.30 pF)                 0.476 0.512  +0.036
\                        top cell (clkinv_16, 0.32 pF)            0.438 0.428  -0.010
\                        level 2 (clkinv_16, 0.36 pF)             0.442 0.514  +0.072
\                        leaf (clkbuf_16) and sink pin            0.443 0.470  +0.027
\                        **sink**                                 3.779 3.906  +0.127
west tap                 port, root mux and root buffer           0.772 0.795  +0.023
(``u_ring_writer/``      padding (clkbuf_4)                       0.384 0.383  -0.001
``hist_addr0[23]``)      trunk cell, two repeaters                1.009 1.048  +0.039
\                        hub (0.30 pF)                            0.408 0.461  +0.053
\                        top cell, level 2, trim, leaf            1.117 1.154  +0.037
\                        **sink**                                 3.690 3.841  +0.151
cluster gate             port, mux, gate                          0.870 0.890  +0.020
(``u_clusterer/``        padding (four cells)                     0.973 1.002  +0.029
``s2_high[5]``)          trunk cell, repeater, hub                0.897 0.906  +0.009
\                        top, level 2, leaf (clkinv_8)            1.015 1.063  +0.048
\                        **sink**                                 3.755 3.861  +0.106
middle tap               port, mux, root buffer, padding          1.805 1.838  +0.033
(``u_config/``           trunk cell, repeater, hub                1.000 1.048  +0.048
``pedestals[131]``)      top, trim, leaf                          0.893 0.942  +0.049
\                        **sink**                                 3.698 3.828  +0.130
fit gate                 port, mux, gate, padding                 1.243 1.273  +0.030
(``u_lane4/ring[312]``)  trunk cell, hub                          1.067 1.018  -0.049
\                        top, level 2, trim, leaf                 1.372 1.395  +0.023
\                        **sink**                                 3.682 3.686  +0.004
east, bus north, bus     whole path                               3.572 3.612  -0.017
south taps                                                        to    to     to
\                                                                 3.695 3.716  +0.040
======================== ======================================== ===== ====== ======

By kind of stage: trunk cells and repeaters -0.055 to +0.067 ns (the
west trunk's second repeater +0.067), hubs -0.020 to +0.053 (+0.033 to
+0.053 on the four longest trunks), top cells -0.030 to +0.022, level-2
cells +0.001 to +0.072 (the correlation tree's +0.072), leaves and trims
at most +0.025, single padding cells -0.014 to +0.026. At the sink the five branches with the longest trunks drift
+0.004 to +0.151 ns, the correlation path +0.127 (r17: +0.167). The
plan's Stage budget had budgeted +0.10 ns.

Against run r17
---------------

=================================== ================== ==================
Figure (sign-off, final database)   r17 (b8f099e)      r20 (6d587ad)
=================================== ================== ==================
core sinks at ss (clock report)     4.527-5.029        3.366-3.911
core sinks at tt                    2.477-2.806        1.850-2.216
core sinks at ff                    1.648-1.888        1.218-1.473
skew at ss                          0.503              0.545
core sinks at ss, tree stage        4.655-4.926        3.488-3.809
delay cells at the tree stage       1,501              705
gate enables, setup at ss           +6.500 to +6.603   +7.657 to +7.770
func setup, ss / tt / ff            +1.064/3.188/4.071 +1.363/3.282/4.120
func hold, ss / tt / ff             +0.446/0.231/0.148 +0.547/0.255/0.149
shift setup, ss                     +6.998             +6.803
shift hold, ff                      +0.140             +0.149
placed cells                        106,460            105,267
cell area (mm2)                     1.119              1.110
wire (m)                            5.48               5.49
power on the workload (estimate)    140.3 mW           139.5 mW
IR drop, worst rail                 0.317%             0.316%
clock-pin slew at tt (max)          101 ps             109 ps
global-route overflow, DRC markers  0, 0               0, 0
sign-off verdict                    PASS, 28 passed    PASS, 28 passed
=================================== ================== ==================

Run r19: the clean run of 3e7723a, stopped in routing
-----------------------------------------------------

r19 was ``make signoff JOBS=14`` in a fresh clone of commit 3e7723a, with
an empty build folder and an empty HOME (``env -i`` with PATH, HOME,
PDK_ROOT, PDK, FLOW_HOME and PYTHON_EXE only), started at 17:01 UTC. Its
placement equals r17's (``3_place.odb`` MD5 7ce533b5...), and its
tree-stage database equals trial t17's (``4_cts.odb`` MD5 288efb55...):
3.488 to 3.809 ns at ss on the placement estimate (``FLW-0945``), setup
+1.473 ns and hold +0.090 ns at ff.

Its global route took 3,596 s, against 107 s in r17. The tree stage had
given the ``clock_trunk`` rule to 95 nets (``FLW-1016``; 54 in r17), 53
of them side-branch nets. The router could not remove the overflow and
took the rule off one net at a time, each after up to 58 more
iterations (``GRT-0273``): ``clk_scan_root_net``, ``clk_side_corr_7_net``,
``clk_trunk_west_repeater_net``, ``clk_side_corr_4_r1_net``,
``clk_side_west_3_r1_net``, ``clk_side_middle_1_r1_net`` and
``clk_side_corr_5_r1_net``. It then ended with no overflow (met1 49.9%,
met2 44.9%, met3 42.8%, met4 17.7% of the resource in use). Its
intermediate congestion reports put each of these nets in one gcell at
y = 448.5 to 469.2 um with a usage of 200 against a capacity of 0 to 4,
on the top edges of ``u_rocopy`` and ``u_outfifo``, where the south row's
port-0 pins meet the band. Detailed routing took 1,116 s and left no
marker. The antenna repair after it found 90 violations, inserted 215
diodes, took the rule off ``clk_side_corr_5_r2_net`` and stopped::

    [ERROR GRT-0183] Net u_formatter/net23710: heap underflow during 3D maze routing.

``make signoff`` exited 2 at 18:49 with no routed database and no
verdict.

The same tree-stage database routed globally in a session of its own (4
threads, the flow's layer adjustments from ``flow/pre_route.tcl``):

=============================== ============ ==================== =========
Rule on                         Iterations   Overflow (met2/3/4)  Time
=============================== ============ ==================== =========
95 nets, as built               10 (capped)  1 / 68 / 82          120 s
42 nets (none on side branches) 15           0                    29 s
=============================== ============ ==================== =========

Commit 6d587ad keeps the rule on the trunk and scan-trunk nets only
(design review row 43), and run r20 is its clean run.

CI rehearsal
------------

``.ci/run`` in a fresh clone of 6d587ad with an empty HOME, started at
21:53 UTC beside r20's own checks and views: ``ci: 7 passed, 0 failed``
in 1,237 s, over the 20-minute aim (1,165 s at 07651ef beside a sign-off
run and two trials).

Pictures and what was not checked
---------------------------------

The routed layout and the global router's congestion of r20 are
``images/r20_routed.png`` and ``images/r20_congestion.png``.

Not checked here: the repeatability of r20's ECO (r17r showed that the
ECO's detailed route does not repeat at 14 threads; r20 was not built
twice); global routing of trial fp1; why the routed balance left the two
west side-branch SRAM pins 0.28 to 0.39 ns later than at the tree stage.
