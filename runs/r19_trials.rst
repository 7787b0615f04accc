Trials fp1 and u1 to u4: the macro rows and the last trunk stage
================================================================

These trials ran beside run r19, the clean run of commit 3e7723a, at the
tree stage only. None was routed, and none changed main.

Trial fp1: the macro rows against the bus column
------------------------------------------------

The plan's Stage budget expected the correlation unit to follow its
history SRAMs east if both macro rows ended one channel west of the bus
column, and its trunk to lose a stage. Trial fp1 ran the flow from the
floorplan to the tree stage (``make flow-cts``, whole stage, 8 threads,
1,267 s) in a folder of its own beside r19, on r17's synthesis and with
main's clock scripts, and this change to ``flow/floorplan.py`` (with the
floorplan check holding each row to end 60 um west of the bus column,
east-aligned)::

    -        x = snap_up(core[0] + MACRO_INSET, SITE_WIDTH)
    +        # The row ends one channel west of the bus column.
    +        length = sum(by_unit[unit][1].getWidth() / dbu for unit in row) + MACRO_GAP * (len(row) - 1)
    +        x = snap_down(core[2] - BUS_COLUMN - MACRO_GAP - length, SITE_WIDTH)

Every macro moved 284.28 um east (rows at x = 334.42 to 2,636.86 um, 60.36
um short of the bus column). The floorplan check of that change failed
on r17's placement database (``north row ends 60 um west of the bus
column (344.640 um)``, and the south row) and passed on fp1's.

Registers by unit after placement (x in um, mean and 5th to 95th
percentile, from ``3_place.odb``):

================ ====== ======================= =======================
Unit             Flops  r17                     fp1
================ ====== ======================= =======================
correlation      4,171  862 (357 to 1,629)      906 (385 to 1,683)
clusterer        2,666  2,053 (1,472 to 2,467)  1,723 (1,144 to 2,171)
lane 1           1,249  1,499 (1,072 to 2,024)  1,229 (784 to 1,680)
ring writer        592  234 (120 to 342)        249 (121 to 426)
readout            319  2,468 (2,044 to 2,835)  2,688 (2,342 to 2,846)
fit loader         237  2,120 (1,866 to 2,264)  2,248 (2,122 to 2,342)
================ ====== ======================= =======================

The placer kept the correlation unit where it was (+44 um) and moved the
clusterer and lane 1 west into the space that the rows left. The
correlation trunk kept three stages (``FLW-0939``: 1,906 um to its top
cells, three hubs), and the tree stage gave:

================================ =============== ===============
Tree stage, ss (clock report)    Trial t17       Trial fp1
================================ =============== ===============
core sinks                       3.479-3.809     3.620-3.962
correlation branch, unpadded     3.472-3.789     3.245-3.920
skew at ss                       0.330           0.342
delay cells                      705             568
worst setup, ss (FLW-0942)       +1.473          +1.646
worst hold, ss / ff              +0.277 / +0.090 +0.239 / +0.100
gate enables, setup at ss        +7.725-7.823    +7.645-7.753
================================ =============== ===============

The latest sink is a padded side branch (``u_hist2/u_macro/clk0``,
3.962 ns). Against the 3.63 ns that design review row 37 sets for a
routed build, fp1 was not routed, and the rows stay. Its placement
picture and the placement's routing-demand estimate (RUDY) are
``images/fp1_placed.png`` and ``images/fp1_rudy.png``: the west strip is
left nearly empty, and no hot spot shows at the east channel. Global
routing of fp1 was not run, so review rows 38 and 39 (the east channel,
the gap to ``u_derand``) were not read on a route.

Trials u1 to u4: the last trunk stage
-------------------------------------

Four tree stages on copies of r17's placement (stopped after the branch
balance, 8 threads, 400 to 430 s each) tried the polarity trade that the
review of fp1's budget described, and one fix that its trace showed:

===== ============================================================= =========== ======== ============= =======
Trial Change from main's scripts                                    Correlation Latest   Balanced      Delay
                                                                    unpadded    unpadded (clock rep.)  cells
===== ============================================================= =========== ======== ============= =======
u1    1,100 um stages, clkinv_8 leaves 12 within 600 um to level 2  3.244-3.765 3.765    3.465-3.790   745
u2    1,100 um stages, clkinv_8 leaves 14 within 600 um to level 2  3.157-3.846 3.846    3.543-3.849   878
u3    each hub fed by its own last repeater                         3.398-3.728 3.728    3.429-3.750   694
u4    u1 and u3                                                     3.214-3.735 3.735    3.432-3.743   663
===== ============================================================= =========== ======== ============= =======

In u1 the correlation trunk took two stages and three tree levels with
clkinv_8 leaves, as planned, but its one repeater drove the wires to
three hubs, 0.526 pF with a 0.52 ns edge, and the hub after it took
0.62 ns. Giving each hub its own last repeater (u3, u4) moved that load
onto the trunk cell (0.447 pF in u4). The far-west hub of the correlation
tree (x = 452 um, 2.5 mm from the root, driving top cells at x = 369 to
541 um) sets the branch's latest sinks in every version: the tree's
stages are counted for the distance to the centre of its sinks, 2.1 mm.
The best, u4, comes to 3.743 ns at the tree stage, about 3.91 ns with the
correlation path's routed drift; none was committed, so main's clock
scripts stay r19's.
