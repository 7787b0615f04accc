Run r04: first full pass to GDS and sign-off
============================================

The design at the RTL freeze (35e2ad2, W = 6) through the whole flow with
``make flow-final`` on 8 threads, ``OR_SEED = 42``: synthesis, floorplan,
grid, scan replacement, global placement with chain stitching, detailed
placement, the planned clock trunk and leaf trees, global and detailed
routing with antenna repair, fill and GDS. The flow scripts are those of
commit ddd985f; global routing ran twice (below), and the second run used
that commit's settings. Slacks before sign-off are OpenROAD's estimates;
SRAM paths rest on the typical-only SRAM views, so every slack on them is an
estimate.

Synthesis and floorplan
-----------------------

.. code-block:: text

   85,849 standard cells, 784,407 um2 (16,802 flops: 4,346 dfxtp_1, 12,456 edfxtp_1)
   # cells with scan flops 920691 um2, macros 1713352 um2, core 2937.10 x 1950.24 um, utilization 0.460
   export DIE_AREA = 0.000 0.000 2957.340 1972.000

Placement and scan
------------------

Global placement took 30 minutes with the stitch. The stitcher cut the 16,802 scan
flops into eight chains by position:

.. code-block:: text

   chain    flops latches  wire_mm  domains
   0         2100       1      44.6 rx_clk > core_clk
   1         2100       0      39.1 core_clk
   2         2100       0      50.4 core_clk
   3         2101       0      34.4 core_clk
   4         2100       0      35.1 core_clk
   5         2100       0      35.5 core_clk
   6         2100       0      31.0 core_clk
   7         2101       1      41.9 core_clk > ro_clk
   [INFO FLW-0936] 16802 flops stitched into 8 chains with 2 lockup latches and 1509 scan enable buffers.

================================== ============ ============
Stage                              Setup WS     Hold WS
                                   (ss, ns)     (ff, ns)
================================== ============ ============
global placement (ideal clocks)    +1.33        +0.06
detailed placement (ideal clocks)  +1.54        +0.06
clock tree, after repair           +0.89        +0.10
global route, after repair         +0.38        +0.04
================================== ============ ============

The gate-level shift simulation passed on the detailed-placement database
(all eight chains, 129 to 130 bits through each after the fill, 5 min 28 s)
and failed on a copy with one link of chain 3 cut. The early sign-off passed
on the stitched global placement (lock, placement, exceptions, sdc,
constrained).

.. image:: images/r04_placed.png

Clock tree
----------

``flow/cts.tcl`` built the trunk, the three gates at their hubs and the leaf
trees (23 minutes for the stage); ``flow/post_cts.tcl`` added 2,668 delay cells to balance 23 branches
and repaired timing:

.. code-block:: text

   [INFO FLW-0941] 2668 delay cells balance 23 clock branches.
   [INFO FLW-0942] slow corner: worst setup 0.894 ns, worst hold 0.278 ns
   [INFO FLW-0942] fast corner: worst setup 3.989 ns, worst hold 0.096 ns

``scripts/clock_report.py`` on the tree (placement estimates):

.. code-block:: text

   Corner          Sinks     Min     Max    Mean    Skew   (ns, late rising arrival)
   ss_100C_1v60    15255   6.501   6.911   6.731   0.409
   tt_025C_1v80    15255   3.646   3.951   3.770   0.306
   ff_n40C_1v95    15255   2.480   2.725   2.559   0.246
   Registers 15240, of which 13407 behind a regional gate (88.0%). SRAM clock pins 15.
   FAIL  clock_insertion: insertion at ss_100C_1v60 is at most 3.8 ns  (6.911 ns)
   PASS  clock_skew: skew at ss_100C_1v60 is at most 0.6 ns  (0.409 ns)
   PASS  gated_share: at least 60% of registers are gated  (88.0%)

Why insertion misses the window is worked out in the design plan (Clock
trunk, As built in run r04): the correlation gate's leaf tree takes 3.7 ns
at ss, and every other branch is padded to it.

Global routing
--------------

The first global route, with the stock 30 rip-up rounds and a met2 share of
0.45, stopped with congestion (GRT-0116): its report listed three gcells
over capacity, all on the top edge of ``u_derand`` where its port-1 pins
meet the north channel, and its final table a total overflow of 65 (45 on
met3, 17 on met4, 3 on met2). The gcells listed had fallen from 1,293 after
5 rounds to 304, 25, 7, 5 and 3. Overall
use was 43%, so the cause was local. The second route (100 rounds allowed,
met2 share 0.35) reached zero overflow after 34 rounds; the stage took 41
minutes with its repairs:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            408099        211602           51.85%             0 /  0 /  0
   met2            676493        310216           45.86%             0 /  0 /  0
   met3            483891        213564           44.13%             0 /  0 /  0
   met4            459146         89676           19.53%             0 /  0 /  0
   Total          2027629        825058           40.69%             0 /  0 /  0

Antenna repair at global route placed 10,955 diodes and left 3 nets over
the ratio, for detailed routing's own repair. The netlist of the tree's
database could not be read by sign-off (a clock buffer and its output net
shared a name); ``flow/post_route.tcl`` renames those 30 nets before
detailed routing.

Detailed routing, fill and GDS
------------------------------

Detailed routing took 2 h 47 min with its antenna rounds: 44,958 markers
after the first pass, then 20,021, 16,913, 1,418, 72, 16 and none. Five
rounds of antenna repair followed (261, 26, 23, 20 and 3 diodes, 333 in
all), each with a detailed route of its own, and ended with no antenna
violation and no routing marker. Signal wire: 5.80 m. Fill cells, metal
fill, the final report and the GDS took about 25 minutes more. ORFS's
stage times sum to 17,792 s (4 h 57 min), the failed first global route
aside.

.. image:: images/r04_routed.png

Routing-demand estimate (RUDY) of the globally routed database; the macro
rows show as blocked:

.. image:: images/r04_congestion.png

Sign-off
--------

The full ``signoff run signoff/onyx_clu.toml`` on ``6_final`` was started
once the flow ended, and had not finished when the session closed. By then
it had passed bench, size, coverage, structure, equiv, antenna, crossings,
placement, gatesim (22 of 22 items, the bench on the synthesized and the
final netlist), grid, mutants, macros, power, parasitics and corners, and
failed electrical and slack with the same figures as the pre-fill run
below; its other checks (clocks, sdc, constrained, exceptions, routing,
rtl, ir, drc, lvs, goals, record) had not reported. A run of the timing, layout and structural checks on
the routed database before metal fill (``5_route``, ``-D final=5_route``)
finished its parts as follows. Its grid failure does not hold for the
final database, where the final report stage has connected the late cells'
supply pins (grid passed in the full run):

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  antenna      1 of 1 items passed
   FAIL  grid         6 of 7 items passed
         fail pins: 1673160 supply pins are on no net of their kind
   PASS  crossings    7 of 7 items passed
   PASS  macros       11 of 11 items passed
   FAIL  electrical   8 of 19 items passed
         fail slew/func/ss_100C_1v60: 2816 pins over; worst u_hist2/u_macro/addr0[3] 1.509 ns (at most 0.75)
         fail fanout/func/ss_100C_1v60: 2 pins over; worst clkbuf_6_43__f_clk_gated_fit/X 24 (at most 20)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]
   PASS  parasitics   3 of 3 items passed
   PASS  corners      12 of 12 items passed
   FAIL  slack        30 of 36 items passed
         fail hold/shift/ss_100C_1v60: -3.5287 ns, u_readout/read_gray[3] to u_readout/g_sync[3].u_read_sync/stage1; 12 of 44928 endpoints
         fail output_hold/shift/ss_100C_1v60: -2.5014 ns, u_readout/ro_valid to scan_out[7]
         fail hold/shift/ff_n40C_1v95: -1.3612 ns; 118 of 44928 endpoints

Worst slack by mode and corner (sign-off's extraction of ``5_route``):

====== ============== ============ ============
Mode   Corner         Setup (ns)   Hold (ns)
====== ============== ============ ============
func   ss_100C_1v60   +0.43        +0.17
func   tt_025C_1v80   +2.72        +0.05
func   ff_n40C_1v95   +3.69        +0.03
shift  ss_100C_1v60   +6.77        -3.53
shift  tt_025C_1v80   +9.50        -2.01
shift  ff_n40C_1v95   +10.61       -1.36
====== ============== ============ ============

The functional mode closes at every corner. The worst paths are in
sign-off's ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, which are
build output and not kept here. Every shift-mode hold miss is a functional
D input on a crossing between the ro and core trees, or the scan_out[7]
port that chain 7 reaches from the ro domain: in shift all domains run on
``scan_clk``, the core tree arrives about 3 ns after the ro tree, and the
flow repaired hold against the func SDC only. Each open item, with its
figure and cause, is in ``signoff/pending``.

Clock on the routed database
----------------------------

``scripts/clock_report.py`` on ``5_route`` with sign-off's extracted
parasitics for each corner:

.. code-block:: text

   Corner          Sinks     Min     Max    Mean    Skew   (ns, late rising arrival)
   ss_100C_1v60    15255   6.447   7.361   6.733   0.914
   tt_025C_1v80    15255   3.514   4.110   3.672   0.596
   ff_n40C_1v95    15255   2.315   2.706   2.417   0.391
   Registers 15240, of which 13407 behind a regional gate (88.0%). SRAM clock pins 15.
   Earliest at ss_100C_1v60: u_lane0/ring[207]$_DFFE_PP_/CLK 6.447 ns. Latest: u_correlation/dout_register[98]$_DFF_P_/CLK 7.361 ns.
   FAIL  clock_insertion: insertion at ss_100C_1v60 is at most 3.8 ns  (7.361 ns)
   FAIL  clock_skew: skew at ss_100C_1v60 is at most 0.6 ns  (0.914 ns)
   PASS  gated_share: at least 60% of registers are gated  (88.0%)

Skew at ss grew from 0.41 ns (placement estimate) to 0.91 ns; the latest
sink is one of the ten correlation registers beside the core edges. In this
run the script also failed its clock_tree item on 507 antenna diodes that
hang on clock nets; it now passes over diodes, and a second run with that
change gave the same arrivals and passed clock_tree.

Own checks on the final database
--------------------------------

.. code-block:: text

   PASS       scan_shift          399 s
   PASS       fourstate             1 s
   PASS       floorplan            19 s
   PASS       bus_latency           7 s
   PASS       power_sources         4 s

The first own-check run failed floorplan (the script crashed reading routed
wires, a check that belongs to sign-off's routing check and was removed) and
bus_latency (antenna diodes and chain 7's lockup latch counted as loads of
the bus flops); both scripts were mended and passed on the same database.
