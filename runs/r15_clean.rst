Run r15: the clean run of commit 01b11b3, and r15b, its ECO again at ca31390
============================================================================

Run r15 is the clean run of commit 01b11b3: ``make signoff JOBS=14`` in a
fresh clone, with an empty build folder and an empty HOME (``env -i`` with
PATH, HOME, PDK_ROOT, PDK, FLOW_HOME and PYTHON_EXE only), started at
23:34 UTC and not touched until it ended. Every stage was built by make
from committed files. Placement and the tree ran on 8 threads, routing
and the ECO on 14, with ``OR_SEED = 42``. For the first 40 minutes
trials r15e and a detailed route of r15t's database (5 threads, not
recorded further) ran beside it. SRAM paths rest on the typical-only SRAM
views, so every figure on them is an estimate.

The flow reached the final ECO database in 1 h 57 min (synthesis to
global placement 11 min, the tree and the shift-mode step 10 min, global
route 8 min, detailed route with its antenna repairs 41 min, the ECO
47 min); sign-off took 32 minutes (DRC the long pole, 1,928 s).

Result: **SIGNOFF FAIL**, 27 checks passed, electrical failed on one pin:
the SRAM output ``u_hist3/u_macro/dout1[25]`` drives 30.1 fF at ss and
29.77 fF at tt against its view's limit of 27.56 fF (26.41 fF at ff). No
pin is over the slew limit at any corner: run r14's failing clock pin is
closed. Own checks: 9 of 11 pass, clock_insertion and clock_skew open as
``signoff/pending`` says (scan capture 931 s). All six hand-off views
read back. The whole ``make signoff`` took 2 h 57 min (23:34 to 02:31 UTC).

What changed since run r14
--------------------------

- The antenna repair at global route runs in ``flow/post_route.tcl`` with
  the 54 nets that carry a non-default rule before global routing (the
  clock trunk's stages and the tree roots) set aside (commits a82d232 and
  01b11b3; trials in ``runs/r15_trials.rst``).
- The scan clock trunk has three repeaters, no two stages over 700 um
  apart (commit a82d232).

Synthesis, floorplan and placement are r14's: no script before the tree
changed.

Clock-tree stage
----------------

::

    [INFO FLW-1023] scan_clk trunk: 3 repeaters over 2771 um.
    [INFO FLW-0946] latest core sink at 4.955 ns at ss after the root delay (target 3.5 ns)
    [INFO FLW-0941] 1501 delay cells balance 26 clock branches.
    [INFO FLW-0945] core sinks after balancing: 4.655 to 4.926 ns at ss (placement estimate)
    [INFO FLW-0942] slow corner: worst setup 1.466 ns, worst hold 0.298 ns
    [INFO FLW-0942] fast corner: worst setup 4.067 ns, worst hold 0.095 ns
    [INFO FLW-0963] after: core_clk domain, 15255 sinks, mean scan_clk arrival 5.300 ns
    [INFO FLW-0963] after: rx_clk domain, 1337 sinks, mean scan_clk arrival 5.203 ns
    [INFO FLW-0963] after: ro_clk domain, 239 sinks, mean scan_clk arrival 5.293 ns
    [INFO FLW-0965] shift mode, slow corner: worst setup 7.034 ns, worst hold 0.298 ns
    [INFO FLW-0965] shift mode, fast corner: worst setup 10.596 ns, worst hold 0.100 ns

Routing
-------

``FLW-1016``: 54 nets with a non-default rule before global routing;
``FLW-1025``: 54 ruled clock nets set aside for the antenna repair. The
repair put in 283 jumpers and 3,443 diodes in its first round. Global
routing: no overflow (met1 47.5%, met2 42.5%, met3 43.7%, met4 19.1% of
the resource in use). Detailed routing: 0 markers; its antenna repair
took four rounds (4, 2, 1 and 1 nets breaking a rule).

The 48 nets driven by a trunk, hub, side, scan trunk or tree-root cell,
routed (wire on met1 and met2 against all wire, read from the database's
wires):

=============================== ====================== ======================
Net                             base route (5_2)       final (ECO)
=============================== ====================== ======================
``clk_scan_root_net``           66 of 1,758 um         23 of 2,100 um
``clk_scan_trunk_1_net``        58 of 856 um           54 of 850 um
``clk_side_middle_0_net``       181 of 2,165 um        654 of 1,535 um
``clk_side_corr_2_net``         58 of 2,144 um         248 of 2,136 um
every other one of the 48       at most 255 um         at most 85 um
=============================== ====================== ======================

In r14 ``clk_scan_root_net`` ran 1,605 of 1,708 um on met1 and met2. The
ECO still moves some wire low: ``clk_side_middle_0_net`` went from 181 to
654 um on met1 and met2 in the ECO's reroutes (its pins slew within the
limit); why was not read.

ECO
---

::

    [INFO FLW-0973] 77 clock nets longer than 200.0 um with 13825 um on met1 and met2 are routed again on met3 and met4.
    [INFO FLW-0977] 609 new cells, 411 resized or moved; 2490 nets to route again.
    [INFO FLW-0988] 74 of 162 rerouted clock nets run over 10% of their span on met1 and met2.
    func mode, before, on the extraction: slow setup 1.334 hold 0.172, typ setup 3.301 hold 0.013, fast setup 4.113 hold -0.038 (ns)
    [INFO FLW-1005] 549 routed nets over 0.62 ns split by a repeater.
    func mode, after the repairs: slow setup 1.420 hold 0.446, typ setup 3.356 hold 0.230, fast setup 4.129 hold 0.150 (ns)
    shift mode, before, on the extraction: slow setup 7.015 hold 0.295, typ setup 9.650 hold 0.083, fast setup 10.718 hold 0.011 (ns)
    [INFO FLW-1005] 55 routed nets over 0.62 ns split by a repeater.
    shift mode, after the repairs: slow setup 7.015 hold 0.448, typ setup 9.650 hold 0.231, fast setup 10.718 hold 0.150 (ns)

The finish took four antenna rounds (83, 12, 3 and 1 nets breaking a
rule).

Sign-off
--------

::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 15 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  coverage     3 of 3 items passed, 21 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 106 s
    PASS  placement    4 of 4 items passed, 204 s
    PASS  gatesim      22 of 22 items passed, 222 s
    PASS  crossings    7 of 7 items passed, 249 s
    PASS  grid         7 of 7 items passed, 273 s
    PASS  mutants      2 of 2 items passed, 273 s
    PASS  parasitics   3 of 3 items passed, 386 s
    FAIL  electrical   15 of 19 items passed, 387 s
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_hist3/u_macro/dout1[25] 30.1 fF (at most 27.56)
            fail capacitance/func/tt_025C_1v80: 1 pins over; worst u_hist3/u_macro/dout1[25] 29.77 fF (at most 27.56)
            fail capacitance/shift/ss_100C_1v60: 1 pins over; worst u_hist3/u_macro/dout1[25] 30.1 fF (at most 27.56)
            fail capacitance/shift/tt_025C_1v80: 1 pins over; worst u_hist3/u_macro/dout1[25] 29.77 fF (at most 27.56)
    PASS  corners      12 of 12 items passed, 389 s
    PASS  slack        36 of 36 items passed, 391 s
    PASS  macros       11 of 11 items passed, 392 s
    PASS  antenna      1 of 1 items passed, 395 s
    PASS  power        5 of 5 items passed, 398 s
    PASS  ir           2 of 2 items passed, 661 s
    PASS  rtl          6 of 6 items passed, 770 s
    PASS  clocks       16 of 16 items passed, 795 s
    PASS  exceptions   3 of 3 items passed, 796 s
    PASS  sdc          25 of 25 items passed, 796 s
    PASS  constrained  19 of 19 items passed, 817 s
    PASS  routing      6 of 6 items passed, 963 s
    PASS  lvs          11 of 11 items passed, 1184 s
    PASS  drc          3 of 3 items passed, 1928 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL onyx_clu (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Placed cells 106,782 (synthesis 77,637), cell area 1.123 mm2, wire
5.48 m, IR drop 0.317% (5.708 mV), power 140.4 mW on the workload (an
estimate). The worst slew pins are SRAM address pins (0.636 ns at ss).

Worst slack from sign-off's reports (ns):

====== ============ ============ ============
Mode   ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
====== ============ ============ ============
func   setup +1.237 setup +3.225 setup +4.062
       hold +0.447  hold +0.230  hold +0.148
shift  setup +7.012 setup +9.650 setup +10.717
       hold +0.447  hold +0.230  hold +0.130
====== ============ ============ ============

The worst func setup path at every corner is the read of ``u_derand``
into ``u_fit_loader/amp_header[2]`` (typical SRAM view, an estimate). The
worst hold at ss and tt is the write of ``u_readout/outfifo_din0[1]`` into
``u_outfifo``; at ff in func mode a scan link into ``u_lane1``, in shift
mode ``u_rx0/entry[3][33]`` into ``u_ring_writer/entry_word[33]``
(+0.130 ns). The clocks check: clock-pin slew at tt 101 ps at most,
core_clk port registers within 0.399 ns of their mean at ss, scan_clk's
within 0.100 ns.

The failing pin
---------------

``u_hist3/u_macro/dout1[25]`` drives one scan flop of ``u_correlation``
and one antenna diode over 108 um of wire (93 um on met3), the same wire
from the base route to the final database. The ECO's slew and
capacitance repair (``repair_design`` with a 15% capacitance margin) can
neither resize a macro nor see the routed wire on a net it judges by its
own estimate, and left it. Sign-off's extraction reads 30.1 fF at ss; in
r14 the same pin passed. The fix (commit ca31390) gives each macro output
pin loaded over 80% of its 27.56 fF on the ECO's extraction a buf_4 just
outside the macro; run r15b below.

Run r15b: the ECO again at commit ca31390
-----------------------------------------

r15's clone copied to a folder of its own (build folder included, the
sign-off and view folders removed, the sources dated before r15's start
so that make rebuilds nothing before the ECO), brought to commit ca31390,
and ``make signoff JOBS=14`` run there from 01:57 UTC. Synthesis to the
base flow's final database were r15's. The ECO ran again from its first
stage, since its command names the clone's folder, and gave r15's
figures to the unit up to the new step (``FLW-0977``: 609 new cells, 411
resized or moved); the func round then gave five SRAM output pins a
buffer::

    [INFO FLW-1029] u_outfifo/u_macro/dout1[13]: load over 80% of 27.56 fF on the extraction.
    [INFO FLW-1029] u_outfifo/u_macro/dout1[14]: load over 80% of 27.56 fF on the extraction.
    [INFO FLW-1029] u_rocopy/u_macro/dout1[9]: load over 80% of 27.56 fF on the extraction.
    [INFO FLW-1029] u_hist2/u_macro/dout1[3]: load over 80% of 27.56 fF on the extraction.
    [INFO FLW-1029] u_hist3/u_macro/dout1[25]: load over 80% of 27.56 fF on the extraction.
    [INFO FLW-1030] 5 macro output pins given a buffer.
    func mode, after the repairs: slow setup 1.420 hold 0.446, typ setup 3.258 hold 0.230, fast setup 3.909 hold 0.150 (ns)
    [INFO FLW-1030] 0 macro output pins given a buffer.        (shift round)
    shift mode, after the repairs: slow setup 7.006 hold 0.448, typ setup 9.644 hold 0.231, fast setup 10.716 hold 0.150 (ns)

The finish took four antenna rounds (85, 10, 3 and 2 nets). The final
database was written 44 minutes after the start, and sign-off took
34 minutes (DRC 2,012 s), beside a CI rehearsal for its last 20.

Result: **SIGNOFF PASS**, 28 checks passed; not applicable: lock,
frozen, rebuilt, levels, faults, record. Electrical passes 19 of 19: no
slew pin over the limit (worst an SRAM address pin, 0.636 ns at ss), the
largest SRAM output load 22.86 fF at ss (``u_hist3/u_macro/dout1[24]``),
against 27.56 fF. Own checks: 9 of 11 pass (scan capture 1,055 s),
clock_insertion (4.529 to 5.248 ns at ss) and clock_skew (0.719 ns) open
as ``signoff/pending`` says; gate enables +6.481, +6.529 and +6.584 ns.
All six hand-off views read back (views check: 0 failed). ``make signoff``
exited 0 at 03:49 UTC, since sign-off passed and every own check passed or
stood as ``signoff/pending`` says.

Worst slack from sign-off's reports (ns):

====== ============ ============ ============
Mode   ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
====== ============ ============ ============
func   setup +1.226 setup +3.216 setup +4.056
       hold +0.447  hold +0.230  hold +0.150
shift  setup +7.004 setup +9.643 setup +10.715
       hold +0.447  hold +0.230  hold +0.131
====== ============ ============ ============

Placed cells 106,798, power 140.4 mW on the workload (an estimate), IR
drop 0.317%. The clocks check: clock-pin slew 101 ps at tt, core_clk port
registers within 0.393 ns of their mean at ss, scan_clk's within
0.096 ns.

r15b is not a clean run: its base flow is r15's, built at 01b11b3, and
only the ECO and what follows ran at ca31390. Since ca31390 changes
nothing before the ECO (``flow/eco_timing.tcl`` only), ``make signoff``
in a fresh clone of ca31390 should build the same base database; that
clean run has not been made.

Figures before and after
------------------------

======================= ==================== ==================== ====================
Figure (sign-off)       r07                  r14 (clean)          r15 (clean)
======================= ==================== ==================== ====================
verdict                 OPEN (27 passed)     FAIL (27 passed)     FAIL (27 passed)
synthesized cells       85,849               77,637               77,637
placed cells            n/a                  106,511              106,782
func setup at ss (ns)   +0.45                +0.986               +1.237
func hold at ff (ns)    +0.12                +0.151               +0.148
shift hold at ff (ns)   -0.109               +0.151               +0.130
slew pins at ss         91                   1 (clock)            0
capacitance pins at ss  6                    0                    1 (SRAM output)
grid, IR                n/r                  pass, 0.317%         pass, 0.317%
insertion at ss (ns)    4.192 to 5.191       4.628 to 5.268       4.529 to 5.249
skew at ss (ns)         0.999                0.640                0.719
======================= ==================== ==================== ====================

Clock report
------------

``make clock-report`` on the final database with sign-off's extraction
(the own checks' clock figures)::

    Corner          Sinks     Min     Max    Mean    Skew   (ns, late rising arrival)
    ss_100C_1v60    15255   4.529   5.249   4.829   0.719
    tt_025C_1v80    15255   2.481   2.932   2.667   0.452
    ff_n40C_1v95    15255   1.655   1.992   1.790   0.337
    Branch                  Sinks    ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
    clk_side_cluster_0          1   4.815-4.815     2.628-2.628     1.747-1.747
    clk_side_cluster_1          3   4.734-4.734     2.578-2.578     1.714-1.714
    clk_side_corr_0             1   4.529-4.529     2.481-2.481     1.655-1.655
    clk_side_corr_1             1   4.732-4.732     2.590-2.590     1.727-1.727
    clk_side_corr_2             1   4.750-4.750     2.604-2.604     1.738-1.738
    clk_side_corr_3             1   4.708-4.708     2.607-2.607     1.740-1.740
    clk_side_corr_4             1   4.643-4.643     2.531-2.531     1.691-1.691
    clk_side_corr_5             1   4.645-4.645     2.543-2.543     1.699-1.699
    clk_side_corr_6             1   4.666-4.666     2.554-2.554     1.710-1.710
    clk_side_corr_7             3   4.574-4.575     2.501-2.501     1.669-1.669
    clk_side_corr_8             1   4.593-4.593     2.516-2.516     1.681-1.681
    clk_side_fit_0              1   4.676-4.676     2.532-2.532     1.671-1.671
    clk_side_middle_0           1   4.917-4.917     2.711-2.711     1.804-1.804
    clk_side_middle_1           1   4.932-4.932     2.709-2.709     1.814-1.814
    clk_side_west_0             1   5.061-5.061     2.805-2.805     1.884-1.884
    clk_side_west_1             1   4.982-4.982     2.761-2.761     1.857-1.857
    clk_side_west_2             1   5.068-5.068     2.813-2.813     1.892-1.892
    clk_side_west_3             1   5.003-5.003     2.768-2.768     1.861-1.861
    clk_trunk_bus_north       192   4.728-4.795     2.621-2.659     1.758-1.788
    clk_trunk_bus_south       192   4.700-4.914     2.599-2.725     1.741-1.830
    clk_trunk_cluster        2751   4.689-5.045     2.594-2.797     1.733-1.873
    clk_trunk_corr           4167   4.553-5.025     2.531-2.804     1.709-1.886
    clk_trunk_east            158   4.704-4.855     2.587-2.688     1.727-1.798
    clk_trunk_fit            6482   4.654-4.947     2.557-2.725     1.711-1.828
    clk_trunk_middle          652   4.708-5.014     2.596-2.792     1.742-1.881
    clk_trunk_west            639   5.018-5.249     2.816-2.932     1.911-1.992
    Registers 15240, of which 13407 behind a regional gate (88.0%). SRAM clock pins 15.
    Earliest at ss_100C_1v60: u_derand/u_macro/clk0 4.529 ns. Latest: u_accept/center_id[0]$_DFFE_PP_/CLK 5.249 ns.

Insertion 4.529 to 5.249 ns at ss and skew 0.719 ns (r14: 4.628 to
5.268 ns, 0.640 ns): the correlation side branch ``clk_side_corr_0`` and
the SRAM ``u_derand`` are the earliest, the west trunk the latest. Gate
enables at ss: +6.483 ns (cluster), +6.533 ns (correlation), +6.587 ns
(fit), each a core_clk path. The views' Liberty models give ``core_clk``
4.261 to 4.950 ns at ss, equal to the block's within the check's 20 ps
(no OCV derate, where the clock report applies the SDC's).

Pictures
--------

Routed layout of the final database:

.. image:: images/r15_routed.png

Global routing's congestion:

.. image:: images/r15_congestion.png
