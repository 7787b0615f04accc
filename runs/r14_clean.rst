Run r14: the clean run of commit 7f16233, release 1.1
=====================================================

Run r14 is the clean run of commit 7f16233: ``make signoff JOBS=14`` in a
fresh clone, with an empty build folder and an empty HOME (``env -i`` with
PATH, HOME, PDK_ROOT, PDK, FLOW_HOME and PYTHON_EXE only), started once on
an otherwise idle machine and not touched until it ended. Every stage was
built by make from committed files. Placement and the tree ran on 8
threads, routing and the ECO on 14, with ``OR_SEED = 42``. SRAM paths rest
on the typical-only SRAM views, so every figure on them is an estimate.

The flow reached the final ECO database in 1 h 57 min (synthesis to
global placement 13 min, the tree and the shift-mode step 10 min, global
route 10 min, detailed route 29 min, the ECO 49 min); sign-off took
41 minutes (DRC the long pole, 2,400 s), then the own checks (scan capture
997 s) and the views; the whole ``make signoff`` took 3 h 3 min
(17:32 to 20:35 UTC).

Result: **SIGNOFF FAIL**, 27 checks passed, electrical failed on one pin:
the input of the scan clock trunk's first repeater, ``clk_scan_trunk_1/A``,
slews 0.836 ns at ss against 0.75 ns. Own checks: 9 of 11 pass,
clock_insertion and clock_skew open as ``signoff/pending`` says. All six
hand-off views read back.

What changed since run r11
--------------------------

- The ECO's slew split finds each load by its own name and keeps its
  repeater 10 um clear of the SRAMs (commit 988aa9c).
- Every ``scan_out`` port that shares a net with logic gets a buffer at
  the tree stage (commit 988aa9c; ``scan_out[7]``).
- The ECO finish takes the non-default rule off every net while the
  antenna repair runs and puts it back before the detailed route (commit
  7f16233, after run r12's ``GRT-0183``; ``runs/r12_resumed.rst``).

Synthesis, floorplan and placement are r11's: no script before the tree
changed. The tree stage gave trial k's figures.

Clock-tree stage
----------------

::

    [INFO FLW-1022] scan_out[7]: buffer added in front of the port (1 other loads).
    [INFO FLW-0939] clk_trunk_corr: farthest load 2972 um, 2 repeaters to a hub at the loads' centre (2352 um), 1 beyond it.
    [INFO FLW-0946] latest core sink at 4.956 ns at ss after the root delay (target 3.5 ns)
    [INFO FLW-0941] 1501 delay cells balance 26 clock branches.
    [INFO FLW-0945] core sinks after balancing: 4.656 to 4.926 ns at ss (placement estimate)
    [INFO FLW-0942] slow corner: worst setup 1.466 ns, worst hold 0.298 ns
    [INFO FLW-0942] fast corner: worst setup 4.067 ns, worst hold 0.095 ns
    [INFO FLW-0963] after: core_clk domain, 15255 sinks, mean scan_clk arrival 5.383 ns
    [INFO FLW-0963] after: rx_clk domain, 1337 sinks, mean scan_clk arrival 5.296 ns
    [INFO FLW-0963] after: ro_clk domain, 239 sinks, mean scan_clk arrival 5.375 ns

Routing
-------

Global routing: no overflow; ``GRT-0273`` took the rule off
``clk_trunk_corr_1_repeater_net`` for congestion. Detailed routing: 0
markers after 29 min on 14 threads.

ECO
---

::

    [INFO FLW-0973] 85 clock nets longer than 200.0 um with 21028 um on met1 and met2 are routed again on met3 and met4.
    [INFO FLW-0977] 629 new cells, 438 resized or moved; 2544 nets to route again.
    [INFO FLW-0988] 83 of 158 rerouted clock nets run over 10% of their span on met1 and met2.
    func mode, before, on the extraction: slow setup 1.008 hold 0.253, typ setup 3.236 hold 0.131, fast setup 4.074 hold 0.051 (ns)
    [INFO FLW-1005] 595 routed nets over 0.62 ns split by a repeater.
    func mode, after the repairs: slow setup 1.008 hold 0.412, typ setup 3.256 hold 0.223, fast setup 4.094 hold 0.150 (ns)
    shift mode, before, on the extraction: slow setup 7.044 hold 0.282, typ setup 9.686 hold 0.074, fast setup 10.735 hold 0.001 (ns)
    [INFO FLW-1005] 59 routed nets over 0.62 ns split by a repeater.
    shift mode, after the repairs: slow setup 7.044 hold 0.455, typ setup 9.686 hold 0.239, fast setup 10.735 hold 0.150 (ns)

No ``RSZ-3015`` warning: every net counted as split was split. The finish
took four antenna rounds (104, 14, 4 and 1 nets breaking a rule), each
with the rule off for the repair and back on, and the ruled nets' wires
removed (42, 49, 51 and 52 nets), for the detailed route. No
``GRT-0183``.

Sign-off
--------

::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 12 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  coverage     3 of 3 items passed, 21 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  antenna      1 of 1 items passed, 209 s
    PASS  crossings    7 of 7 items passed, 219 s
    PASS  gatesim      22 of 22 items passed, 252 s
    PASS  mutants      2 of 2 items passed, 334 s
    PASS  grid         7 of 7 items passed, 401 s
    PASS  placement    4 of 4 items passed, 462 s
    PASS  macros       11 of 11 items passed, 464 s
    PASS  parasitics   3 of 3 items passed, 504 s
    FAIL  electrical   17 of 19 items passed, 504 s
            fail slew/func/ss_100C_1v60: 1 pins over; worst clk_scan_trunk_1/A 0.8358 ns (at most 0.75)
            fail slew/shift/ss_100C_1v60: 1 pins over; worst clk_scan_trunk_1/A 0.8358 ns (at most 0.75)
    PASS  corners      12 of 12 items passed, 505 s
    PASS  slack        36 of 36 items passed, 507 s
    PASS  power        5 of 5 items passed, 647 s
    PASS  ir           2 of 2 items passed, 894 s
    PASS  rtl          6 of 6 items passed, 933 s
    PASS  clocks       16 of 16 items passed, 1057 s
    PASS  exceptions   3 of 3 items passed, 1057 s
    PASS  sdc          25 of 25 items passed, 1059 s
    PASS  constrained  19 of 19 items passed, 1081 s
    PASS  routing      6 of 6 items passed, 1196 s
    PASS  lvs          11 of 11 items passed, 1462 s
    PASS  drc          3 of 3 items passed, 2400 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL onyx_clu (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Placed cells 106,511 (synthesis 77,637), cell area 1.120 mm2, wire
5.48 m, 772,943 vias, IR drop 0.317% (5.708 mV), power 140.2 mW on the
workload (an estimate). The port-buffer item passes (``scan_out[7]``), and
no data pin is over the slew limit at any corner.

Worst slack from sign-off's reports (ns):

====== ============ ============ ============
Mode   ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
====== ============ ============ ============
func   setup +0.986 setup +3.204 setup +4.045
       hold +0.456  hold +0.240  hold +0.151
shift  setup +7.043 setup +9.686 setup +10.734
       hold +0.456  hold +0.240  hold +0.151
====== ============ ============ ============

The worst func setup path at ss runs from the core reset synchronizer
(``u_clock_reset/u_core_reset_sync/q``) to ``u_ring_writer/entry_word[3]``;
at tt and ff it is the read of ``u_derand`` into
``u_fit_loader/amp_header[2]`` (typical SRAM view, an estimate). The worst
func hold at ss and tt is the write of ``u_readout/outfifo_din0[14]`` into
``u_outfifo``, at ff a link inside ``u_lane1``'s coefficient register; in
shift mode the worst setup is ``ro_ready`` into ``u_readout``. The clocks
check: clock-pin slew at tt 103 ps at most, core_clk port registers within
0.213 ns of their mean at ss, scan_clk's within 0.362 ns.

Own checks::

    PASS       scan_shift          224 s
    PASS       scan_capture        997 s
    PASS       fourstate             0 s
    PASS       clock_tree           52 s
    OPEN (pending) clock_insertion      52 s
    OPEN (pending) clock_skew           52 s
    PASS       gated_share          52 s
    PASS       gate_enable          52 s
    PASS       floorplan            10 s
    PASS       bus_latency           3 s
    PASS       power_sources         1 s
    own checks: 9 of 11 passed, 0 not as signoff/pending says

Gate enables at ss (clock report): +6.369 ns (cluster), +6.451 ns
(correlation), +6.472 ns (fit), each a core_clk path.

Views: all six built and read back. The Liberty models match the block's
port paths at ss and ff, and give ``core_clk`` an insertion of 4.352 to
4.965 ns at ss and 1.588 to 1.878 ns at ff, ``rx_clk`` 1.974 to 2.085 ns
and ``ro_clk`` 1.359 to 2.550 ns at ss (no OCV derate, where the clock
report below applies the SDC's).

The failing pin
---------------

``clk_scan_root`` (clkbuf_16 at the ``scan_clk`` pin, x = 2,931 um) drives
the two root muxes on the east edge and the scan trunk's first repeater
``clk_scan_trunk_1`` 897 um to the west. Routed, that net runs 1,708 um,
1,605 of them on met1 and met2, with a detour north to y = 1,276 um: the
wire of a 900 um span on the thin layers. The base flow's routed database
already had it so (1,583 um on met1 and met2, read from its DEF), and the
ECO's reroute of clock nets on the thin layers left it there
(``FLW-0980``: 1,616 um), as it left 83 of the 158 nets it rerouted.

Where it goes low: r14's global-route guides (``route.guide``, written at
the end of the global-route stage, after ``flow/post_route.tcl``'s antenna
repair, which put in 294 jumpers and 3,404 diodes, and after the stage's
incremental repairs) already give the net 820 of 1,557 um on met1 and met2.
The global route itself keeps the clock layer range on it (trial r14g
below), so one of the incremental reroutes after it moved the net down,
as the design plan (Closure on the routed database) records of the antenna
repair's reroute in run r08. Trial r14s below shows it for this net. The
ECO then removes the wire and routes the net again, but the new wire
takes the same layers (``FLW-0980``), for this net and for 82 others. In
r11 the same net passed the limit; its route was not read then.

Trial r14g: the global route again, with the clock layer range
--------------------------------------------------------------

r14's tree-stage database (``4_cts.odb``) routed globally in a session of
its own, with ``flow/pre_route.tcl``'s layer shares, ``set_routing_layers
-signal met1-met4 -clock met3-met4`` and the flow's global-route
arguments, on 4 threads (and once more on 6, with the same figures),
without the antenna repair and the repairs that
follow in the flow. Its congestion report equals r14's base route's to the
unit (met1 193,797, met2 288,750, met3 211,222, met4 87,113 of demand, no
overflow), so the range was in force in the base route too. Guide length
on met1 and met2 against all guides:

=============================== ====================== ======================
Net                             r14 (after the stage)  r14g (route alone)
=============================== ====================== ======================
``clk_scan_root_net``           820 of 1,557 um        48 of 1,218 um
every ``clk_trunk_*`` and       n/r                    24 to 60 um each (pin
``clk_side_*`` net                                     access)
=============================== ====================== ======================

The ``clk_top_*`` nets keep 72 to 919 um on the thin layers: they also
drive register or SRAM clock pins, and the global router keeps its clock
layer range only for clock nets without such a pin. The 6-thread session went
on to a detailed route, which was stopped unfinished once the congestion
figures showed that the range had been in force all along.

Trial r14s: the stage's steps one at a time
-------------------------------------------

r14's ``4_cts.odb`` in one session on 2 threads: the global route as in
r14g, then the stock antenna repair (``repair_antennas -iterations 5``),
then ``flow/post_route.tcl``'s pass with a 30% margin, the guides read
after each step. The flow's repairs between the route and the antenna
repair were left out, so the counts differ from the flow's. Guide length
on met1 and met2 against all guides:

=============================== ============== ============== ==============
Net                             global route   antenna repair margin pass
=============================== ============== ============== ==============
``clk_scan_root_net``           48 of 1,218    1,563 of 2,357 428 of 1,527
``clk_trunk_corr_repeater_net`` 60 of 1,885    60 of 1,885    60 of 1,885
``clk_trunk_corr_net``          24 of 981      24 of 981      189 of 1,113
=============================== ============== ============== ==============

The antenna repair (305 jumpers and 3,520 diodes in its first round here)
routes the nets it touches again, and that reroute does not keep the clock
layer range: ``clk_scan_root_net`` doubled its guides and went onto met1
and met2. The ECO's own reroute of clock nets is an incremental route as well
(see trial r14i below). A fix must
either keep clock nets out of these incremental reroutes or make the
scan trunk's stages short enough that its slew holds on the thin layers.

Trial r14i, the same session's start on 6 threads, then the ECO's way of
marking a net for an incremental reroute: ``global_route
-start_incremental``, the driver pin of ``clk_scan_root_net`` disconnected
and connected to the same net again, ``global_route -end_incremental
-verbose``. The router reported ``GRT-0009 rerouting 0 nets``, and the
guides stayed as they were. If the ECO's reroute (``flow/eco.tcl``, which
marks its nets the same way) fares the same, it only removes the wires,
and its detailed route lays them again along the old guides, which would
explain ``FLW-0980``'s 83 nets. Not yet shown inside the ECO itself.
Two other ways of marking the net were tried in a further session on 8
threads, after the stock antenna repair had moved it to 1,563 um of met1
and met2: the driver moved to a temporary net and back, and
``grt::add_net_to_route``. Each gave ``GRT-0009 rerouting 0 nets`` or left
the guides unchanged (1,563 of 2,357 um on met1 and met2).

Trial r14f, on 8 threads: r14s's steps, then a full global route again
(``-allow_congestion``) with the diodes in place. The clock nets went back
up (``clk_scan_root_net``: 36 of 1,087 um on met1 and met2), but 621 nets
then broke an antenna rule (725 pins), since the diodes had been placed
for the earlier routes; a further repair would reroute incrementally again.

Core clock by branch
--------------------

``make clock-report`` in the same clone (late rising arrival, ns, with
sign-off's extraction):

================== ====== ============== ============== ==============
Branch             Sinks  ss_100C_1v60   tt_025C_1v80   ff_n40C_1v95
================== ====== ============== ============== ==============
fit gate           6,482  4.646 to 4.974 2.551 to 2.748 1.708 to 1.842
correlation gate   4,167  4.770 to 5.268 2.652 to 2.956 1.777 to 1.989
cluster gate       2,751  4.704 to 4.998 2.591 to 2.763 1.728 to 1.850
west tap           639    4.680 to 4.959 2.623 to 2.767 1.780 to 1.879
middle tap         652    4.655 to 4.870 2.573 to 2.710 1.727 to 1.826
east tap           158    4.752 to 4.969 2.619 to 2.745 1.749 to 1.828
bus north          192    4.665 to 4.733 2.584 to 2.623 1.733 to 1.762
bus south          192    4.628 to 4.843 2.564 to 2.688 1.720 to 1.809
side branches (18) 1 to 3 4.685 to 5.093 2.547 to 2.829 1.685 to 1.886
all                15,255 4.628 to 5.268 2.547 to 2.956 1.685 to 1.989
================== ====== ============== ============== ==============

Skew 0.640 ns at ss (0.409 at tt, 0.304 at ff; r11: 0.779, 0.552,
0.396). The latest sink is ``u_correlation/dout_register[109]``, the
earliest ``u_tp_pipe/tp_out[76]`` on the south bus branch. The correlation
branch spreads 0.50 ns within itself and is the latest; every other
branch ends by 4.998 ns.

.. image:: images/r14_routed.png

Global routing's congestion:

.. image:: images/r14_congestion.png

Figures before and after
------------------------

======================= ==================== ==================== ====================
Figure (sign-off)       r07                  r11 (clean)          r14 (clean)
======================= ==================== ==================== ====================
verdict                 OPEN (27 passed)     FAIL (27 passed)     FAIL (27 passed)
synthesized cells       85,849               77,637               77,637
placed cells            n/a                  106,672              106,511
func setup at ss (ns)   +0.45                +1.303               +0.986
func hold at ff (ns)    +0.12                +0.150               +0.151
shift hold at ff (ns)   -0.109               +0.150               +0.151
slew pins at ss         91                   3                    1 (clock)
capacitance pins at ss  6                    0                    0
port buffers            n/r                  1 port               pass
grid, IR                n/r                  pass, 0.317%         pass, 0.317%
insertion at ss (ns)    4.192 to 5.191       4.493 to 5.273       4.628 to 5.268
skew at ss (ns)         0.999                0.779                0.640
======================= ==================== ==================== ====================

Next
----

- The scan trunk's first net: the antenna repair's incremental reroute
  puts it on met1 and met2 (trial r14s), and the ECO's reroute leaves it
  and 82 other clock nets there, perhaps since reconnecting a driver marks
  no net for the router (trial r14i). Either keep clock
  nets out of those reroutes, or give the scan trunk a third repeater so
  that no stage spans 900 um (``flow/cts.tcl`` places two, at a third and
  two thirds of the way to the rx mux), at a cost to the shift-mode
  balance that ``flow/shift_hold.tcl`` repairs.
- The clock window: the correlation branch is the latest and spreads
  0.50 ns; the skew is 0.04 ns over the limit.
