Trials t0 to t17: the core clock's stages rebuilt, and run r17r
===============================================================

Run r17 missed the core clock's insertion window by 1.23 ns at ss
(4.527 to 5.029 ns against 3.0 to 3.8 ns). Read stage by stage on
sign-off's extraction (design plan, Stage budget), its latest paths spent
0.49 to 0.63 ns in each clkbuf_16 trunk repeater and hub, 0.45 to 0.58 ns
in top and level-3 cells with 0.35 to 0.40 pF and slow input edges, and
its correlation tree's side branches (SRAM pins and far registers) hung
below the first top cell and were the latest sinks at the tree stage
(4.955 ns). We rebuilt the trunk, tree and side-branch rules in
``flow/cts.tcl`` around single clkinv_16 stages and judged each designed
version at the tree stage.

Each trial is ``make flow-cts`` in a folder of its own, on copies of run
r17's floorplan and placement databases (their stage sums equal r17's),
8 threads as the flow sets them. Trials t1 to t12 and t14 to t16b stop
after the branch balance (``ONYX_CTS_TRIAL`` set); t0, t13 and t17 run the
whole stage with repair and the shift-mode step. Trials t15 to t16b came
after the review of the rebuilt plan (design review rows 27 to 35). Figures are late rising arrivals at
ss_100C_1v60 on the placement estimate: the latest sink of the block
before padding (``FLW-0946``), the correlation branch before padding
(``FLW-0944``), and every core sink after the balance (``FLW-0945``).

===== ========================================================== =========== ======== ============ =======
Trial Change (each on the one before unless named)               Correlation Latest   Balanced     Delay
                                                                 unpadded    unpadded              cells
===== ========================================================== =========== ======== ============ =======
t0    scripts of 5c12a6a (r17's structure)                       3.949-4.906 4.955    4.655-4.926  1,501
t1    clkinv_16 repeaters and hub, side long wires repeated by   3.290-4.311 n/r      n/r          n/r
      clkinv_16, upper levels 4 within 600 um
t2    one hub per group of top cells within 1,400 um, no         3.245-4.162 4.290    3.989-4.236  1,383
      clkbuf_16 halfway to far tops
t3a   t2 with r17's level limits (12 within 500, 6 within 1,000) 3.199-4.215 4.328    4.027-4.340  1,126
t3b   t2 with 12 within 500 and 5 within 800                     3.358-4.140 4.327    4.027-4.338  1,591
t4    up to nine top cells, hubs of four, a side clkinv_16 for   3.174-4.130 4.148    3.848-4.130  1,091
      every four long wires
t4b   t4 with 1,300 um trunk stages                              3.210-4.260 4.260    3.960-4.260  1,415
t5    last repeater at the loads' centre, hubs of three within   3.465-4.334 4.584    4.284-4.550  1,779
      1,000 um
t5b   t5 with hubs of two within 800 um                          3.437-4.326 4.422    4.122-4.424  1,418
t6    side branches from the trunk cell at the root, levels and  3.677-4.083 4.083    3.783-4.105  975
      hubs grouped by count only
t7    a side root clkinv_8, 1,500 um trunk stages                3.454-4.123 4.123    3.823-4.144  728
t7b   t7 with 1,000 um trunk stages                              3.551-3.957 3.957    3.656-3.979  877
t8    level 2 takes 24 clkbuf_16 leaves within 800 um            3.516-4.128 4.128    3.828-4.148  713
t8b   level 2 takes 18 clkbuf_16 leaves within 700 um            3.547-3.863 3.863    3.565-3.865  604
t9    clkinv_8 leaves first, one trunk stage less where the      3.390-4.067 4.067    3.767-4.094  1,348
      polarity asks for it
t10   t8b, no hub where a trunk has three top cells or fewer     3.547-3.863 3.863    3.565-3.865  604
t11   t10 with 1,100 um stages ending short of the centre        3.442-4.019 4.019    3.718-4.023  849
t12   t11 with a clkbuf_16 trunk cell where the polarity would   3.547-3.864 3.864    3.563-3.891  694
      ask for clkinv_8 leaves
t13   t8b's scripts as committed, whole stage                    3.547-3.863 3.863    3.565-3.865  604
t14   t13 with at most three top cells, which the last trunk     3.402-4.080 4.080    3.779-4.101  1,320
      stage drives without hubs
t15   t13 with the repeaters spaced evenly, the hubs last (no    3.472-3.789 3.789    3.488-3.809  705
      trunk wire over 1,000 um)
t15b  t15 without the centre repeater and hubs where a trunk     3.516-3.835 3.835    3.535-3.837  715
      has three stages: its second cell drives the top cells
t16   t15 with 12 leaves within 500 um to a level-2 cell         3.416-3.848 3.848    3.548-3.870  1,001
t16b  t15 with 14 leaves within 600 um to a level-2 cell         3.318-3.914 3.914    3.614-3.925  1,434
t17   t15's scripts (4eb70af), whole stage                       3.472-3.789 3.789    3.488-3.809  705
===== ========================================================== =========== ======== ============ =======

t0 reproduces run r17's tree-stage database exactly (``4_cts.odb`` MD5
d2b3c2eb...). In t1 the side-branch sinks were not read: the branch
reading took a buffer's output pin, which a clkinv_16 lacks (fixed in
``flow/clock_branches.tcl`` before t2).

What the trials showed:

- Single clkinv_16 repeaters and hubs took 0.5 to 0.7 ns off the trunks
  (t1 against t0).
- A top cell far from a single hub took a clkbuf_16 halfway and became its
  branch's latest sink (t1: fit 3.866, correlation 4.311 ns); hubs by group
  removed that (t2).
- Heavy hubs and a heavy last repeater cost more than a stage: hubs of four
  within 1,400 um carried 0.47 pF (0.72 ns), and a last repeater at the
  centre driving five hubs 0.55 pF (t4, t5).
- Side branches hung below the first top cell were the latest sinks in
  every trial to t5 (4.15 to 4.58 ns); fed from the trunk cell at the root
  they arrive at 3.1 to 3.4 ns and are padded (t6 on).
- The level count and the leaf polarity interact. clkinv_8 leaves are
  0.2 ns faster than clkbuf_16 leaves but take only 10 to a level-2 cell,
  and where the polarity chose them a level was added (t9, t11: 0.15 to
  0.2 ns later). A clkbuf_16 trunk cell to flip the polarity cost as much
  as it saved (t12).
- Longer trunk stages (1,300 and 1,500 um) slowed the stage after them by
  their slow edge and gained nothing (t4b, t7).
- Driving at most three top cells straight from the last trunk stage
  saved the hub but added a tree level below it, and the leaves turned
  clkinv_8 (t14).
- With the last repeater at the centre, a trunk of 1 to 2 mm hung whole on
  its trunk cell (review row 33). Spaced evenly with the hubs last, the
  correlation trunk's stages carry 0.19 to 0.33 pF and its latest sink
  comes 0.07 ns earlier (t15).
- Without the centre repeater and hub (the review's single-path case), the
  correlation trunk's second cell drove six top cells and 1 mm of trunk,
  0.90 pF with a 0.88 ns edge at ss, over the 0.75 ns limit (t15b).
- Lighter level-2 cells (12 or 14 leaves) gave more level-2 cells and
  heavier top cells, and came later (t16, t16b).

t13 and t17 are whole tree stages, t17 of the committed scripts:

================================ =============== =============== ===============
Tree stage                       Run r17 (t0)    Trial t13       Trial t17
================================ =============== =============== ===============
core sinks, ss (clock report)    4.655-4.950     3.556-3.865     3.479-3.809
core sinks, tt                   n/r             1.996-2.247     1.953-2.201
core sinks, ff                   n/r             1.372-1.585     1.343-1.549
skew at ss                       0.295           0.309           0.330
delay cells                      1,501           604             705
worst setup, ss (FLW-0942)       +1.466          +1.525          +1.473
worst hold, ss / ff              +0.298 / +0.095 +0.201 / +0.091 +0.277 / +0.090
gate enables, setup at ss        n/r             +7.604-7.700    +7.725-7.823
gate enables, hold at ff         n/r             +1.356-1.409    +1.315-1.369
================================ =============== =============== ===============

Every sink and gate clock pin sees an even count of inversions (clock
report). At the SRAM clock pins the falling edge comes 0.00 to 0.27 ns
late at ss against half a period after the rising one in t17
(``u_hist2/u_macro/clk0``: rise 3.689, fall 3.963 ns less 6.25), and
0.00 to 0.10 ns at ff.

The latest sink at the tree stage, 3.809 ns in t17, misses the 3.6 ns at
which we would route a version, and run r17 drifted +0.08 to +0.17 ns from
the tree stage to the routed database on these paths. No version was
routed.
The plan's Stage budget gives the correlation path stage by stage, what
is left, and the lower bound that the outline and the kit put on it
(about 2.9 ns when these trials ran, 3.07 to 3.34 ns since design review
row 31).

Not done: the pins and the macro rows stay as they are (design plan,
Choices weighed); no trial placed the design again; the trials ran on
r17's placement, which the new tree's legalization moves slightly.

Run r17r: the ECO of run r17 again
----------------------------------

To find where two builds of one commit part, run r17's clone was copied
with its base results (through ``6_final.odb``), the ECO's results were
removed, and ``make flow-eco`` ran again at 14 threads (dates normalized so
that no base stage was rebuilt, the GDS merge of the base aside). The MD5
sums of each stage's database (``make stage-sums``, new with this record):

============================ ========== ========== ========== ==========
Database                     r15        r16        r17        r17r
============================ ========== ========== ========== ==========
1_synth to 4_cts             equal      equal      equal      copied
5_1_grt                      186090cf   9a159c28   9a159c28   copied
5_route, base 6_final        equal      equal      equal      copied
6_0_eco                      21a1e126   1b76db94   a9564827   65949cdc
6_0_eco_timing               736abdc7   dc9f015c   82f475ed   e6f13e84
6_0_eco_timing2              845e1dcb   38658d1d   fed943d8   8031e390
6_final (ECO)                ff4c9cd3   45b3814d   f88e3166   ebd654f3
============================ ========== ========== ========== ==========

r15, r16 and r17 are clean builds of three commits with the same base
flow scripts; r15 and r16 ran other ECO scripts, so only r17 and r17r
compare there. The base flow repeats: r15's global-route database differs
from the others' and routes to the same ``5_route.odb``. The first stage that
differs between two builds of one commit is the ECO's first stage, and in
its log the first line that differs is the detailed router's track
assignment on the ECO's incremental route::

    r17:  [INFO DRT-0186] Done with 39571 vertical wires in 9 frboxes and 73596 horizontal wires in 6 frboxes.
    r17r: [INFO DRT-0186] Done with 39566 vertical wires in 9 frboxes and 73586 horizontal wires in 6 frboxes.

Everything before it in that session (repairs, placement, incremental
global route) logs the same. The base flow's own detailed route repeats at
the same thread count; the ECO's, which starts from a routed database,
does not. We did not find the cause inside the router, and did not try the
ECO on one thread. How far the figures move between builds of one commit
(r17, r17r, and a clean build of 5c12a6a reported outside this record,
which has the same scripts):

============================== ============ ============ ============
Figure                         r17          r17r         5c12a6a
============================== ============ ============ ============
func round end, typ setup      3.267        3.260        3.260
shift round start, ss setup    7.001        7.011        n/r
func setup at ss (sign-off)    +1.064       +1.111       +1.089
worst hold (sign-off)          +0.140       +0.148       +0.139
core insertion at ss           4.527-5.029  4.526-5.030  4.522-5.027
skew at ss                     0.503        0.504        0.505
sign-off verdict               PASS         PASS         PASS
============================== ============ ============ ============

r17r's sign-off (``signoff run`` on 8 jobs in its copy) ended SIGNOFF PASS,
29 passed. Between builds of one commit the figures move by up to
0.047 ns in setup slack, 0.009 ns in hold slack and 0.005 ns in insertion;
the ECO's result, not its verdict, varies.
