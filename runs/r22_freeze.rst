Runs r21 and r22: the RTL freeze of dbb352a laid out
====================================================

Run r21 is ``make signoff JOBS=14`` in a fresh clone of commit dbb352a,
with an empty build folder and an empty HOME (``env -i`` with PATH, HOME,
PDK_ROOT, PDK, FLOW_HOME and PYTHON_EXE only), started at 07:28 UTC. It
lays out the new RTL freeze: one synchronized write pointer for the five
receive buffers, events in flight from their serving edge, and the gap
flag from the serving edge to the end of the window read (design review
rows 44 to 46), with the ECO's clock-branch step matched to the side-branch
cells (row 47). At 07:43, during placement, the clone was fast-forwarded
to 8cd61eb, which adds the bench run ``edges`` and changes documents only;
the flow reads none of those files. r21 was stopped in its ECO at 09:47
(below).

Run r22 is ``make signoff JOBS=14`` again in the same clone, fast-forwarded
to 2ec8428, which removes the ECO's clock-branch step. Every stage of the
base flow was up to date by its stamp (the MD5 sums of its inputs and
command), so r22 reused r21's base database, redid the base GDS merge
(33 s) and ran the ECO from 09:48 UTC. Its first sign-off failed the
crossings check on a name of the configuration: ``u_rx*.write_pointer``
matched no crossing, since only link 0's Gray pointer crosses at dbb352a.
That sign-off was stopped at 11:51 after 14 checks (crossings the only
failure). Commit 800dc3f names only ``u_rx0.write_gray``, and ``make
signoff`` at 800dc3f in the same clone (every flow stage up to date) ran
sign-off, the own checks and the hand-off views from 11:52. ``make
signoff`` at 800dc3f or any later commit that changes only documents and
run records builds the same layout. SRAM paths rest on the typical-only
SRAM views, so every figure on them is an estimate.

Result of r22: **SIGNOFF FAIL** on three checks (electrical, slack and
clocks), each on a few pins, so r22 is not a release and release 1.3
(run r20) stays the latest. The core clock also came later and wider than
in r20 (3.420 to 4.137 ns at ss, skew 0.716 ns against 0.6 ns), so the
own checks clock_insertion and clock_skew fail; both are rows of
``signoff/pending``, as are the three sign-off failures since.

Base flow of r21
----------------

Synthesis and floorplan took 4 minutes; utilization at the floorplan is
45.39% (r20: 45.5%) and the floorplan check passes. 16,761 scan flops
(r20: 16,802) sit in eight chains of 2,095 flops (one of 2,096). The tree
stage gave the core sinks 3.546 to 3.893 ns at ss on the placement
estimate (``FLW-0945``; r20 and trial t17: 3.488 to 3.809), so the new
placement costs 0.08 ns at the latest sink before routing. Global
routing: no overflow in 323 s (met1 45.3%, met2 42.1%, met3 43.0%, met4
19.5% of the resource in use), 42 ruled nets. Detailed routing and its
antenna repair: 58 minutes, no marker.

The ECO's clock-branch step in r21
----------------------------------

With the step matched to the side-branch cells (dbb352a), r21's ECO chose
42 side-branch nets whose slew at tt exceeded 0.13 ns on the base route
and put a clkbuf_16 on each, up to four on one branch, and took out 18
balancing delay cells in front of them::

    [INFO FLW-0975] clk_side_corr_8_r2_net: slew 0.386 ns at clk_side_corr_8_r3/A at tt; 1 repeaters over 793 um to 1 loads.
    [INFO FLW-0985] clk_side_corr_8_r2_net: 1 repeaters, 0.000 ns of delay cells taken out in front of clk_side_corr_8.
    [INFO FLW-0986] 18 balancing delay cells removed in front of repeated branches.
    [INFO FLW-0976] 42 clock nets repeated with 42 clkbuf_16; 87 antenna diodes removed from the clock nets that are routed again.

The side branches already repeat their long wires at the tree stage, so
each of these is one more stage behind a balanced branch, and run r20,
where the step matched nothing, met the clock-pin slew after the plain
reroute on met3 and met4 (108.7 ps at tt). The step was removed (commit
2ec8428, design review row 47) and r21 was stopped before its ECO wrote a
database. Its effect on the arrivals was not measured.

ECO and sign-off of r22
-----------------------

The ECO ran from 09:49 to 11:44 UTC. Its first session routed 91 clock
nets longer than 200 um again on met3 and met4 and kept 30 ruled nets on
their base route; 137 clock nets over 0.13 ns of slew at tt were routed
again without their diodes, and no net took a repeater (``FLW-0976``: 86
diodes removed). With its repairs (``FLW-0977``: 515 new cells, 421
resized or moved, 2,324 nets routed again) the placement estimates read
func setup +0.680 ns at ss and hold +0.150 ns at ff. The func timing
round (533 routed nets over 0.62 ns split, four ``u_outfifo`` outputs
buffered, 1,010 new cells) ended at setup +0.528 ns at ss and hold
+0.013 ns at ff on the extraction and wire estimates, the shift round
(108 new cells) at setup +6.944 ns and hold +0.150 ns. The finish took four
antenna rounds (70, 9, 1 and 1 nets) before the check found none.

Sign-off
--------

``signoff run signoff/onyx_clu.toml -j 14 --out build/signoff/full
--record`` in the clone at 800dc3f, from 11:53 UTC, ended **SIGNOFF FAIL**. Three
checks failed, each on a few pins::

    FAIL  electrical   17 of 19 items passed, 815 s
            fail slew/func/ss_100C_1v60: 11 pins over; worst ANTENNA_3880/DIODE 1.293 ns (at most 0.75), u_config/place19220/A 1.293 ns (at most 0.75)
    FAIL  slack        35 of 36 items passed, 822 s
            fail setup/func/ss_100C_1v60: -2.6003 ns (at least 0), u_accept/accept_count[1]$_SDFFE_PP0P_/Q to u_config/pedestals[114]$_SDFFE_PP0P_/D; 6 of 63524 endpoints miss, by 14.78 ns in all
    FAIL  clocks       14 of 16 items passed, 1663 s
            fail slew/func/tt_025C_1v80: 153.04 ps (at most 150), u_lane4/ring[172]$_DFFE_PP_/CLK; 8 of 16763 pins over

(the shift-mode items fail on the same pins). The setup miss and the slew
miss are one net. The path from ``u_accept/accept_count`` through the
in-flight count and the quasi-static write check reaches the pedestal
registers through a chain of 28 ``buf_2`` wire buffers (``wire33706`` to
``wire34797``, about 0.22 ns each) and a ``clkbuf_1`` (``wire34798``) whose
output slews 1.293 ns into ``u_config/place19220`` and carries
``ANTENNA_3880``. Such wire buffers are made where the ECO's func timing
round splits a routed net over 0.62 ns (``FLW-1005``: 533 nets split in
r22); why one net took 28 of them was not established. In r20 the same
round left func setup at +1.363 ns. The clock-pin slew miss (153 ps at
tt against 150, 8 pins of the fit lanes) is r22's alone; r20 had 108.7 ps.

Worst slack from sign-off's timing reports (ns):

====== ============ ============ ============
Mode   ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
====== ============ ============ ============
func   setup -2.600 setup +2.976 setup +3.893
       hold +0.436  hold +0.242  hold +0.150
shift  setup +6.942 setup +9.430 setup +10.661
       hold +0.436  hold +0.242  hold +0.150
====== ============ ============ ============

Every other check passed: design, bench (18 items), size, coverage,
structure, equiv, antenna, crossings, gatesim (24 of 24), placement,
mutants, power, grid, parasitics, corners, macros, ir, rtl, exceptions,
sdc, constrained, routing, lvs, drc (3,998 s; density not checked, SRAMs
as black boxes) and goals. It ended at 12:59 UTC::

    SIGNOFF FAIL onyx_clu (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Recorded figures (``runs/signoff.csv``, which the run wrote): event time
480 cycles, 75,928 synthesized cells, cell area 1.107 mm2, wire 5.40 m,
power 141.5 mW on the workload (an estimate), setup slack -2.600 ns, hold
slack +0.150 ns.

Own checks and views
--------------------

``make signoff`` runs the own checks and the hand-off views after
sign-off in the same clone. They were still running when this record was
written, so their results are not recorded here; the clock report above, run by
hand beside sign-off, is the clock part of the own checks
(clock_insertion and clock_skew fail, clock_tree, gated_share and
gate_enable pass). ``make pointer-skew`` and the bench run ``edges`` passed
in the CI rehearsal and in sign-off's bench.

Clock report of r22
-------------------

``make clock-report`` on the final database with sign-off's extraction,
run beside sign-off once its parasitics were written (it exits non-zero,
since the insertion window and the skew limit are missed)::

    Corner          Sinks     Min     Max    Mean    Skew   (ns, late rising arrival)
    ss_100C_1v60    15226   3.420   4.137   3.725   0.716
    tt_025C_1v80    15226   1.840   2.318   2.055   0.478
    ff_n40C_1v95    15226   1.207   1.542   1.379   0.335

By branch at ss (ns):

===================== ===== ============ ============
Branch                Sinks r22          r20
===================== ===== ============ ============
``clk_trunk_corr``    4,164 3.420-4.097  3.485-3.906
``clk_trunk_fit``     6,480 3.493-3.906  3.366-3.686
``clk_trunk_cluster`` 2,751 3.539-3.781  3.508-3.861
``clk_trunk_west``      611 3.683-3.912  3.572-3.841
``clk_trunk_middle``    613 3.611-3.964  3.552-3.828
``clk_trunk_east``      199 3.560-3.847  3.506-3.716
``clk_trunk_bus_*``     384 3.576-3.857  3.540-3.678
side branches (19)    1-3   3.463-4.137  3.416-3.911
``clk_side_corr_1``       1 4.137        n/r
``clk_side_west_0``       1 4.073        3.875
===================== ===== ============ ============

The latest sinks are the two clock pins of ``u_hist0``: port 1 on the
side branch ``clk_side_corr_1`` (4.137 ns) and port 0 on
``clk_side_west_0`` (4.073 ns). The correlation trunk branch spreads
0.677 ns on its own (r20: 0.421 ns), from ``u_correlation/dout_register``
at 3.420 ns to 4.097 ns, and so sets most of the skew. Every sink and gate
clock pin sees an even count of inversions; 88.1% of the 15,211 core
registers sit behind the regional gates. Regional gate enables at ss with
the 5% OCV derate: +7.664 ns (cluster), +7.733 ns (correlation), +7.836 ns
(fit).

What moved the arrivals from r20 to r22 was not established. Three
things differ: the placement (new RTL), the tree stage (0.08 ns later at
its latest sink on the placement estimate), and the ECO, which routed the
42 ruled trunk nets anew in each of its two timing rounds and four antenna
rounds. A stage-by-stage comparison of the latest paths, tree stage
against routed, as made for r20, was not made for r22.

Against run r20
---------------

=================================== ================== ==================
Figure (sign-off, final database)   r20 (6d587ad)      r22 (800dc3f)
=================================== ================== ==================
core sinks at ss (clock report)     3.366-3.911        3.420-4.137
core sinks at tt                    1.850-2.216        1.840-2.318
core sinks at ff                    1.218-1.473        1.207-1.542
skew at ss                          0.545              0.716
core sinks at ss, tree stage        3.488-3.809        3.546-3.893
gate enables, setup at ss           +7.657 to +7.770   +7.664 to +7.836
func setup, ss / tt / ff            +1.363/3.282/4.120 -2.600/2.976/3.893
func hold, ss / tt / ff             +0.547/0.255/0.149 +0.436/0.242/0.150
shift setup, ss                     +6.803             +6.942
clock-pin slew at tt (max)          109 ps             153 ps
scan flops                          16,802             16,761
global-route overflow, DRC markers  0, 0               0, 0
sign-off verdict                    PASS, 28 passed    FAIL (electrical,
                                                       slack, clocks)
=================================== ================== ==================

Tests of the three RTL repairs
------------------------------

Each was run on the RTL of 35e2ad2 and on dbb352a:

================================ ======================================= ==========
Test                             RTL of 35e2ad2                          dbb352a
================================ ======================================= ==========
``pointer_skew``, case late      ERRORS 0x040000 after releases 1 and 3, pass
                                 78 slot mismatches
``pointer_skew``, case early     link 3 four slots behind link 0 after   pass
                                 releases 1 and 3, 76 slot mismatches
bench ``edges``                  STATUS 0x07; no gap flag on the         pass
                                 eight-gap event and on the accepts
                                 served 2 and 1 edges before and at the
                                 gap's counting edge
================================ ======================================= ==========

CI rehearsal
------------

``.ci/run`` in a fresh clone of 2ec8428 with an empty HOME, started at
09:50 UTC at ``nice 19`` beside r22's ECO: ``ci: 8 passed, 0 failed`` in
1,866 s (r20's rehearsal: 7 steps in 1,237 s).

Pictures and what was not checked
---------------------------------

The routed layout and the global router's congestion of r22 (the
congestion from r21's base route) are ``images/r22_routed.png`` and
``images/r22_congestion.png``.

Not checked here: the cause of the later and wider clock arrivals of r22
against r20 (no stage-by-stage comparison of the latest paths was made);
the effect of r21's repeaters on the arrivals (r21 was stopped before its
ECO wrote a database); the repeatability of r22's ECO (built once); the
first sign-off of r22 beyond its first 14 checks; r22's own checks and
hand-off views, which ran after this record.
