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
