Run r23: the ECO mend stage on run r22's timing rounds
======================================================

Run r23 is ``make signoff JOBS=14`` in the clone of runs r21 and r22,
fast-forwarded to commit bcf827f, which adds the ECO mend stage
(``flow/eco_mend.tcl``) between the second timing round and the finish,
with an empty HOME (``env -i`` with PATH, HOME, PDK_ROOT, PDK, FLOW_HOME and
PYTHON_EXE only), started at 14:16 UTC. Every stage up to the second
timing round was up to date by its stamp (the MD5 sums of its inputs and
command), so r23 reused r21's base flow (RTL of dbb352a) and r22's ECO
session and timing rounds (scripts of 2ec8428), redid the base GDS merge,
and ran the mend, the finish and the GDS from 14:17. Its first sign-off
(15:22 UTC, at bcf827f) was stopped at 15:39 after 17 checks: slack and
electrical failed only because ``signoff/pending`` still held r22's rows,
under which nothing failed any more ("nothing fails under the pending row
... remove the row"); every other check so far had passed. Commit 3744dba
removes the three sign-off rows, and ``make signoff`` at 3744dba in the
same clone (every flow stage up to date) ran sign-off, the own checks and
the hand-off views from 15:40 UTC; a62462a, fast-forwarded into the clone
during that sign-off, changes only the text of the two own-check rows of
``signoff/pending``. SRAM paths rest on the typical-only SRAM views, so
every figure on them is an estimate.

Result: **SIGNOFF PASS** with 28 checks passed, so r23's layout is release
1.4. The core clock's insertion (3.420 to 4.137 ns at ss) and skew
(0.716 ns) still miss their targets; both are own checks and rows of
``signoff/pending``.

The mend stage
--------------

The stage extracts r22's second timing round (``6_0_eco_timing2.odb``) at
the three corners in sessions of their own (14:17:54 to 14:18:01 UTC),
mends it on those extractions and routes incrementally (to 14:32, 14
minutes; its detailed route 5.5 minutes, 885 markers in the first pass and
none at the end). Its log::

    [INFO FLW-1041] func mode, before, on the extraction: slow setup -2.605 hold 0.435, typ setup 2.992 hold 0.242, fast setup 3.904 hold 0.150 (ns)
    [INFO FLW-1042] before, on the extraction: 11 slew, capacitance and fanout violations at any corner.
    [INFO FLW-1045] Chain of 30 buffers within 41.8 um from load_slew33681 to net net34789: 29 removed; load_slew33681, now sky130_fd_sc_hd__buf_4, drives 3 loads on net net33672 over an estimated 304 um, slew 0.305 ns at ss.
    [INFO FLW-1041] func mode, after the chains, on the extraction and wire estimates: slow setup 0.762 hold 0.435, typ setup 2.992 hold 0.242, fast setup 3.904 hold 0.150 (ns)
    [INFO FLW-1059] scan_out[0]: slew 0.799 ns at ss; driver slew_split_shift_1834715 resized from sky130_fd_sc_hd__buf_8 to sky130_fd_sc_hd__buf_12, 0.601 ns on the extraction.
    [INFO FLW-1059] u_lane2/ring\[168\]: slew 0.757 ns at ss; driver u_lane2/ring\[168\]$_DFFE_PP_ resized from sky130_fd_sc_hd__sedfxbp_1 to sky130_fd_sc_hd__sedfxbp_2, 0.445 ns on the extraction.
    [INFO FLW-1048] clk_leaf_fit_l1_314_net: slew 0.153 ns at u_lane4/ring\[172\]$_DFFE_PP_/CLK at tt; driver clk_leaf_fit_l1_314 moved from (2922.84, 867.68) to the centre of its 20 loads (2898.644, 815.864) before legalization.
    [INFO FLW-1052] clk_leaf_fit_l1_314 legalized at (2895.7, 816.0).
    [INFO FLW-1053] 4 cells resized or moved; 12 nets to route again.
    [INFO FLW-1042] after the mends, on the extraction and wire estimates: 0 slew, capacitance and fanout violations at any corner.

The stage's figures before the mends equal r22's sign-off to 5 ps (setup
-2.605 against -2.600 ns at ss, hold +0.435, +0.242 and +0.150 against
+0.436, +0.242 and +0.150 ns), and it counts 11 slew misses, as r22's
failed electrical item did (sign-off named two of its pins): the five pins
of the chained net, and six that the chain's removal left, ``scan_out[0]``
(0.80 ns) and its driver, and four pins of the output net of
``u_lane2/ring[168]`` (0.76 ns).

Why one net took 29 buffers: the timing round's wire estimate
(``flow/eco_timing.tcl``, step 2) puts one lumped load on a changed net
with ``set_load``, and it stays on the net under its name whatever
``repair_design`` inserts in front of it. The round's log shows pass
after pass of ``repair_design`` inserting one buffer while three or four
capacitance misses stay, across the calls of its estimate loop; the 29
buffers sat within 42 um of each other at the driver, 300 um from the
loads. The round's estimate itself
is unchanged at this commit (its stamp would otherwise make the two
timing rounds run again), so the mend stage undoes what it leaves.

Before the stage was committed it ran six times as a trial on the same
database (``ONYX_MEND_TRIAL=1``, stopped before routing, 8 threads). The
first three stopped with ``GRT-0703`` in ``remove_buffers``, which joins
the routes of each removed buffer's two nets while the incremental global
route is started; the stage now removes the chain by hand and lets the
changed nets be routed again. In the fourth, the clock step took every
clock net with any pin over 0.14 ns at tt, 112 tree nets among them, and
would have moved side-branch repeaters by up to 600 um; it now reads only
register and SRAM clock pins, which is what sign-off's clock slew judges,
and took one net. The fifth left the six slew misses named above, which
the data-net step of the sixth mended. The chain finder found one
chain within 100 um on this database; every other chain of three or more
single-load buffers spans 500 um or more (repeaters of long wires).

An extraction of the mend database with the flow's rules (not sign-off's)
read func setup +0.74 ns and hold +0.44 ns at ss, the clock pins of
``clk_leaf_fit_l1_314`` at 139 ps at tt, and no data pin over the SDC's
limit; the core sinks at ss spanned 3.420 to 4.106 ns.

Finish
------

``flow/eco_finish.tcl`` on the mend database, 14:32 to 15:15 UTC: four
antenna rounds (70, 8, 1 and 1 nets; r22: 70, 9, 1 and 1), each with a
detailed route, then fill; the final report and GDS ended at 15:22.

Sign-off
--------

``signoff run signoff/onyx_clu.toml -j 14 --out build/signoff/full
--record`` in the clone at 3744dba, from 15:40 to 16:54 UTC::

    SIGNOFF PASS onyx_clu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check passed: design, bench (18 items), size, coverage, structure,
equiv, crossings, gatesim (24 of 24), mutants (29 of 30, 16 of 20 in
control), parasitics, grid, electrical (19 items, worst slew 0.64 ns at
``u_hist2/u_macro/addr0[4]`` at ss), slack (36 items), corners, power,
placement, antenna, macros, ir, exceptions, clocks (16 items, clock-pin
slew 139.07 ps at tt at ``u_lane4/ring[172]``, 0 of 16,763 pins over),
sdc, constrained, rtl, routing, lvs (SRAMs as black boxes), drc (4,390 s;
density not checked, SRAMs as black boxes) and goals.

Worst slack from sign-off's report (ns):

====== ============ ============ ============
Mode   ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
====== ============ ============ ============
func   setup +0.735 setup +2.976 setup +3.893
       hold +0.438  hold +0.242  hold +0.150
shift  setup +6.945 setup +9.431 setup +10.662
       hold +0.438  hold +0.242  hold +0.150
====== ============ ============ ============

The worst func setup path at every corner runs from ``u_derand``'s read
port (``dout1[10]``) to ``u_fit_loader/amp_header[10]``, an estimate on
the typical-only SRAM view; the pedestal registers' path of r22 no longer
appears among the worst. Recorded figures (``runs/signoff.csv``, which the
run wrote): event time 480 cycles, 75,928 synthesized cells, 102,444
placed, cell area 1.107 mm2, wire 5.40 m, power 141.5 mW on the workload
(an estimate), static drop 0.319% (5.74 mV), setup slack +0.735 ns, hold
slack +0.150 ns.

Clock report of r23
-------------------

``scripts/clock_report.py --branches`` on the final database with
sign-off's extraction (from the first sign-off's parasitics, which the
second wrote again from the same database)::

    Corner          Sinks     Min     Max    Mean    Skew   (ns, late rising arrival)
    ss_100C_1v60    15226   3.420   4.137   3.725   0.716
    tt_025C_1v80    15226   1.840   2.318   2.055   0.478
    ff_n40C_1v95    15226   1.207   1.542   1.379   0.335

Every branch reads within 0.001 ns of r22's (``r22_freeze.rst``):
the mend moved one leaf driver of the fit branch, whose 20 flops are not
at either end of the spread. The latest sinks are the two clock pins of
``u_hist0`` (4.137 ns on ``clk_side_corr_1``, 4.072 ns on
``clk_side_west_0``) and the correlation branch (up to 4.097 ns); the
earliest is ``u_correlation/dout_register[136]`` at 3.420 ns. 88.1% of the
15,211 core registers sit behind the regional gates, and the regional
gate enables meet setup at ss with the 5% OCV derate by +7.665 ns
(cluster), +7.734 ns (correlation) and +7.837 ns (fit).

The ECO is not what moved the arrivals from r20's: the total wire of the
clock nets on r22's final database is within 0.3% of r21's base route
(349,979 against 349,040 um), and the 42 ruled trunk nets within 0.2%
(33,623 against 33,563 um). The one net that grew much is
``clk_leaf_fit_l1_314_net`` (272 to 541 um), the leaf whose pins broke the
slew limit in r22. The later sinks thus come with r21's base flow (the
new placement; its tree stage already put the latest sink 0.08 ns after
r20's). On the mend database with the flow's own extraction, 70 sinks on
13 leaves lie below 3.506 ns and 317 on 39 leaves below 3.537 ns, the
earliest start that a 0.6 ns skew allows with the latest sink where it
is; no balancing was tried.

The two latest sinks' paths, read at ss with sign-off's extraction and
the SDC's 5% derate (``report_checks -format full_clock_expanded`` to
``u_hist0/u_macro/addr1[0]`` and ``addr0[0]``), each pass balancing delay
cells that the tree stage put in front of its side branch:
``clk_delay_2131357`` (clkbuf_2, 0.370 ns) before ``clk_side_corr_1``,
and ``clk_delay_3231368`` (clkbuf_2, 0.218 ns) and ``clk_delay_3931375``
(clkbuf_16, 0.278 ns) before ``clk_side_west_0``. Each branch then runs
through four clkinv_16 repeaters (0.17 to 0.61 ns each, the longest
0.612 ns on ``clk_side_corr_1_r3``) and a clkinv_4 at the SRAM. By
subtraction, taking those delay cells out would bring the two pins to
about 3.77 and 3.58 ns, and the correlation branch (4.097 ns) would be
the latest; the change in load and slew was not computed.

Within the correlation branch the spread is in its last two levels. The
earliest sink, ``u_correlation/dout_register[136]`` (3.420 ns with the
derate), hangs on ``clk_leaf_corr_l1_6`` (one flop) behind
``clk_leaf_corr_l2_2``, which drives that leaf alone: the two stages take
0.173 and 0.193 ns. A sink on the full leaf ``clk_leaf_corr_l1_314`` (20
flops) behind ``clk_leaf_corr_l2_21`` (18 leaves, 0.347 pF) takes 0.530
and 0.413 ns there, 0.58 ns more, for the same trunk delay within
0.05 ns.

Own checks and views
--------------------

``make signoff`` ran the own checks and the hand-off views after sign-off
in the same clone (16:54 to 17:38 UTC) and ended with exit status 0::

    own checks: 10 of 12 passed, 0 not as signoff/pending says
    views check: 0 failed (0 could not run), 157 s; exit 0

scan_shift (8 chains, 356 s), scan_capture (3 domains, 16,761 flops,
1,499 s), fourstate, pointer_skew, clock_tree, gated_share, gate_enable,
floorplan, bus_latency and power_sources passed; clock_insertion and
clock_skew are open as ``signoff/pending`` says. In the capture test the
160 flops of ``u_correlation/dout_register``, behind the history SRAMs'
outputs, capture unknown values (r20: the 32 flops of
``u_formatter/fifo_wdata``), which checks nothing about them. The
Liberty views match the block within 20 ps on the compared ports and give
``core_clk`` an insertion of 3.099 to 3.785 ns at ss and 1.100 to
1.419 ns at ff (views without OCV derate, on their own extraction).

Against runs r20 and r22
------------------------

=================================== ================== ================== ==================
Figure (sign-off, final database)   r20 (6d587ad)      r22 (800dc3f)      r23 (3744dba)
=================================== ================== ================== ==================
core sinks at ss (clock report)     3.366-3.911        3.420-4.137        3.420-4.137
skew at ss                          0.545              0.716              0.716
func setup, ss / tt / ff            +1.363/3.282/4.120 -2.600/2.976/3.893 +0.735/2.976/3.893
func hold, ss / tt / ff             +0.547/0.255/0.149 +0.436/0.242/0.150 +0.438/0.242/0.150
shift setup, ss                     +6.803             +6.942             +6.945
clock-pin slew at tt (max)          109 ps             153 ps             139 ps
data-net slew misses at ss          0                  11 pins            0
placed cells                        105,267            n/r                102,444
power on the workload (estimate)    139.5 mW           141.5 mW           141.5 mW
static drop, worst rail             0.316%             n/r                0.319%
sign-off verdict                    PASS, 28 passed    FAIL (electrical,  PASS, 28 passed
                                                       slack, clocks)
=================================== ================== ================== ==================

r23's func setup at ss (+0.735 ns) is 0.63 ns below r20's: r20's worst
path was ``u_rocopy``'s read at +1.363 ns, r23's is ``u_derand``'s read
into the fit loader; both are estimates on the typical-only SRAM views.
r22's func timing round read +0.528 ns at ss on the extraction of the
ECO's first session's database, before its own repairs, so the lower
figure came before the mend stage; r21's and r20's paths were not
compared.

CI rehearsal
------------

``.ci/run`` in a fresh clone of a4d6784 with an empty HOME, started at
15:19 UTC at ``nice 19`` beside r23's finish and sign-off: ``ci: 8
passed, 0 failed`` in 1,924 s. Again in a fresh clone of ed79787 (this
record's first commit), started at 17:38 UTC after the own checks and
views, without ``nice``: ``ci: 8 passed, 0 failed`` in 1,950 s.

Pictures and what was not checked
---------------------------------

The routed layout of r23 is ``images/r23_routed.png``; its global route
is r21's base route, whose congestion is ``images/r22_congestion.png``.

Not checked here: whether a build of the same commit from an empty build
folder gives this layout (r23 reuses r21's base flow and r22's ECO
sessions; the base flow repeats from build to build, the ECO's detailed
routes do not, so such a build would need its own sign-off); the timing
rounds' chaining itself, which the mend stage undoes but does not prevent;
the first sign-off beyond its first 17 checks.
