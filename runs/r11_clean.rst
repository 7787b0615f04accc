Run r11: the clean run, release 1.0
===================================

Run r11 is the clean run: ``make signoff JOBS=14`` in a fresh clone of
commit ee27bfa, with an empty build folder and an empty HOME, started once
and not touched until it ended. Every stage was built by make from
committed files. Placement and the tree ran on 8 threads, routing and the
ECO on 14, with ``OR_SEED = 42``. SRAM paths rest on the typical-only SRAM
views, so every figure on them is an estimate. The flow reached the final
ECO database in 1 h 58 min; sign-off took 38 minutes (DRC the long pole,
2,256 s), the own checks 23 minutes (scan capture 1,091 s) and the views
2 minutes; the whole ``make signoff`` took about 3 h 5 min.

Result: **SIGNOFF FAIL**, 27 checks passed, electrical failed (three slew
pins on one net, and one scan output port without a buffer). Own checks:
9 of 11 pass, clock_insertion and clock_skew open as ``signoff/pending``
says. All six hand-off views read back.

What changed since run r10
--------------------------

- Trunk repeaters (design plan, Clock trunk): a trunk whose farthest load
  lies over 1,000 um from its inverter takes a hub clkbuf_16 at the centre
  of its loads and repeaters evenly on the way, no two stages over
  1,000 um apart; a load over 700 um from the hub takes a repeater halfway.
- The ECO's slew split puts its repeater at most 250 um from the driver.
- The scan trunk cells' supply pins are tied before they are made
  dont_touch, and every dont_touch flag is cleared before the ECO finish's
  supply connection (commits 3a34771 and 4e75853, first in a full pass).

Synthesis, floorplan and placement are r10's: no script before the tree
changed, and the placement database of r11 gives the same tree-stage
figures as trial g on r10's placement.

Clock-tree stage
----------------

::

    [INFO FLW-0939] clk_trunk_cluster: farthest load 1558 um, 1 repeaters to a hub at the loads' centre (1293 um), 0 beyond it.
    [INFO FLW-0939] clk_trunk_corr: farthest load 2972 um, 2 repeaters to a hub at the loads' centre (2352 um), 1 beyond it.
    [INFO FLW-0939] clk_trunk_fit: farthest load 1326 um, 0 repeaters to a hub at the loads' centre (877 um), 0 beyond it.
    [INFO FLW-0939] clk_trunk_middle: farthest load 1487 um, 1 repeaters to a hub at the loads' centre (1213 um), 0 beyond it.
    [INFO FLW-0939] clk_trunk_west: farthest load 2648 um, 2 repeaters to a hub at the loads' centre (2486 um), 0 beyond it.
    [INFO FLW-0946] latest core sink at 4.956 ns at ss after the root delay (target 3.5 ns)
    [INFO FLW-0941] 1501 delay cells balance 26 clock branches.
    [INFO FLW-0945] core sinks after balancing: 4.656 to 4.926 ns at ss (placement estimate)
    [INFO FLW-0942] slow corner: worst setup 1.466 ns, worst hold 0.298 ns
    [INFO FLW-0942] fast corner: worst setup 4.067 ns, worst hold 0.095 ns

The repeaters cost 0.36 ns at the latest sink before balancing (r10:
4.592 ns) on the placement estimate.

Before r11, two trials of the tree stage alone (``cts.tcl`` and
``post_cts.tcl`` of the working tree, on r10's placement, 4 threads):

===== ================================ ============== ======================
Trial Rule                             Latest (ss)    Balanced (ss)
===== ================================ ============== ======================
t1    r10's (one repeater over 2.5 mm) 4.592          4.292 to 4.541
c     ``repair_clock_nets`` at 1,000   4.932          4.631 to 4.925
d     ``repair_clock_nets`` at 700     5.233          4.932 to 5.202
g     hub and repeaters, 1,000 / 700   4.956          4.656 to 4.926
h     hub and repeaters, 800 / 600     5.177          4.877 to 5.127
===== ================================ ============== ======================

Trials c and d buffered every clock net over the length, the tree's inner
nets too; an attempt to hold the other clock nets dont_touch meanwhile
stopped with ``RSZ-3006`` (``repair_clock_nets`` stops on a dont_touch
net rather than skip it). Rule g went into commit ee27bfa. On r10's
routed database the placement estimate had given the trunk nets 0.43 to
0.48 ns where the extraction gave 0.77 to 0.89 ns; on r10's tree-stage
database it gave the correlation repeater's spread 0.862 ns, and trial g
brought every trunk net under 0.59 ns on the same estimate.

Routing
-------

Global routing: no overflow, 7.16 m of guides, 88 and 56 antenna diodes in
its two repair passes (base flow 8 min). Detailed routing: 0 markers after
33 min on 14 threads.

ECO
---

The first session rerouted six clock nets without their diodes and added
no clock repeater. The timing rounds (extraction of the routed database at
ss, tt and ff, then the repairs)::

    func mode, before, on the extraction: slow setup 1.363 hold 0.231, typ setup 3.296 hold 0.023, fast setup 4.141 hold -0.051 (ns)
    [INFO FLW-1005] 554 routed nets over 0.62 ns split by a repeater.
    func mode, after the repairs: slow setup 1.439 hold 0.453, typ setup 3.347 hold 0.235, fast setup 4.145 hold 0.150 (ns)
    shift mode, before, on the extraction: slow setup 6.750 hold 0.409, typ setup 9.532 hold 0.103, fast setup 10.631 hold -0.025 (ns)
    [INFO FLW-1005] 89 routed nets over 0.62 ns split by a repeater.
    shift mode, after the repairs: slow setup 6.750 hold 0.454, typ setup 9.532 hold 0.236, fast setup 10.631 hold 0.150 (ns)

Both counts are too high: the logs hold 41 and 45 warnings
``RSZ-3015 insertBufferBeforeLoads: no loads specified``. The split gave
``get_pins`` a Tcl list of load names, whose escaped brackets
(``u_config/select\[40\]$_DFF_P_/SCD``) then match no pin, so those nets
were not split, and the step counted them all the same. Found after the
run.

Sign-off
--------

::

    PASS  grid         7 of 7 items passed, 322 s
    FAIL  electrical   16 of 19 items passed, 442 s
            fail slew/func/ss_100C_1v60: 3 pins over; worst u_correlation/slew_split_shift_5135332/A 0.7975 ns (at most 0.75), u_correlation/dout_register[112]$_DFF_P_/Q 0.7537 ns (at most 0.75)
            fail slew/shift/ss_100C_1v60: 3 pins over; worst u_correlation/slew_split_shift_5135332/A 0.7975 ns (at most 0.75), u_correlation/dout_register[112]$_DFF_P_/Q 0.7537 ns (at most 0.75)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[7]
    PASS  slack        36 of 36 items passed, 444 s
    PASS  ir           2 of 2 items passed, 709 s
    PASS  clocks       16 of 16 items passed, 893 s
    PASS  routing      6 of 6 items passed, 1034 s
    PASS  lvs          11 of 11 items passed, 1224 s
    PASS  drc          3 of 3 items passed, 2256 s
    SIGNOFF FAIL onyx_clu (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed as well: design, bench, size, coverage,
structure, equivalence, gate-level bench (22 of 22), mutants, antenna,
placement, crossings, power, parasitics, corners, macros, RTL,
exceptions, SDC and constraints. Grid passes and IR ran (0.317%, 5.708 mV)
with r10's supply fix in a full pass for the first time. Placed cells
106,672 (synthesis 77,637), cell area 1.124 mm2, wire 5.49 m, 773,906
vias, power 140.3 mW on the workload (an estimate).

The slew pins are one net: the output of ``u_correlation/dout_register[112]``
(a sdfxtp_4 on the bottom row, y = 35 um), its scan link to the next flop
(0.754 ns) and the repeater that the shift round put on it (0.798 ns at
its input). The 250 um rule placed that repeater on the SRAM ``u_hist3``,
which stands just above the row (y = 51.8 to about 450 um); legalization
moved it past the SRAM's far edge, 427 um from the driver, where the func
round's repeater of the same net already stood. r10's two residual nets
were the same case (correlation flops below ``u_hist3``).

``scan_out[7]`` sits on the output net of the ro-domain reset synchronizer
(``u_clock_reset/u_core_reset_to_ro``), the last flop of chain 7, which
also drives an inverter: the stitcher moves each scan_out port onto the
last flop's output net. In r10 a hold buffer of the ECO stood in front of
that port and the check passed; r11's hold repair needed none there.

Worst slack from sign-off's reports (ns):

====== ============ ============ ============
Mode   ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
====== ============ ============ ============
func   setup +1.303 setup +3.293 setup +4.123
       hold +0.453  hold +0.236  hold +0.150
shift  setup +6.753 setup +9.534 setup +10.632
       hold +0.453  hold +0.236  hold +0.150
====== ============ ============ ============

The worst func setup path at every corner is the read of ``u_rocopy``'s
port 1 into ``u_formatter/fifo_wdata[21]`` (typical SRAM view, an
estimate); the worst func hold at ss and tt the write of
``u_readout/outfifo_din0[12]`` into ``u_outfifo``, and at ff a scan link
of ``u_clusterer``. The clocks check: clock-pin slew at tt 101 ps at most,
core_clk port registers within 0.367 ns of their mean at ss, scan_clk's
within 0.308 ns.

Own checks::

    PASS       scan_shift          233 s
    PASS       scan_capture       1091 s
    PASS       fourstate             0 s
    PASS       clock_tree           58 s
    OPEN (pending) clock_insertion      58 s
    OPEN (pending) clock_skew           58 s
    PASS       gated_share          58 s
    PASS       gate_enable          58 s
    PASS       floorplan            12 s
    PASS       bus_latency           3 s
    PASS       power_sources         1 s
    own checks: 9 of 11 passed, 0 not as signoff/pending says

Gate enables at ss (clock report): +6.489 ns (cluster), +6.553 ns
(correlation), +6.603 ns (fit), each a core_clk path.

Views: all six built and read back (``make views``, 78 s for the checks).
The Liberty models match the block's port paths within the 20 ps
tolerance at ss and ff, and give ``core_clk`` an insertion of 4.229 to
4.973 ns at ss and 1.516 to 1.893 ns at ff (no OCV derate, where the
clock report below applies the SDC's).

Core clock by branch
--------------------

``make clock-report`` in the same clone (late rising arrival, ns, with
sign-off's extraction):

================== ====== ============== ============== ==============
Branch             Sinks  ss_100C_1v60   tt_025C_1v80   ff_n40C_1v95
================== ====== ============== ============== ==============
fit gate           6,482  4.521 to 4.841 2.487 to 2.674 1.667 to 1.794
correlation gate   4,167  4.806 to 5.273 2.704 to 2.979 1.823 to 2.004
cluster gate       2,751  4.724 to 5.036 2.608 to 2.787 1.737 to 1.860
west tap           639    4.919 to 5.227 2.760 to 2.923 1.875 to 1.976
middle tap         652    4.725 to 4.983 2.610 to 2.776 1.752 to 1.872
east tap           158    4.635 to 4.824 2.556 to 2.668 1.711 to 1.784
bus north          192    4.680 to 4.745 2.588 to 2.625 1.735 to 1.763
bus south          192    4.626 to 4.838 2.564 to 2.685 1.720 to 1.806
side branches (18) 1 to 3 4.493 to 5.043 2.427 to 2.799 1.608 to 1.883
all                15,255 4.493 to 5.273 2.427 to 2.979 1.608 to 2.004
================== ====== ============== ============== ==============

Skew 0.779 ns at ss (0.552 at tt, 0.396 at ff). At the tree stage every
branch lay within 4.656 to 4.926 ns. Routed, the correlation branch spread
to 0.467 ns within itself and came out 0.35 ns later than estimated, and
the west branch 0.30 ns later; the earliest sink is the fit gate's side
branch into ``u_derand``'s port 1. The trunk repeaters took the trunks'
routed slew under the limit (no clock pin in the electrical check), and
cost 0.29 ns at the latest sink against r10 (4.985 ns).

.. image:: images/r11_routed.png

Global routing's congestion:

.. image:: images/r11_congestion.png

Trial r11b: branch balance on the routed extraction
---------------------------------------------------

A copy of r11's build folder ran the ECO's timing rounds and finish again
from r11's ``6_0_eco.odb`` and its extractions, with a balance step at the
start of the func round (``flow/clock_branches.tcl`` of commit 988aa9c,
where it is off unless ``ONYX_ROUTED_BALANCE=1``; here it was on, with
ee27bfa's slew split): on the extraction at ss, delay cells in
front of a late branch are taken out and the other branches padded up to
the latest, trunks first (6 threads). Its own reckoning, with the new short
nets unextracted::

    core sinks on the extraction before the routed balance: 4.203 to 5.293 ns at ss
    routed balance: 0 delay cells taken out, 32 added; core sinks 4.719 to 5.293 ns at ss

After routing, extraction (the ECO's own, ss) and the clock report, the
sinks spanned 4.732 to 5.813 ns (skew 1.081 ns, r11: 0.779 ns): the padded
cluster branch came out at 5.203 to 5.516 ns and its side branch at
5.813 ns, 0.2 to 0.5 ns past the reckoning. The delay cells' steps are
calibrated at placement in front of a clkinv_16, and the pads' new nets
had no extraction when they were chosen. The same step on r10's ECO input
(reckoning only, no routing) had given 4.471 to 4.990 ns from 4.241 to
4.990 ns. The step stays off; a version that judges its pads after a
routed extraction, and pads in smaller steps, is open.

Trial k: the tree stage after the release
-----------------------------------------

The tree stage of commit 988aa9c (``post_cts.tcl`` now takes
its branch procedures from ``flow/clock_branches.tcl``, and ``cts.tcl``
buffers the scan_out ports), alone on r10's placement, 4 threads::

    [INFO FLW-1022] scan_out[7]: buffer added in front of the port (1 other loads).
    [INFO FLW-0946] latest core sink at 4.956 ns at ss after the root delay (target 3.5 ns)
    [INFO FLW-0941] 1501 delay cells balance 26 clock branches.
    [INFO FLW-0945] core sinks after balancing: 4.656 to 4.926 ns at ss (placement estimate)

The same figures as r11's tree stage; only ``scan_out[7]`` took a buffer.

Trial r11c: the fixed slew split on a copy
------------------------------------------

A copy of r11's build folder (commit 988aa9c's ``flow/eco_timing.tcl``,
balance off) ran the shift round again on r11's func-round result and its
extractions, then the finish, the flow's final report and GDS, and
sign-off's electrical and slack checks alone (``signoff run --only
electrical,slack``, 8 threads). The func round is r11's own, with the old
split. The shift round split 89 nets with no ``RSZ-3015`` warning (r11:
45)::

    FAIL  electrical   18 of 19 items passed, 235 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[7]
    PASS  slack        36 of 36 items passed, 236 s

No pin is over the slew limit at any corner in either mode (worst
``u_hist2/u_macro/addr0[7]``, 0.637 ns at ss, against r11's three pins).
``scan_out[7]`` still fails, since its fix is at the tree stage, which the
copy did not run again (trial k above). Slack: func setup +1.292 ns at ss,
+3.289 at tt, +4.121 at ff; func hold +0.453, +0.236, +0.150; shift setup
+6.753, +9.534, +10.632; shift hold +0.453, +0.236, +0.148. The other
checks were not run on this copy.

Figures before and after
------------------------

======================= ==================== ==================== ====================
Figure (sign-off)       r07                  r10                  r11 (clean)
======================= ==================== ==================== ====================
verdict                 OPEN (27 passed)     FAIL (25 passed)     FAIL (27 passed)
synthesized cells       85,849               77,637               77,637
placed cells            n/a                  107,117              106,672
func setup at ss (ns)   +0.45                +1.122               +1.303
func hold at ff (ns)    +0.12                +0.149               +0.150
shift hold at ff (ns)   -0.109               +0.104               +0.150
slew pins at ss         91                   17                   3
capacitance pins at ss  6                    0                    0
port buffers            n/r                  pass                 1 port
grid, IR                n/r                  fail, not run        pass, 0.317%
insertion at ss (ns)    4.192 to 5.191       4.239 to 4.985       4.493 to 5.273
skew at ss (ns)         0.999                0.746                0.779
======================= ==================== ==================== ====================

Next
----

- The slew split: loads found one by one, and the repeater kept off the
  SRAMs (moved back toward the driver), with an error when a load is not
  found (in the commit after release 1.0; trial r11c).
- A buffer in front of every scan_out port at the tree stage (in the
  commit after release 1.0; trial k).
- The clock window: the correlation branch is the latest routed and
  spreads 0.47 ns; the placement region for the correlation unit nearer
  the root is still the next lever for insertion, and a routed balance
  that judges its own pads for skew.
