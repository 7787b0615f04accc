Runs r16 and r17: the clean runs of 5d52738 and b8f099e
=======================================================

Two clean runs were started side by side on the same machine: r16 at
04:08 UTC, ``make signoff JOBS=14`` in a fresh clone of commit 5d52738
(the code of ca31390, which run r15b had passed from r15's base
database), and r17 at 04:19 UTC, the same command in a fresh clone of
commit b8f099e, under ``nice -n 19``. Each had an empty build folder and
an empty HOME (``env -i`` with PATH, HOME, PDK_ROOT, PDK, FLOW_HOME and
PYTHON_EXE only), and neither was touched until it ended. Every stage
was built by make from committed files. Placement and the tree ran on 8
threads, routing and the ECO on 14, with ``OR_SEED = 42``. SRAM paths
rest on the typical-only SRAM views, so every figure on them is an
estimate.

Result of r17: **SIGNOFF PASS**, 28 checks passed; not applicable: lock,
frozen, rebuilt, levels, faults, record. The core clock's skew is
0.503 ns at ss against 0.6 ns (r15: 0.719 ns), so the own check
clock_skew passes; insertion is 4.527 to 5.029 ns at ss against 3.0 to
3.8 ns and stays open. The block is therefore still not signed off
against its specification: the insertion window is missed.

Result of r16: no verdict. Its sign-off process was killed by the
kernel's out-of-memory killer (``Out of memory: Killed process ...
(python3) ... anon-rss:13953892kB``) 930 s into sign-off, after the rtl
check, while r17's sign-off ran beside it on the same 47 GB. Its
own checks and views ran after it; ``make signoff`` exited non-zero.
Running two sign-offs at once was the cause, not the design. Up to
sign-off r16 repeated r15b: the same ECO figures (``FLW-0977``: 609 new
cells, 411 resized or moved, 2,490 nets to route again; func mode after
the repairs: slow setup 1.420 hold 0.446, typ setup 3.258 hold 0.230,
fast setup 3.909 hold 0.150 ns). Its own checks, which ran after the
killed sign-off on its extraction: 9 of 11 pass, clock_insertion and
clock_skew open as ``signoff/pending`` said at 5d52738.

What changed since run r15
--------------------------

- Commit ca31390 (in r15b, and in both runs here): the ECO's timing
  rounds give each SRAM output pin loaded over 80% of its 27.56 fF on
  the extraction a buf_4 just outside the macro.
- Commit b8f099e (r17 only): the ECO keeps the clock nets that carry a
  non-default rule on their base route, with their diodes, in its first
  two steps (``FLW-1031`` to ``FLW-1033``). Trial r16a below is why.
  The commit message says 20 nets are kept in step 2; trial r16b counted
  34 (35 different nets with step 1's three).

Synthesis, floorplan, placement, the tree and the base route are r15's
in both runs: the tree-stage, detailed-route and base final databases
(``4_cts.odb``, ``5_route.odb``, ``6_final.odb``) of r15, r16 and r17
have the same MD5 sums. The global-route database differs from r15's in
64,647 of its 127,258,249 bytes (r16's and r17's are equal) while the
routed database does not; that was not read further.

Global routing, the same in r15, r16 and r17: no overflow (met1 47.5%,
met2 42.5%, met3 43.7%, met4 19.1% of the resource in use). Detailed
routing: 0 markers; sign-off's routing check counts 0 router violations
on r17's final database.

Trial r16a: where run r15's skew came from
------------------------------------------

Read on run r15b's databases (r15's base flow, its ECO at ca31390), one
thread, nothing written back. The project's clock report
(``scripts/clock_report.py --corners ss_100C_1v60 --branches``) at ss on
three databases, and a trace of the clock path of the latest and the
earliest sink, stage by stage, with OpenSTA:

=========================== ================= ================= =================
Branch at ss (ns)           tree stage        base route        after the ECO
                            (placement est.)  (flow's extr.)    (flow's extr.)
=========================== ================= ================= =================
all sinks                   4.655 to 4.950    4.283 to 4.867    4.302 to 5.012
skew                        0.294             0.583             0.710
``clk_trunk_west`` (639)    4.655 to 4.866    4.537 to 4.776    4.775 to 5.012
``clk_trunk_cluster``       4.701 to 4.950    4.556 to 4.867    4.574 to 4.914
``clk_trunk_corr``          4.656 to 4.910    4.365 to 4.812    4.359 to 4.811
``clk_side_west_0`` to _3   4.692 to 4.807    4.508 to 4.611    4.742 to 4.845
earliest side branch        4.691 (corr_4)    4.283 (corr_8)    4.302 (corr_0)
=========================== ================= ================= =================

(The clock report's placement estimate at the tree stage differs from
the flow's own, ``FLW-0945``: 4.655 to 4.926 ns; the flow's extraction
reads earlier than sign-off's.)

In the ECO every trunk but the west moved by at most 0.05 ns at either
end (single side branches by up to 0.1 ns); the west trunk and the four
side branches behind it came 0.24 ns later. Its first
trunk net, ``clk_trunk_west_net`` (the trunk inverter at the root to the
first repeater, 828 um span), ran 1,030 um on the base route (813 on
met3, 148 on met4) and 2,318 um after the ECO (940 on met3, 1,366 on
met4), with its slew at ss going from 0.227 to 0.383 ns (flow's
extraction). The ECO's slew step chose it (``FLW-0984``: 0.143 ns at the
first repeater at tt, over its 0.13 ns trigger), took its antenna diode
off and routed it again: its wire went, its driver was reconnected to
mark it for the incremental global route, and that route gave it a new
guide (met3 1,241 and met4 1,456 um of guide boxes, against 1,132 and
283 um in the base route's guide, both written with ``write_guides``
from the databases, trial r16c). The guides stay in the database, and
the ECO's timing rounds and finish lay every ruled net anew along its
stored guide (``clear_ndr_wires``, kept since run r06's open trunk
nets), so the detour stayed to the final database. A reroute cannot
lower the slew of a net that already runs on met3 and met4.

On sign-off's extraction, the latest sink's path
(``u_accept/center_id[0]``) stage by stage against the tree stage's
estimate: the trunk inverter's wire 0.130 ns (0.017 estimated) and its
cell 0.410 ns (0.336), the first repeater's cell 0.603 ns (0.499);
0.44 ns in all, of which the first trunk net's wire and the two cells
around it make 0.29 ns. The earliest sink, ``u_derand/u_macro/clk0``
behind the side branch ``clk_side_corr_0`` (a 2.3 mm wire from (385, 539)
to (1656, 1545) um), went the other way: 4.705 ns estimated, 4.529
routed, since its long wire slews at 0.62 ns routed against 0.76
estimated.

Of the 54 nets with a non-default rule, the ECO routed 35 again (3 for
wire on met1 and met2, 34 for slew, two of them for both). Their slews
on the base route at ss (flow's extraction) are at most 0.564 ns
(``clk_side_middle_0_net``), against 0.75 ns. Commit b8f099e keeps them
on their base route with their diodes. Trial r16b ran the ECO's first
two steps alone on r15's base database at b8f099e (2 threads, one
minute, stopped after the two steps, nothing written): 35 nets kept, 74 other clock nets
routed again for wire on met1 and met2, and 93 antenna diodes removed
against 285 at r15b.

Seen and not mended: the ECO's own detailed route (``6_0_eco``) moves
ruled nets that no step touched onto met1 (r15b:
``clk_trunk_corr_net`` 487 of 819 um on met1; r17: the kept
``clk_trunk_west_net`` 604 of 981 um), until the timing rounds lay them
anew along their guides (r17's ``6_0_eco_timing2``: ``clk_trunk_west_net``
814 um on met3 and 157 on met4, its base route's). Why that route leaves
its guides was not read.

ECO of r17
----------

::

    [INFO FLW-1033] 35 clock nets with a non-default rule kept on their base route.
    [INFO FLW-0973] 74 clock nets longer than 200.0 um with 13280 um on met1 and met2 are routed again on met3 and met4.
    [INFO FLW-0976] 0 clock nets repeated with 0 clkbuf_16; 93 antenna diodes removed from the clock nets that are routed again.
    [INFO FLW-0977] 610 new cells, 411 resized or moved; 2457 nets to route again.
    [INFO FLW-0988] 77 of 127 rerouted clock nets run over 10% of their span on met1 and met2.
    func mode, before, on the extraction: slow setup 1.292 hold -0.311, typ setup 3.302 hold -0.252, fast setup 4.127 hold -0.212 (ns)
    [INFO FLW-1030] 5 macro output pins given a buffer.
    func mode, after the repairs: slow setup 1.295 hold 0.450, typ setup 3.267 hold 0.234, fast setup 3.987 hold 0.150 (ns)
    shift mode, before, on the extraction: slow setup 7.001 hold 0.301, typ setup 9.644 hold 0.079, fast setup 10.715 hold 0.008 (ns)
    [INFO FLW-1030] 0 macro output pins given a buffer.        (shift round)
    shift mode, after the repairs: slow setup 7.001 hold 0.444, typ setup 9.644 hold 0.230, fast setup 10.715 hold 0.150 (ns)

The five buffered SRAM outputs are r15b's (``u_outfifo`` dout1[13] and
[14], ``u_rocopy`` dout1[9], ``u_hist2`` dout1[3], ``u_hist3``
dout1[25]). The func round starts with hold at -0.311 ns at ss (r15b:
+0.172) on ``6_0_eco``'s extraction, whose ruled nets ran on met1 as
said above; its repair ends at +0.150 ns at ff.

Times of r17 (under ``nice``, beside r16): synthesis to the placed
database 16 min, the tree and the shift-mode step 10 min, global route
10 min, detailed route with its antenna repairs 60 min, the ECO 55 min,
sign-off 41 min (DRC 2,272 s).

Sign-off of r17
---------------

::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 15 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  coverage     3 of 3 items passed, 22 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  equiv        6 of 6 items passed, 130 s
    PASS  placement    4 of 4 items passed, 279 s
    PASS  gatesim      22 of 22 items passed, 340 s
    PASS  antenna      1 of 1 items passed, 388 s
    PASS  mutants      2 of 2 items passed, 425 s
    PASS  crossings    7 of 7 items passed, 447 s
    PASS  grid         7 of 7 items passed, 488 s
    PASS  macros       11 of 11 items passed, 535 s
    PASS  power        5 of 5 items passed, 559 s
    PASS  parasitics   3 of 3 items passed, 565 s
    PASS  electrical   19 of 19 items passed, 566 s
    PASS  corners      12 of 12 items passed, 568 s
    PASS  slack        36 of 36 items passed, 570 s
    PASS  ir           2 of 2 items passed, 897 s
    PASS  rtl          6 of 6 items passed, 926 s
    PASS  clocks       16 of 16 items passed, 1005 s
    PASS  exceptions   3 of 3 items passed, 1005 s
    PASS  sdc          25 of 25 items passed, 1007 s
    PASS  constrained  19 of 19 items passed, 1043 s
    PASS  routing      6 of 6 items passed, 1220 s
    PASS  lvs          11 of 11 items passed, 1444 s
    PASS  drc          3 of 3 items passed, 2272 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS onyx_clu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Placed cells 106,460 (synthesis 77,637), cell area 1.119 mm2, wire
5.48 m, IR drop 0.317% (5.707 mV), power 140.3 mW on the workload (an
estimate). No pin over the slew limit at any corner (worst an SRAM
address pin, ``u_hist2/u_macro/addr0[3]``, 0.661 ns at ss); the largest
SRAM output load 23.21 fF at ss (``u_outfifo/u_macro/dout1[29]``)
against 27.56 fF.

Worst slack from sign-off's reports (ns):

====== ============ ============ ============
Mode   ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
====== ============ ============ ============
func   setup +1.064 setup +3.188 setup +4.071
       hold +0.446  hold +0.231  hold +0.148
shift  setup +6.998 setup +9.643 setup +10.714
       hold +0.446  hold +0.231  hold +0.140
====== ============ ============ ============

Worst paths: func setup at ss and tt, the read of ``u_rocopy`` into
``u_formatter/fifo_wdata[21]``, at ff the read of ``u_derand`` into
``u_fit_loader/amp_header[2]`` (typical SRAM views, estimates); hold at
ss and tt in both modes, the write of ``u_readout/outfifo_din0[15]``
into ``u_outfifo``; func hold at ff, the scan link
``u_correlation/dout_register[23]`` into
``u_ring_writer/hist_din0[54]``; shift hold at ff,
``u_rx1/entry[2][25]`` into ``u_ring_writer/entry_word[89]``; shift
setup, ``ro_ready`` into ``u_readout``. The clocks check: clock-pin slew
at tt 101 ps at most; core_clk port registers within 0.157 ns of their
mean at ss, ro_clk's within 0.171, rx_clk's within 0.060, scan_clk's
within 0.120 ns.

Func setup at ss is 0.16 ns below r15b's (+1.226), and its worst path
moved from the ``u_derand`` read to the ``u_rocopy`` read; why that path
lost slack was not read.

Clock report of r17
-------------------

``make clock-report`` on the final database with sign-off's extraction
(the own checks' clock figures)::

    Corner          Sinks     Min     Max    Mean    Skew   (ns, late rising arrival)
    ss_100C_1v60    15255   4.527   5.029   4.811   0.503
    tt_025C_1v80    15255   2.477   2.806   2.657   0.329
    ff_n40C_1v95    15255   1.648   1.888   1.783   0.240
    Branch                  Sinks    ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
    clk_side_cluster_0          1   4.779-4.779     2.608-2.608     1.735-1.735
    clk_side_cluster_1          3   4.719-4.719     2.571-2.571     1.710-1.710
    clk_side_corr_0             1   4.537-4.537     2.477-2.477     1.652-1.652
    clk_side_corr_1             1   4.758-4.758     2.607-2.607     1.739-1.739
    clk_side_corr_2             1   4.667-4.667     2.554-2.554     1.706-1.706
    clk_side_corr_3             1   4.687-4.687     2.586-2.586     1.728-1.728
    clk_side_corr_4             1   4.652-4.652     2.535-2.535     1.694-1.694
    clk_side_corr_5             1   4.679-4.679     2.565-2.565     1.713-1.713
    clk_side_corr_6             1   4.681-4.681     2.562-2.562     1.716-1.716
    clk_side_corr_7             3   4.580-4.580     2.504-2.504     1.672-1.672
    clk_side_corr_8             1   4.527-4.527     2.480-2.480     1.657-1.657
    clk_side_fit_0              1   4.623-4.623     2.496-2.496     1.648-1.648
    clk_side_middle_0           1   4.893-4.893     2.693-2.693     1.794-1.794
    clk_side_middle_1           1   4.931-4.931     2.709-2.709     1.814-1.814
    clk_side_west_0             1   4.754-4.754     2.628-2.628     1.766-1.766
    clk_side_west_1             1   4.712-4.712     2.606-2.606     1.752-1.752
    clk_side_west_2             1   4.794-4.794     2.656-2.656     1.786-1.786
    clk_side_west_3             1   4.731-4.731     2.613-2.613     1.755-1.755
    clk_trunk_bus_north       192   4.719-4.786     2.616-2.654     1.755-1.785
    clk_trunk_bus_south       192   4.701-4.915     2.600-2.726     1.742-1.831
    clk_trunk_cluster        2751   4.672-5.029     2.588-2.789     1.729-1.869
    clk_trunk_corr           4167   4.560-5.028     2.535-2.806     1.711-1.888
    clk_trunk_east            158   4.686-4.837     2.576-2.685     1.719-1.797
    clk_trunk_fit            6482   4.641-4.939     2.549-2.720     1.707-1.825
    clk_trunk_middle          652   4.708-5.012     2.597-2.790     1.742-1.880
    clk_trunk_west            639   4.744-4.977     2.660-2.776     1.806-1.886
    Registers 15240, of which 13407 behind a regional gate (88.0%). SRAM clock pins 15.
    Earliest at ss_100C_1v60: u_correlation/dout_register[95]$_DFF_P_/CLK 4.527 ns. Latest: u_clusterer/amplitude[538]$_DFFE_PP_/CLK 5.029 ns.
    FAIL  clock_insertion: insertion at ss_100C_1v60 is at most 3.8 ns  (5.029 ns)
    PASS  clock_skew: skew at ss_100C_1v60 is at most 0.6 ns  (0.503 ns)

The west trunk is 0.27 ns earlier than in r15 (5.018 to 5.249 ns), and
the latest sinks are now the cluster and correlation trunks' (5.029 and
5.028 ns), with the middle trunk at 5.012 ns. Gate enables at ss:
+6.500 ns (cluster), +6.550 ns (correlation), +6.603 ns (fit), each a
core_clk path.

Own checks and views of r17
---------------------------

The own checks ran after sign-off on its extraction (scan capture
879 s): 10 of 11 items pass; clock_insertion is open as
``signoff/pending`` says; clock_skew passes (0.503 ns), and since the
pending file of b8f099e still held its row, the own checks reported it
as ``FAIL (pending row, but the item passes: remove the row)``. All six
hand-off views read back (views check: 0 failed); their Liberty models
give ``core_clk`` 4.259 to 4.741 ns at ss and 1.554 to 1.783 ns at ff,
equal to the block's within the check's 20 ps (no OCV derate, where the
clock report applies the SDC's). ``make signoff`` therefore exited 2 at
07:55 UTC, 3 h 36 min after the start, with SIGNOFF PASS.

Commit da9c1d0 removed the clock_skew row and put the insertion row on
r17's figures; it changes nothing else. ``make own-checks`` was then run
again in r17's clone at da9c1d0, on the same final database and
extraction: 10 of 11 items pass, clock_insertion open as
``signoff/pending`` says, ``own checks: 10 of 11 passed, 0 not as
signoff/pending says``, exit 0 (scan capture 837 s). That rerun is not a
clean ``make signoff``: sign-off and the views were not run again at
da9c1d0, which changes no input of either.


Figures before and after
------------------------

======================= ==================== ==================== ====================
Figure (sign-off)       r07                  r15 (clean)          r17 (clean)
======================= ==================== ==================== ====================
verdict                 OPEN (27 passed)     FAIL (27 passed)     PASS (28 passed)
synthesized cells       85,849               77,637               77,637
placed cells            n/a                  106,782              106,460
func setup at ss (ns)   +0.45                +1.237               +1.064
func hold at ff (ns)    +0.12                +0.148               +0.148
shift hold at ff (ns)   -0.109               +0.130               +0.140
slew pins at ss         91                   0                    0
capacitance pins at ss  6                    1 (SRAM output)      0
grid, IR                n/r                  pass, 0.317%         pass, 0.317%
insertion at ss (ns)    4.192 to 5.191       4.529 to 5.249       4.527 to 5.029
skew at ss (ns)         0.999                0.719                0.503
======================= ==================== ==================== ====================

Pictures
--------

Routed layout of r17's final database:

.. image:: images/r17_routed.png

Global routing's congestion (the base route, r15's):

.. image:: images/r17_congestion.png
