Run r08: the whole flow again, and the ECO's timing rounds in both modes
========================================================================

The build folder of runs r05 to r07 was gone, so run r08 built the block
from committed files with ``make signoff JOBS=14`` in a fresh clone, on the
outline fixed at RTL freeze (commit 42cf40e: the same 2,957.34 x 1,972.00 um
die, now written by ``flow/floorplan.py`` whatever the netlist). The base
flow ran at 42cf40e with ``-noabc`` synthesis; the ECO stage ran at 0e134d4,
which changed only the ECO's scripts, the CI recipe and documents. ``make``
was stopped once when ``6_0_eco.odb`` was written, to take up the new ECO
recipe, and once after the ECO's ``6_final``, to run sign-off's parasitics,
slack, electrical and clocks checks alone (``signoff run --only``) and
rewrite ``signoff/pending`` from them before the full sign-off, which reads
that file when it starts. The full sign-off then read the pending list and
own-check scripts of commit be988c8, copied into the clone. Placement, the
tree and the base routing ran on 8 threads, the routing and ECO stages on
14, with ``OR_SEED = 42``. SRAM paths rest on the typical-only SRAM views, so
every figure on them is an estimate.

What changed in the ECO
-----------------------

The timing session on the routed database (design plan, Closure on the
routed database) now runs twice, each time on its own extraction of the
database before it: func mode on ``6_0_eco.odb``, then shift mode on the
first round's routed result. Nets that a repair adds or reconnects get a
wire capacitance of 0.2 pF/mm of their pins' half-perimeter, and
``repair_design`` runs again until none is left, before and after the hold
repair. The two modes take a session each: with a second mode defined by
``define_scene -mode`` in one session, the port-budget helper that both
SDCs source stopped with ``invalid command name "NULL"`` in the shift SDC.

From the timing rounds' logs (OpenROAD, on the ECO's extraction)::

    [INFO FLW-0991] func mode, before, on the extraction: slow setup 0.113 hold 0.297, typ setup 2.625 hold 0.057, fast setup 3.637 hold -0.015 (ns)
    [INFO FLW-1001] Pass 1: 34 changed nets given a wire estimate.
    [INFO FLW-1001] Pass 2: 2 changed nets given a wire estimate.
    [INFO FLW-1001] Pass 3: 0 changed nets given a wire estimate.
    [INFO RSZ-0032] Inserted 189 hold buffers.
    [INFO FLW-0995] 208 new cells, 216 resized or moved; 987 nets to route again.
    [INFO FLW-0991] shift mode, before, on the extraction: slow setup 6.945 hold -0.772, typ setup 9.580 hold -0.299, fast setup 10.658 hold -0.102 (ns)
    [INFO RSZ-0032] Inserted 14 hold buffers.
    [INFO FLW-0991] shift mode, after the repairs, on the extraction and wire estimates: slow setup 6.945 hold 0.436, typ setup 9.580 hold 0.223, fast setup 10.658 hold 0.150 (ns)

The shift-mode misses before the second round (-0.772 ns at ss) were
fixed by 14 hold buffers. No repeater of either round was left undersized:
sign-off finds no capacitance pin, against six in run r07.

Stage times: synthesis 1.4 min, floorplan 1 min, global placement 11.7
min, the tree and shift-mode balance 8.6 min, global route 12 min,
detailed route with the antenna rounds 64 min, final report 4 min; the
ECO's first session 11 min, each timing round 10 min, antennas, fill, report
and GDS 29 min. From an empty build folder to the ECO's ``6_final.gds``:
2 h 46 min.

Sign-off
--------

Sign-off's parasitics, slack, electrical and clocks checks, run alone on
the ECO's ``6_final`` with r07's pending list, found shift-mode hold and
capacitance passing and their pending rows stale::

    fail pending/hold/shift/*: nothing fails under the pending row onyx_clu:slack:hold/shift/*: remove the row
    fail pending/capacitance/*: nothing fails under the pending row onyx_clu:electrical:capacitance/*: remove the row
    fail slew/func/ss_100C_1v60: 53 pins over; worst scan_out[1] 1.13 ns (at most 0.75), ANTENNA_1181/DIODE 0.9922 ns (at most 0.75)
    fail slew/func/tt_025C_1v80: 1 pins over; worst scan_out[1] 0.7605 ns (at most 0.75)

Worst slack from sign-off's reports (ns):

====== ============ ============ ============
Mode   ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
====== ============ ============ ============
func   setup +0.118 setup +2.629 setup +3.639
       hold +0.422  hold +0.223  hold +0.129
shift  setup +6.934 setup +9.573 setup +10.655
       hold +0.422  hold +0.223  hold +0.149
====== ============ ============ ============

The worst func setup path at ss runs from ``u_derand``'s port 1 (an SRAM,
typical view only, so an estimate) to ``u_fit_loader/amp_header[10]``. The
SRAM launches its read data on the falling clock edge, so the path has half
a period; its clock pin arrives through the fit gate, two clkdlybuf4s50
padding cells and the ECO's repeater at 10.91 ns (4.66 ns after the edge),
and the data crosses the block through nine buffers.

The 53 slew pins at ss are of three kinds: ``scan_out[1]`` (1.130 ns, on a
buf_16's long output net), antenna diodes and fanout buffers on a few long
routed nets driven by buf_6 to buf_12 (``u_config/net23075``, 0.992 ns;
``net36839``, the output of the first round's repeater ``wire36848``,
0.86 to 0.89 ns), and eight clock pins of the west tap's tree
(``clk_leaf_tap_west_l2_11_net``, 0.86 ns). The far loads of a long routed
net see the wire's resistance; ``repair_design`` on the extraction reported
these nets and sized their drivers up, but did not split the wires. The
clock net is a tree net, to which the ECO gives no repeater.

The full ``make signoff JOBS=14`` then ended::

    FAIL  clocks       13 of 16 items passed, 1488 s
            fail slew/func/tt_025C_1v80: 295.08 ps (at most 150), u_readout/done_pointer[3]$_SDFFE_PP0P_/CLK; 1 of 16804 pins over
            fail port_skew/shift/ss_100C_1v60/scan_clk: 2.2402 ns (at most 1.2), u_rx0/entry[0][34]$_DFFE_PP_/CLK at 8.627, mean 6.387; 1 of 16 port registers over
    SIGNOFF FAIL onyx_clu (not signed off): 26 passed; failed: clocks; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Everything else passed: slack in both modes at every corner, routing,
DRC (density not checked), LVS, antenna, IR (0.322%, 5.8 mV), equivalence,
crossings, gate-level bench (22 of 22), die area (5,831,874 um2, the goal
of the fixed outline). Neither clocks item was in the pending list, so the
verdict is FAIL. The clock-pin slew is on ``u_readout/done_pointer[3]``,
the only flop on an upper net of the ro tree (built by the tree builder),
which drives ten leaf buffers over about 540 x 370 um and this flop at its
far end. The port skew is shift mode's: the first rx flop of chain 0 is
clocked through the rx root mux, which ``scan_clk`` reaches from the east
edge across the block, so the rx sinks arrive latest of the three domains
under ``scan_clk``. Neither item failed in run r07's sign-off; the base
flow's scripts are run r05's, and we did not establish what made the
difference. Both now stand in ``signoff/pending``. Placed cells 115,463
(with taps and diodes), cell area 1.140 mm2, wire 5.71 m, power 140.4 mW
on the workload (an estimate: SRAM power is what their Liberty states).

The own checks (at be988c8's scripts) then ran 9 of 11 passing, and
clock_insertion and clock_skew open as pending says: scan shift (229 s),
scan capture (994 s, every captured bit of the three domains equal to the
netlist's own step), four-state, clock tree, gated share, gate enables,
floorplan, bus latency and IR feed points pass. ``make views`` on the same
database built and read back all six views; the Liberty models matched the
block within 3 ps on the compared ports at ss and ff.

The clock report with sign-off's extraction (own check):

============== ======== ======== ======== ========
Corner         Min (ns) Max (ns) Mean     Skew
============== ======== ======== ======== ========
ss_100C_1v60   4.081    4.988    4.544    0.907
tt_025C_1v80   2.251    2.741    2.497    0.490
ff_n40C_1v95   1.493    1.823    1.651    0.330
============== ======== ======== ======== ========

The earliest sink at ss is ``u_lane3/ring[143]`` (fit gate), the latest
``u_correlation/dout_register[94]`` (correlation gate, one of the far
sinks by the core edges). 13,407 of 15,240 core registers (88.0%) sit behind
the regional gates. The setup slack into each gate's enable at ss is
+7.680 ns (cluster), +7.207 ns (correlation) and +7.572 ns (fit), each a
core_clk path under no exception.

.. image:: images/r08_routed.png

Figures before and after
------------------------

======================= ==================== ====================
Figure (sign-off)       r07                  r08
======================= ==================== ====================
verdict                 OPEN (27 passed)     FAIL (26 passed)
func setup at ss (ns)   +0.446               +0.118
func hold ss/tt/ff (ns) +0.397/+0.213/+0.118 +0.422/+0.223/+0.129
shift hold ss/tt/ff     +0.397/+0.028/-0.109 +0.422/+0.223/+0.149
slew pins at ss         91                   53
capacitance pins at ss  6                    0
clock-pin slew at tt    pass                 1 pin, 295 ps
shift port skew at ss   pass                 2.240 ns (1 register)
insertion at ss (ns)    4.192 to 5.191       4.081 to 4.988
skew at ss (ns)         0.999                0.907
======================= ==================== ====================

Next
----

- Repeaters on long routed signal nets by length in the ECO's timing
  rounds, for the slew pins.
- The clock tree's stage budget (design plan, Clock trunk) with each tree
  level sized with its wire (design review, rows 15 to 25), then a tree
  that meets it at the clock-tree stage before routing.
- A build with ABC's mapping (``runs/r08_mapping.rst``), which the flow now
  uses.
