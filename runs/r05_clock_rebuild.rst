Run r05: rebuilt clock trees, shift-mode hold repair, slew repair after the diodes
==================================================================================

The frozen design (35e2ad2, W = 6) through the whole flow with the scripts of
commit eaca042: ``make flow-place`` and ``make flow-cts`` on 8 threads and
``make flow-final`` with routing on 14 threads, ``OR_SEED = 42``. Synthesis,
floorplan, placement and the scan chains are those of run r04 (same scripts
and seed, same results: 85,849 cells, die 2957.34 x 1972.00 um, eight chains
of 2,100 and 2,101 flops with two lockup latches and 1,509 scan-enable
buffers); global placement took 22 minutes. What changed is the clock tree
stage, a shift-mode step after it, and a slew repair after the antenna
diodes at global route. Slacks before sign-off are OpenROAD's estimates; SRAM
paths rest on the typical-only SRAM views, so every slack on them is an
estimate.

Clock tree
----------

``flow/cts.tcl`` builds the trunk, the gates and every core tree itself
(design plan, Clock trunk, As built from run r05 on); the tree builder makes
only the rx and ro trees. It buffered all eight ``scan_in`` ports, split off
far sinks (5 of the fit gate's, 16 of the correlation gate's, 3 of the
cluster gate's) and built:

.. code-block:: text

   [INFO FLW-0937] clk_tap_bus_north_net: tree of 3 levels, 25 cells.
   [INFO FLW-0937] clk_tap_bus_south_net: tree of 3 levels, 26 cells.
   [INFO FLW-0937] clk_tap_east_net: tree of 3 levels, 42 cells.
   [INFO FLW-0937] clk_tap_middle_net: tree of 3 levels, 130 cells.
   [INFO FLW-0937] clk_tap_west_net: tree of 3 levels, 132 cells.
   [INFO FLW-0937] clk_gated_fit_net: tree of 4 levels, 641 cells.
   [INFO FLW-0937] clk_gated_corr_net: tree of 4 levels, 556 cells.
   [INFO FLW-0937] clk_gated_cluster_net: tree of 4 levels, 246 cells.

``flow/post_cts.tcl`` found no clock net over fanout 20, balanced 34
branches with 1,254 delay cells (2,668 in r04) and repaired timing:

.. code-block:: text

   [INFO FLW-0945] core sinks after balancing: 4.182 to 4.658 ns at ss (placement estimate)
   [INFO FLW-0942] slow corner: worst setup 1.198 ns, worst hold 0.360 ns
   [INFO FLW-0942] fast corner: worst setup 4.133 ns, worst hold 0.100 ns

The stage took 8 minutes (23 in r04). ``scripts/clock_report.py`` on the
tree's database (placement estimates):

.. code-block:: text

   Corner          Sinks     Min     Max    Mean    Skew   (ns, late rising arrival)
   ss_100C_1v60    15255   4.184   4.663   4.444   0.479
   tt_025C_1v80    15255   2.371   2.658   2.523   0.287
   ff_n40C_1v95    15255   1.637   1.839   1.736   0.202
   Registers 15240, of which 13407 behind a regional gate (88.0%). SRAM clock pins 15.
   FAIL  clock_insertion: insertion at ss_100C_1v60 is at most 3.8 ns  (4.663 ns)
   PASS  clock_skew: skew at ss_100C_1v60 is at most 0.6 ns  (0.479 ns)
   PASS  gated_share: at least 60% of registers are gated  (88.0%)

Run r04's tree stage, on the same placement, gave 6.50 to 6.91 ns at ss by
the same estimate. The new trees were worked out on this placement in
trials of the clock script alone, each with a path report to the latest
sink of three regions:

==================================================== ============ ============ ============
Tree (worst rising arrival at ss, estimate, ns)      Fit          Correlation  Ring writer
==================================================== ============ ============ ============
bisection (clkbuf_8 leaves), hub buffers in series   5.35         6.63         5.38
leaves within 100 um, a trunk wire for each hub      4.83         5.87         3.99
inverter levels, gates at their median               4.44         5.19         3.74
a trunk wire for each gate, side buffers             4.24         4.69         3.88
clkinv_8 at level 2, spread limit 1,500, mux2_8      4.04         4.56         3.98
==================================================== ============ ============ ============

A first pass of this run's clock stage with the first row's scripts ended
at 6.99 to 7.30 ns after balancing; its database was discarded.
(The first row ran on the global placement; the others on the detailed
one.) A mux2_8 in place of the root mux2_4 gave nothing (its falling edge
is slower) and was dropped.

Shift mode
----------

``flow/shift_hold.tcl`` read the tree's database with the shift SDC in a
session of its own. Under ``scan_clk`` the rx domain arrived last, through
the long scan-clock wire to its root mux at the west edge:

.. code-block:: text

   [INFO FLW-0963] before: core_clk domain, 15255 sinks, mean scan_clk arrival 4.905 ns
   [INFO FLW-0963] before: rx_clk domain, 1346 sinks, mean scan_clk arrival 7.027 ns
   [INFO FLW-0963] before: ro_clk domain, 238 sinks, mean scan_clk arrival 2.998 ns
   [INFO FLW-0963] after: core_clk domain, 15255 sinks, mean scan_clk arrival 7.019 ns
   [INFO FLW-0963] after: rx_clk domain, 1346 sinks, mean scan_clk arrival 7.027 ns
   [INFO FLW-0963] after: ro_clk domain, 238 sinks, mean scan_clk arrival 6.906 ns
   [INFO FLW-0964] 8 delay cells on the root muxes' scan inputs.
   [INFO RSZ-0046] Found 236 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 393 hold buffers.
   [INFO FLW-0965] shift mode, slow corner: worst setup 6.928 ns, worst hold 0.360 ns
   [INFO FLW-0965] shift mode, fast corner: worst setup 10.520 ns, worst hold 0.100 ns

The delay cells sit on the muxes' scan inputs, so func mode does not see
them.

Global routing
--------------

The first try of the stage stopped in ``flow/post_route.tcl``: a slew
repair (``repair_design`` with a 20% margin) after the antenna pass ended
with EST-0104 (inconsistent parasitics state), once inside a
``global_route -start_incremental`` bracket and once in the flow's own
order. A test of the same hook with the repair ahead of the antenna pass,
in a scratch session on this run's clock-tree database, stopped with
GRT-0029 on the pin of a new repair buffer. The hook went back to r04's
antenna pass alone, and the third try of the stage (20 minutes) routed
with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            408071        206289           50.55%             0 /  0 /  0
   met2            676493        300430           44.41%             0 /  0 /  0
   met3            483891        218417           45.14%             0 /  0 /  0
   met4            459146         96905           21.11%             0 /  0 /  0
   Total          2027601        822041           40.54%             0 /  0 /  0

The flow's repair on global-route parasitics fixed 455 slew and 4
capacitance violations (199 buffers, 393 resized cells) and added 87 hold
buffers. The flow's antenna pass placed 4,663 diodes and the 30%-margin
pass 6,919 more, leaving 2 nets for detailed routing.

Detailed routing, fill and GDS
------------------------------

Detailed routing took 1 h 22 min on 14 threads (2 h 47 min on 8 in r04):
45,161 markers after the first pass, then 19,792, 16,882, 1,513, 96, 17,
1, 1 and none. Five rounds of antenna repair followed (282, 85, 66, 40 and
27 diodes), each with a detailed route of its own, and ended with no
routing marker and one antenna violation by OpenROAD's check: the clock
branch of ``u_hist0``'s port-1 clock pin (``clk_sram_hist0_clk1_net``),
whose met4 side-area ratio is 22,609 against 13,262 at the SRAM pin.
Signal wire: 5.80 m. Fill, the final report and the GDS took about 7
minutes. ORFS's stage times from the clock tree on: 8 min (tree), 20 min
(global route), 82 min (detailed route), 7 min (fill, GDS, report).

.. image:: images/r05_routed.png

Clock nets on the final database (the flow's final report picture):

.. image:: images/r05_clocks.png

Routing-demand estimate (RUDY) of the globally routed database:

.. image:: images/r05_congestion.png

Pictures: ``make flow-image`` (and the flow's ``final_clocks`` report
picture), each reduced with ``convert -resize 600x -colors 64``.

Sign-off
--------

``make signoff JOBS=14`` ran the full ``signoff run signoff/onyx_clu.toml``
on ``6_final`` with ``--record`` (build/signoff/full). Its checks as they
reported (``signoff/pending`` holds each open item with its cause):

.. code-block:: text

   PASS  lock, design, bench, coverage, size, structure, equiv
   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: clk_sram_hist0_clk1_net on met4 at u_hist0/u_macro/clk1 (ratio 22609.47, at most 13261.84)
   PASS  gatesim (22 of 22), mutants, grid, placement, crossings, parasitics
   FAIL  electrical   13 of 21 items passed
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_hist2/u_macro/dout1[29] 27.8 fF (at most 27.56)
         fail slew/func/ss_100C_1v60: 2907 pins over; worst u_clusterer/_15439_/A1 1.526 ns (at most 0.75), ANTENNA_1273/DIODE 1.526 ns
         fail slew/func/tt_025C_1v80: 12 pins over; worst u_clusterer/_15439_/A1 0.8828 ns (at most 0.75)
         (the same in shift; fanout and port buffers now pass)
   PASS  macros
   FAIL  slack        30 of 37 items passed
         fail hold/func/ss_100C_1v60: -0.020023 ns, u_ring_writer/err_id_gap[2]$_SDFF_PP0_/Q to u_correlation/difference[0][30]$_DFF_P_/SCD; 1 of 46428 endpoints
         fail hold/func/tt_025C_1v80: -0.068797 ns, u_config/pedestals[55]$_SDFFE_PP0P_/Q to u_correlation/flat[0][728]$_DFFE_PP_/SCD; 12 of 46428 endpoints
         fail hold/func/ff_n40C_1v95: -0.058586 ns, the same path; 10 of 46428 endpoints
         (the same three in shift; scan_out output hold now passes)
   PASS  corners, power
   PASS  ir           2 of 2 items passed (0.32% worst drop on each rail)
   PASS  rtl, exceptions, sdc, constrained, routing, lvs
   PASS  drc          3 of 3 items passed, 3908 s (note: density was not checked)
   PASS  goals
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row onyx_clu:record: remove the row
         note: 14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL onyx_clu (not signed off): 25 passed; failed: antenna, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

The run took 66 minutes on 14 cores; DRC (klayout) ran for about 45 of
them and reported last. It judged against the pending list of run
r04, which had no rows for the new items (antenna, clocks, func hold,
capacitance) and a row for the run record, which this run wrote. Those rows
were added and the record row removed after the run; the run was not made
again with them. Power on the workload: 138.9 mW, an estimate (the SRAMs
count only what their Liberty states; activity from a run without cell
delays). Static IR drop: 0.32% on each rail, fed at the 142 VDD and 144 VSS
met5 strap ends. Sign-off's clocks check::

   FAIL  clocks       14 of 16 items passed
         fail slew/func/tt_025C_1v80: 434.43 ps (at most 150), u_correlation/done_count[0]$_SDFFE_PP0P_/CLK; 24 of 16804 pins over
         fail slew/shift/tt_025C_1v80: the same

Worst slack by mode and corner (sign-off's extraction of ``6_final``):

====== ============== ============ ============
Mode   Corner         Setup (ns)   Hold (ns)
====== ============== ============ ============
func   ss_100C_1v60   +0.40        -0.020
func   tt_025C_1v80   +2.92        -0.069
func   ff_n40C_1v95   +3.83        -0.059
shift  ss_100C_1v60   +6.42        -0.020
shift  tt_025C_1v80   +9.34        -0.069
shift  ff_n40C_1v95   +10.53       -0.059
====== ============== ============ ============

The shift-mode crossings that missed hold by up to 3.53 ns in r04 now meet
it. Every hold miss left is a scan link, a register's Q straight into the
next one's SCD, between branches whose trees are matched at ss but not at
the fast corners: the worst at ff launches on the west tap's tree at 1.52 ns
and captures on the correlation gate's at 1.83 ns. The clock-pin slew misses
are on the far-sink branches, whose clkbuf_16 stands beside the gate and
drives 1 to 1.6 mm of wire (``u_correlation/done_count[0]`` hangs on
``clk_far_gated_corr_0``).

Clock on the routed database
----------------------------

``scripts/own_checks.py`` with sign-off's extracted parasitics (a run of
its own, started while sign-off was still running):

.. code-block:: text

   Corner          Sinks     Min     Max    Mean    Skew   (ns, late rising arrival)
   ss_100C_1v60    15255   4.205   5.425   4.671   1.219
   ff_n40C_1v95    15255   1.541   1.940   1.699   0.399
   Registers 15240, of which 13407 behind a regional gate (88.0%). SRAM clock pins 15.
   Earliest at ss_100C_1v60: u_lane2/partial_sum[25][12]$_DFFE_PP_/CLK 4.205 ns. Latest: u_correlation/flat[1][270]$_DFFE_PP_/CLK 5.425 ns.
   FAIL  clock_insertion: insertion at ss_100C_1v60 is at most 3.8 ns  (5.425 ns)
   FAIL  clock_skew: skew at ss_100C_1v60 is at most 0.6 ns  (1.219 ns)
   PASS  gated_share: at least 60% of registers are gated  (88.0%)

The tree met skew by the placement estimate (0.48 ns) and not once routed.
A path report to the latest sink on ``6_final`` with the ss parasitics
shows where: the correlation gate's stage, which includes its 2.2 mm input
wire from the trunk pair, takes 1.56 ns against 0.75 ns by estimate; the
trunk's clkinv_16 is 0.2 ns faster than estimated and the other stages are
within 0.1 ns of their estimates (the estimate's worst sink was another
register of the same branch). The router laid that net
(``clk_trunk_gate_corr_net``) as 1,803 um of met3, 265 um of met4, 544 um
of met2 and 409 um of met1: the trunk rule sets width and spacing on met3
and met4 only and does not keep the net off the thin lower layers, whose
resistance per micron is about six times met3's in the flow's RC table. The
far-sink net ``clk_far_gated_corr_0_net`` runs 470 um on met1 and 433 um on
met2. Keeping clock nets on met3 and met4 (``set_routing_layers -clock``)
is the next change to try.

Own checks on the final database
--------------------------------

.. code-block:: text

   PASS       scan_shift          290 s
   PASS       fourstate             1 s
   PASS       clock_tree           96 s
   OPEN (pending) clock_insertion      96 s
   OPEN (pending) clock_skew           96 s
   PASS       gated_share          96 s
   PASS       floorplan            23 s
   PASS       bus_latency           6 s
   PASS       power_sources         3 s
   own checks: 7 of 9 passed, 0 not as signoff/pending says

The scan shift simulation also passed on the clock-tree database, before
routing (5 min 31 s).
