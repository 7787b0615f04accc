Run r24: one clean build with the core clock balanced on the routed database
============================================================================

Run r24 is ``make signoff JOBS=14`` in a fresh clone of commit d24dded,
with an empty build folder and an empty HOME (``env -i`` with PATH, HOME,
PDK_ROOT, PDK, FLOW_HOME and PYTHON_EXE only), started at 19:53 UTC and
left alone; sign-off ended at 01:01 UTC and the views at 01:13. Every stage was built by make
from the files of that commit: the RTL frozen at dbb352a, the flow of
release 1.4 (run r23), and commit 8d4d103, which adds the core clock
balance to the ECO's mend stage (``flow/clock_balance.tcl``) and runs the
own checks that read only the final database beside sign-off. d24dded
removes the ``clock_skew`` row from ``signoff/pending``. Placement and the
tree ran on 8 threads, routing and the ECO on 14, with ``OR_SEED = 42``.
SRAM paths rest on the typical-only SRAM views, so every figure on them is
an estimate.

Result: **SIGNOFF PASS** with 28 checks passed, but the core clock misses
both targets: 3.516 to 4.150 ns at ss, skew 0.634 ns (own checks
clock_insertion and clock_skew). On the mend stage's result the balance
had met the skew limit (0.585 ns with the flow's extraction); the finish's
antenna rounds then laid the correlation branch's first trunk net anew at
four times the resistance, and every correlation sink came 0.089 ns
later. r24 is not a release.

Base flow: r21's again
----------------------

Synthesis to the routed base database took 1 h 52 min (19:53 to 21:45).
Every base stage's database has the MD5 sum of run r21's (``1_synth.odb``
ea6b5ced..., ``3_place.odb`` 1b689d22..., ``4_cts.odb`` 555a72e4...,
``5_route.odb`` 108a99a0..., base ``6_final.odb`` e4cc35c9...), so the tree
stage and the base route are r21's, as the stamps' rule expects.

ECO and its timing rounds
-------------------------

The ECO's first session ran from 21:45 to 22:02, the func timing round to
22:32 and the shift round to 22:58. The ECO's log shows r21's and r22's
figures (``FLW-0977``: 515 new cells, 421 resized or moved, 2,324 nets
routed again; after its edits, on placement estimates, setup +0.680 ns at
ss and hold +0.150 ns at ff), and the func round split 533 routed nets
over 0.62 ns, as r22's did. Their detailed routes are new, so the figures
below the first session differ from r22's in the last digits.

The mend stage and the clock balance
------------------------------------

The stage extracted the shift round's result at the three corners and ran
from 23:00 to 23:16 UTC. Its log::

    [INFO FLW-1041] func mode, before, on the extraction: slow setup -2.608 hold 0.452, typ setup 2.962 hold 0.236, fast setup 3.884 hold 0.150 (ns)
    [INFO FLW-1046] 29 chained buffers removed.
    [INFO FLW-1059] scan_out[0]: slew 0.797 ns at ss; driver slew_split_shift_2034716 resized from sky130_fd_sc_hd__buf_8 to sky130_fd_sc_hd__buf_12, 0.596 ns on the extraction.
    [INFO FLW-1061] 1 data nets over 0.70 ns at ss: 1 drivers resized, 0 repeaters.
    [INFO FLW-1067] Core clock on the extraction before the balance: 15226 sinks, 3.418 to 4.097 ns at ss; 2503 cells may be resized.
    [INFO FLW-1068] Pass 1: 247 cells resized; sinks 3.411 to 4.075 ns at ss.
    [INFO FLW-1063] Latest sink without a delay cell in front: reference 4.006 ns at ss.
    [INFO FLW-1065] clk_delay_3231368: taken out (0.229 ns of its own), latest sink below it reckoned 3.839 ns.
    [INFO FLW-1069] Pass 2: 1 delay cells resized, 1 to be taken out; sinks 3.411 to 4.006 ns at ss (reckoned).
    [INFO FLW-1070] Pass 3: floor 3.486 ns, 10 cells resized; sinks 3.467 to 4.006 ns at ss (reckoned), skew 0.539 ns.
    [INFO FLW-1072] Clock balance: 247/1/10 cells resized in passes 1, 2 and 3, 1 delay cells taken out; sinks reckoned 3.467 to 4.006 ns at ss, skew 0.539 ns; setup at ss 0.694 ns, hold at ff 0.133 ns on the extraction.
    [INFO FLW-1049] 0 clock leaf drivers moved.
    [INFO FLW-1053] 259 cells resized or moved; 302 nets to route again.
    [INFO FLW-1042] after the mends, on the extraction and wire estimates: 0 slew, capacitance and fanout violations at any corner.

Before the balance, on the flow's extraction at ss, the core sinks arrived
at 3.418 to 4.097 ns (r23's last timing round, trial bal2 below: 3.420 to
4.106 ns). Pass 1 resized 247 cells below 37 nets whose latest sink was
later than 3.75 ns, most of them leaves with few flops that had been
clkbuf_16 (below ``clk_leaf_corr_l2_21``, 16 of its 18 leaves: its latest
sink 4.093 to 4.006 ns). Pass 2 took the reference from the latest sink
without a delay cell in front (the correlation branch, 4.006 ns), made
``clk_delay_3231368`` (in front of ``u_hist0``'s port-0 side branch)
faster and then took it out. Pass 3 raised the sinks below 3.486 ns by ten
resizes: the fit gate's delay cell ``clk_delay_131337`` (6,483 sinks, to
clkbuf_8), two cells of the side branch ``clk_side_fit_0``, the
correlation top cell ``clk_top_corr_2`` (460 sinks, to clkinv_8), the
level-2 cell ``clk_leaf_corr_l2_0`` (30 sinks), the one- and two-flop
leaves behind single-load level-2 cells (``clk_leaf_corr_l2_1`` and
``_l2_2`` to clkinv_1, their leaves to clkdlybuf4s15_2), and the delay
cell in front of one side branch. No hold check undid a change. The stage
then routed 302 nets again, laid the 42 ruled nets anew, and ended with no
router marker.

On the flow's extraction of the mend stage's result (``6_0_eco_mend.odb``,
read beside sign-off with ``flow/eco_extract.tcl`` at the three corners
and ``scripts/clock_report.py``), the core sinks arrived at 3.467 to
4.052 ns at ss, skew 0.585 ns (0.391 ns at tt, 0.304 ns at ff): the
balance's figure and 0.046 ns of drift on the latest correlation leaves.

Finish and GDS
--------------

The finish (23:16 to 23:45) numbered 9,798 antenna diodes and ran three
antenna rounds (81, 7 and 1 nets over a rule), each with a detailed route
that ended with no marker; before each of those routes it removes the
wires of the 42 nets that carry the clock routing rule, so that they are
laid anew (``flow/eco_finish.tcl``; run r06 left four such nets open when
they were kept). The report and GDS steps followed to 23:51.

Those three re-lays undid part of the balance. The correlation branch's
first trunk net, ``clk_trunk_corr_net`` (``clk_trunk_corr`` to
``clk_trunk_corr_1_repeater``, about 770 um), has on the extraction at ss:

====================================== =========== ===========
Database                               R (ohm)     C (pF)
====================================== =========== ===========
last timing round (flow's extraction)  360         0.139
mend stage (flow's extraction)         321         0.141
final (sign-off's extraction)          1,355       0.138
run r23's final (sign-off's)           332         0.141
====================================== =========== ===========

Its wire length stayed within 2% (766 to 787 um in every database read),
so the finish's re-lay put it on thinner layers or more vias. Its load's
edge went from 0.140 to 0.209 ns at ss, and every one of the 4,164
correlation sinks came 0.089 ns later than on the mend stage's result.

Sign-off
--------

``signoff run signoff/onyx_clu.toml -j 14 --out build/signoff/full
--record`` from 23:51 UTC, with the own checks that read only the final
database beside it::

    SIGNOFF PASS onyx_clu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check passed, DRC last (3 of 3 items, 4,183 s; density not checked,
SRAMs as black boxes), LVS clean (SRAMs as black boxes), gatesim 24 of
24, the electrical check's 19 items (no slew, capacitance or fanout miss;
the clocks check's clock-pin slew item passes), mutants with the same five
survivors as r23. Figures that the run wrote (``runs/signoff.csv``):
power 140.6 mW on the workload (an estimate), cell area 1.103 mm2, wire
5.40 m, setup slack +0.671 ns, hold slack +0.094 ns.

Worst slack from sign-off's reports (ns):

====== ============ ============ ============
Mode   ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
====== ============ ============ ============
func   setup +0.671 setup +2.960 setup +3.891
       hold +0.463  hold +0.223  hold +0.094
shift  setup +6.937 setup +9.428 setup +10.660
       hold +0.463  hold +0.223  hold +0.094
====== ============ ============ ============

Worst setup at ss: ``u_derand``'s read port into
``u_fit_loader/amp_header`` (typical SRAM views, an estimate). Worst hold
at ff: ``u_lane3/accumulator[34]`` into ``u_correlation/flat[0][298]``,
+0.094 ns against r23's +0.150 ns: its capture flop is on the correlation
branch, which came 0.089 ns later at ss on the final database.

Core clock
----------

``scripts/clock_report.py`` on the final database with sign-off's
extraction, run in r24's clone beside sign-off once its parasitics were
written (it exits non-zero, since the insertion window and the skew limit
are missed)::

    Corner          Sinks     Min     Max    Mean    Skew   (ns, late rising arrival)
    ss_100C_1v60    15226   3.516   4.150   3.755   0.634
    tt_025C_1v80    15226   1.876   2.345   2.075   0.470
    ff_n40C_1v95    15226   1.224   1.579   1.390   0.355

By branch at ss (ns):

===================== ===== ============ ============ ============
Branch                Sinks r24          r23          r20
===================== ===== ============ ============ ============
``clk_trunk_corr``    4,164 3.568-4.150  3.420-4.097  3.485-3.906
``clk_trunk_fit``     6,480 3.516-3.905  3.493-3.906  3.366-3.686
``clk_trunk_cluster`` 2,751 3.535-3.779  3.539-3.781  3.508-3.861
``clk_trunk_west``      611 3.668-3.887  3.683-3.912  3.572-3.841
``clk_trunk_middle``    613 3.592-3.881  3.610-3.964  3.552-3.828
``clk_trunk_east``      199 3.554-3.763  3.560-3.847  3.506-3.716
``clk_trunk_bus_*``     384 3.570-3.845  3.576-3.855  3.540-3.678
side branches (19)    1-3   3.526-3.962  3.463-4.137  3.416-3.911
===================== ===== ============ ============ ============

The latest sink is ``u_correlation/compressed[1][35]`` below
``clk_top_corr_5`` (4.150 ns), the earliest ``u_lane2/partial_sum[3][11]``
on the fit branch (3.516 ns). ``u_hist0``'s clock pins are at 3.819 (port
0, its delay cell taken out) and 3.962 ns (port 1, after pass 1 resized
two cells on the net of ``clk_side_root_corr`` that feeds its side
branch: 4.097 to 3.976 ns reckoned). Every sink and gate clock pin sees an even
count of inversions; 88.1% of the 15,211 core registers sit behind the
regional gates.

Own checks and views
--------------------

The own checks that read only the final database ran beside sign-off
(``build/own/beside.txt``)::

    PASS       scan_shift          330 s  (log build/own/scan_shift.log)
    PASS       scan_capture       1438 s  (log build/own/scan_capture.log)
    PASS       fourstate             1 s  (log build/own/fourstate.log)
    PASS       pointer_skew          1 s  (log build/own/pointer_skew.log)
    PASS       floorplan            20 s  (log build/own/floorplan.log)
    PASS       bus_latency           4 s  (log build/own/bus_latency.log)
    PASS       power_sources         2 s  (log build/own/power_sources.log)
    own checks: 7 of 7 passed, 0 not as signoff/pending says

In the scan capture test the 160 flops of ``u_correlation/dout_register``
capture unknown values again, as in r23; they are counted and not
compared. The clock checks run after sign-off with its extraction; their
figures are the clock report's above (clock_tree, gated_share and
gate_enable pass; clock_insertion and clock_skew fail). At d24dded
``signoff/pending`` had no ``clock_skew`` row, so the run's own-check
step fails on that item (``own checks: 3 of 5 passed, 1 not as
signoff/pending says``) and ``make signoff`` ended with exit status 2 at
01:13 UTC; the row is back, with r24's figures, in commit 340fa5e, and
``scripts/own_checks.py --only clock`` on r24's database and sign-off's
extraction against that file reads both items OPEN (pending), 0 not as
``signoff/pending`` says. The hand-off views were built last and read
back: ``views check: 0 failed (0 could not run), 155 s``.

Trials beside r24
-----------------

Each ran on the clone of runs r21 to r23 (base flow of r21, r22's timing
rounds), on the shift round's result ``6_0_eco_timing2.odb`` and the flow's
extraction of it, with the committed mend script unless named otherwise;
routed trials on 4 threads at ``nice 10``. Figures are at ss with the
flow's extraction; the clock report (``scripts/clock_report.py``) read
each routed trial's own extraction.

====== ================================================ ============================== ==========
Trial  What                                             Core sinks at ss (ns)           Skew (ns)
====== ================================================ ============================== ==========
bal1   an earlier version of the passes (pass 1 on      3.420-4.067 reckoned            0.647
       leaves only, hold judged once at the end), not
       routed
bal2   the committed balance, not routed                3.469-4.009 reckoned            0.540
bal3   the committed balance, routed                    3.477-4.063 (clock report)      0.585
split2 bal3 and a twin of the correlation hub           3.516-4.059 (clock report)     0.543
       ``clk_trunk_corr_hub1_repeater`` on its input
       net, which took ``clk_top_corr_5``, routed
bal4   the committed balance again on bal3's routed     3.529-4.049 reckoned            0.519
       result and its extraction, not routed
====== ================================================ ============================== ==========

- bal1: one raise in pass 3 (``clk_top_fit_4`` to clkinv_8, 1,070 fit
  sinks 0.22 ns later) took hold at ff to +0.081 ns; undoing the raises
  from the last one back undid all 18 others before it. The committed
  version judges hold after each net's new sizes in pass 1 and after each
  raise in pass 3, and keeps the rest.
- bal3: func setup +0.717 ns at ss and hold +0.134 ns at ff, shift setup
  +6.943 ns and hold +0.134 ns (OpenSTA on the trial's extraction, one
  corner a session). Routed, the latest correlation leaves came 0.054 ns
  later than reckoned (``clk_leaf_corr_l2_21``: 4.001 to 4.063 ns against
  4.009): the rerouted net of ``clk_top_corr_5`` reached that level-2
  cell 0.030 ns later, and its resized leaves' nets were routed anew.
- split2: the twin took ``clk_top_corr_5`` 0.075 ns earlier, but its input
  pin lengthened the trunk net of ``clk_trunk_corr_2_repeater``, whose
  loads then slewed 0.32 against 0.25 ns, so every correlation top cell
  came about 0.05 ns later; the latest sinks were then those that pass 3
  had raised under ``clk_top_corr_2`` (up to 4.059 ns), which it had
  reckoned 0.003 ns under its ceiling. Not adopted.
- bal4: a second round on a routed result corrects the drift of the first
  by its reckoning; it sized ``clk_top_corr_2`` back up in pass 1 and down
  again in pass 3, so the ceiling of pass 3 (the latest sink less 0.05 ns)
  leaves too little room for the routing that follows. Not routed.

Tree-stage trials (``ONYX_CTS_TRIAL``, stopped after the branch balance,
on r21's placement with copies of the tree scripts): level-2 groups of at
most 12 leaves within 500 um (A) and 10 within 400 um (B), against 18
within 700 um. Before padding the correlation branch's latest sink was
3.868 ns (A, 3 levels, 384 cells) and 4.083 ns (B, 4 levels) against
3.840 ns at r21's tree stage; after balancing 3.568 to 3.908 ns (A) and
3.783 to 4.155 ns (B) against 3.546 to 3.893 ns. Smaller level-2 groups
give more top cells and heavier upper levels; not adopted.

What is left
------------

- Core clock insertion (3.516 to 4.150 ns at ss against 3.0 to 3.8 ns,
  and later than release 1.3's 3.911 ns) and skew (0.634 ns against
  0.6 ns): rows of ``signoff/pending``. r24 is the first of the attempts
  that the requirements' rule counts for these targets on the RTL of
  dbb352a; it is not a release, and release 1.4 (run r23) stays current.
- What the run shows: the balance met the skew limit on the mend stage's
  result (0.585 ns with the flow's extraction) and the finish's antenna
  rounds, which lay the ruled trunk nets anew before each detailed route,
  lost it on one trunk net. Next, not tried: keep the ruled nets' routes
  through the finish (with the open-net check that run r06 called for), or
  balance after the last route that re-lays them; and a wider margin under
  the latest sink in pass 3 (its ceiling of 0.05 ns was used up by
  routing in trial split2).
- The latest sink stays above 3.8 ns with the balance: the correlation
  branch's latest leaves reckon 4.006 ns after pass 1, and the stage budget
  (design plan) puts the fewest stages at 3.07 to 3.34 ns.
