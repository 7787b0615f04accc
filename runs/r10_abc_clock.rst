Run r10: ABC's netlist and the new clock scripts, routed
========================================================

Run r10 was meant as the clean run: ``make signoff JOBS=14`` in a fresh
clone of commit 82a2753, with an empty build folder and an empty HOME. It
stopped in global routing, when the antenna repair tried to add a diode to
a scan clock trunk net that the tree stage had made dont_touch
(``ODB-0373``). Commit 15a04db keeps only the trunk's cells dont_touch. The
run then went on in a copy of its build folder, in a fresh clone of
15a04db, with every result from the tree stage on removed, so make built
the tree, routing, ECO and sign-off again from r10's placement. Commit
15a04db changed no script before the tree, so synthesis, floorplan and
placement are what a clean run of it builds. It is still not the clean
run that the closure asks for, since make ran three times. Placement, the
tree and the base routing ran on 8 threads, the routing and ECO stages on 14, with
``OR_SEED = 42``. SRAM paths rest on the typical-only SRAM views, so every
figure on them is an estimate.

It is the first routed run with ABC's mapping (``runs/r08_mapping.rst``)
and with the clock scripts of the design plan's Clock trunk section. Run
r09, the same command at commit 45902de, was stopped in global routing once
its tree stage had shown the correlation tree six levels deep. Its
synthesis, floorplan and placement are the same as r10's, since neither
commit changed a script before the tree.

What changed since run r08
--------------------------

- Synthesis with ABC's mapping (``ABC_AREA = 1``, empty ``SYNTH_ARGS``).
- The core clock distribution of the design plan (Clock trunk): the gates
  beside the root mux, one trunk wire per branch, bisection trees sized
  with their wire, balancing in rounds. Nine tree cells or fewer now go to
  three top cells whatever their spread.
- A scan clock trunk in place of the data buffers on ``scan_clk``.
- Registers on inner nets of the rx and ro trees move to a leaf net.
- The ECO's timing rounds split every extracted data net with a pin over
  0.62 ns by a repeater.

Clock-tree stage
----------------

The tree stage's log on the placement of ABC's netlist (placement
estimate, ss)::

    [INFO FLW-1012] scan_clk: 8 data buffers removed.
    [INFO FLW-0945] core sinks after balancing: 4.292 to 4.541 ns at ss (placement estimate)
    [INFO FLW-0948] u_clock_reset/u_corr_gate/u_cell enable: setup 6.945 ns at ss, hold 1.603 ns at ff, clock pin at 0.426 ns
    [INFO FLW-0963] before: core_clk domain, 15255 sinks, mean scan_clk arrival 5.011 ns
    [INFO FLW-0963] before: rx_clk domain, 1337 sinks, mean scan_clk arrival 4.077 ns
    [INFO FLW-0963] before: ro_clk domain, 239 sinks, mean scan_clk arrival 3.413 ns
    [INFO FLW-0964] 4 delay cells on the root muxes' scan inputs.

On this placement the correlation registers span x = 275 to 1,719 um, 1.2
to 2.7 mm west of the ``core_clk`` pin, and their trunk runs 3.0 mm with a
repeater. In run r09 the 1,000 um limit on the upper levels cut the seven
level-3 cells of that tree into pairs twice more (six levels, latest sink
4.586 ns before balancing). With the top-cell rule of r10 the tree has four
levels and its own sinks end at 4.284 ns, but a far SRAM side branch of the
same tree then comes latest, and the balanced window is 4.292 to 4.541 ns
against 3.0 to 3.8 ns. Two trials of the same tree stage moved the root
mux, with the gates and trunk inverters beside it, west of the pin
(placement estimate, ss, latest sink before balancing):

=================== ================== ==================
Root mux at         Gate input (ns)    Latest sink (ns)
=================== ================== ==================
pin (x = 2,941 um)  0.92               4.59
x = 2,000 um        1.90               4.86
x = 1,600 um        2.29               5.13
=================== ================== ==================

The port wire to a moved mux costs more than the shorter trunks save, so
the root stays by the pin.

The scan clock trunk replaced eight data buffers. The three domains'
``scan_clk`` arrivals start 1.6 ns apart (r09, with the buffers: 3.5 ns)
and four delay cells balance them.

Routing and ECO
---------------

Global routing ended with no overflow (met1 47%, met2 42%, met3 44%, met4
19% used) and detailed routing with no marker. Stage times: global
placement 16 min, the tree 7 min, global routing with the antenna rounds
12 min, detailed routing 31 min (r08: 64), final report 3 min.

From the ECO's logs (OpenROAD, placement estimates in the first session,
its own extractions in the timing rounds)::

    [INFO FLW-0971] before: slow setup 1.275 hold -0.239, typ setup 3.194 hold -0.480, fast setup 3.952 hold -0.534 (ns)
    [INFO FLW-0973] 80 clock nets longer than 200.0 um with 20898 um on met1 and met2 are routed again on met3 and met4.
    [INFO FLW-0988] 70 of 156 rerouted clock nets run over 10% of their span on met1 and met2.
    [INFO FLW-0977] 656 new cells, 376 resized or moved; 2494 nets to route again.
    [INFO FLW-0991] func mode, before, on the extraction: slow setup 0.994 hold 0.246, typ setup 3.375 hold 0.042, fast setup 4.178 hold 0.000 (ns)
    [INFO FLW-1005] 566 routed nets over 0.62 ns split by a repeater.
    [INFO RSZ-0032] Inserted 211 hold buffers.
    [INFO FLW-0991] shift mode, before, on the extraction: slow setup 7.026 hold 0.296, typ setup 9.681 hold 0.048, fast setup 10.735 hold -0.046 (ns)
    [INFO FLW-1005] 126 routed nets over 0.62 ns split by a repeater.
    [INFO RSZ-0032] Inserted 650 hold buffers.
    [INFO FLW-0991] shift mode, after the repairs, on the extraction and wire estimates: slow setup 7.026 hold 0.501, typ setup 9.681 hold 0.280, fast setup 10.735 hold 0.151 (ns)

The first timing round also warned that five trunk nets (fit, cluster,
correlation before and after its repeater, west) slew past 0.62 ns at ss
on the extraction; the rounds leave clock nets alone.

The first attempt of the ECO's first session stopped with ``ODB-0370``: it
marks a rerouted net for the global router by reconnecting its driver, and
odb refuses that on a dont_touch cell (``clk_scan_trunk_1``). Commit 4e75853
clears the flag around such a move, and make was run again in the same
clone after a fast-forward to it; only the ECO stage and what follows ran
again.

Sign-off
--------

The full ``make signoff JOBS=14`` ended::

    FAIL  grid         6 of 7 items passed, 283 s
            fail pins: 12 supply pins are on no net of their kind (global_connect ties cells that were added late): clk_scan_trunk_1/VGND, clk_scan_trunk_1/VNB, clk_scan_trunk_1/VPB, clk_scan_trunk_1/VPWR, clk_scan_trunk_2/VGND and 7 more
    FAIL  electrical   17 of 19 items passed, 532 s
            fail slew/func/ss_100C_1v60: 17 pins over; worst clk_trunk_corr_repeater/A 0.8904 ns (at most 0.75), u_correlation/slew_split_shift_7035372/A 0.854 ns (at most 0.75)
            fail slew/shift/ss_100C_1v60: 17 pins over; worst clk_trunk_corr_repeater/A 0.8904 ns (at most 0.75), u_correlation/slew_split_shift_7035372/A 0.854 ns (at most 0.75)
    PASS  slack        36 of 36 items passed, 550 s
    PASS  clocks       16 of 16 items passed, 1052 s
    PASS  lvs          11 of 11 items passed, 1411 s
    PASS  drc          3 of 3 items passed, 2322 s
    SIGNOFF FAIL onyx_clu (not signed off): 25 passed; failed: grid, ir, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The IR check stopped with "the current of clk_scan_trunk_1,
clk_scan_trunk_2, clk_scan_root cannot be counted, since their supply pins
are on no supply net". Everything else passed: clocks (the clock-pin slew
at tt is 103 ps at most, and the shift-mode port registers lie within
0.326 ns of their mean at ss; r08 failed both), routing, DRC (density not
checked), LVS, antenna, equivalence, crossings, the gate-level bench (22 of
22), power (138.6 mW on the workload, an estimate) and the die-area goal.
Placed cells 107,117 (with taps and diodes), cell area 1.124 mm2, wire
5.49 m.

Worst slack from sign-off's reports (ns):

====== ============ ============ ============
Mode   ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
====== ============ ============ ============
func   setup +1.122 setup +3.287 setup +4.116
       hold +0.559  hold +0.275  hold +0.149
shift  setup +7.024 setup +9.680 setup +10.735
       hold +0.345  hold +0.208  hold +0.104
====== ============ ============ ============

The worst func setup path at ss runs from the ``l0_accept`` port to
``u_accept/served_total[28]``; at tt and ff it is the read of ``u_derand``'s
port 1 into ``u_fit_loader/amp_header[2]`` (typical SRAM view, an
estimate). ABC's netlist took func setup at ss from +0.118 ns (r08) to
+1.122 ns.

Electrical fails on 17 pins over 0.75 ns at ss in both modes (r08: 53), of
two kinds. Nine are on trunk nets: ``clk_trunk_corr_repeater/A`` at
0.890 ns (the first 2 mm of the correlation trunk), that repeater's output
with the three top cells and the side cell behind it (0.77 ns), the west
trunk's repeater and the fit trunk's top cell and side cell (0.77 ns). The
ECO's first timing round had warned of them at 0.62 ns, and the timing
rounds leave clock nets alone. Eight are data pins (0.76 to 0.85 ns): the
inputs of two repeaters that the second timing round (shift mode) added in
the correlation unit, two antenna diodes and a scan link on the same nets,
and two ``dout_register`` outputs of the correlation unit with a scan link.
The last round's own new nets are judged on wire estimates only, and no
round after it extracts them. The grid check fails on 12 supply pins of ``clk_scan_root``,
``clk_scan_trunk_1`` and ``clk_scan_trunk_2``, the only cells still
dont_touch after the tree stage, which the later ``global_connect`` calls
left on no supply net. LVS passed all the same.

The own checks ran 9 of 11 passing: scan shift (241 s), scan capture
(932 s), four-state, clock tree, gated share, gate enables, floorplan (45.48%
at the floorplan), bus latency and IR feed points pass; clock_insertion is
open as pending says, and clock_skew fails at 0.746 ns with no pending row.

``make views`` on the same database built and read back all six views
(77 s for the checks); the Liberty models matched the block within 3 ps on
the compared ports at ss and ff, and give ``core_clk`` an insertion of
3.985 to 4.698 ns at ss and 1.467 to 1.775 ns at ff (no OCV derate).

Supply fix on a copy (trial r10s)
---------------------------------

The ECO's finish session now clears every dont_touch flag before its
supply connection (commit 3a34771's ``flow/eco_finish.tcl``; the tree stage
also ties the trunk cells' supply pins before setting the flag, which only
a new tree stage runs). On a copy of r10's build folder, that session was
run alone on r10's last timing round (``6_0_eco_timing2.odb``), then the
flow's final report and GDS steps, then sign-off's grid and IR checks only
(``signoff run --only grid,ir``)::

    [INFO FLW-1015] dont_touch cleared on 3 cells before the supply connection.
    PASS  grid         7 of 7 items passed, 72 s
    PASS  ir           2 of 2 items passed, 428 s

The worst static drop is 0.316% (5.68 mV) on VSS and 0.309% on VDD, at
``u_hist2``. The other checks were not run on that copy, whose antenna
rounds and fill were made again.

Core clock by branch
--------------------

``scripts/clock_report.py --branches`` on the final database with sign-off's
extraction (late rising arrival, ns; side branches of one SRAM pin or a few
far sinks each are summed up by tree):

===================== ====== ============== ============== ==============
Branch                Sinks  ss_100C_1v60   tt_025C_1v80   ff_n40C_1v95
===================== ====== ============== ============== ==============
fit gate              6,482  4.472 to 4.985 2.422 to 2.782 1.609 to 1.869
correlation gate      4,167  4.471 to 4.888 2.522 to 2.790 1.697 to 1.877
cluster gate          2,751  4.388 to 4.655 2.455 to 2.607 1.646 to 1.753
west tap                639  4.654 to 4.962 2.622 to 2.792 1.774 to 1.880
middle tap              652  4.239 to 4.445 2.337 to 2.457 1.564 to 1.642
east tap                158  4.286 to 4.487 2.338 to 2.450 1.557 to 1.632
bus north               192  4.488 to 4.565 2.491 to 2.532 1.671 to 1.701
bus south               192  4.386 to 4.553 2.426 to 2.518 1.622 to 1.686
side branches (18)    1 to 3 4.344 to 4.852 2.370 to 2.706 1.576 to 1.818
all                   15,255 4.239 to 4.985 2.337 to 2.792 1.557 to 1.880
===================== ====== ============== ============== ==============

At the tree stage (placement estimate; trial t1 of the same tree scripts on
this placement gives the same figures as r10's tree stage) every branch lay
within 4.292 to 4.560 ns at ss (skew 0.268 ns). Routed, the fit and west
branches came out up to 0.44 ns later and the middle and east taps 0.03 to
0.07 ns earlier, so the skew grew to 0.746 ns: the routed drift of design review row 24, which no flow stage
balances yet. The latest sink, ``u_lane3/partial_sum[4][10]``, is behind the
fit gate.

.. image:: images/r10_routed.png

Global routing's congestion (same colour scale as r08's):

.. image:: images/r10_congestion.png

Figures before and after
------------------------

======================= ==================== ==================== ====================
Figure (sign-off)       r07                  r08                  r10
======================= ==================== ==================== ====================
verdict                 OPEN (27 passed)     FAIL (26 passed)     FAIL (25 passed) 
synthesized cells       85,849               85,849               77,637     
placed cells            n/a                  115,463              107,117     
func setup at ss (ns)   +0.446               +0.118               +1.122
func hold ss/tt/ff (ns) +0.397/+0.213/+0.118 +0.422/+0.223/+0.129 +0.559/+0.275/+0.149
shift hold ss/tt/ff     +0.397/+0.028/-0.109 +0.422/+0.223/+0.149 +0.345/+0.208/+0.104
slew pins at ss         91                   53                   17
capacitance pins at ss  6                    0                    0
clock-pin slew at tt    pass                 1 pin, 295 ps        pass, 103 ps     
shift port skew at ss   pass                 2.240 ns             0.326 ns (pass)  
insertion at ss (ns)    4.192 to 5.191       4.081 to 4.988       4.239 to 4.985
skew at ss (ns)         0.999                0.907                0.746
======================= ==================== ==================== ====================

Next
----

- The trunk nets' slew: a repeater at a fixed spacing on every trunk wire,
  counted in the stage budget, or a wider rule; each repeater adds a stage
  to the branch behind it.
- A third extraction after the last timing round, or a last round that
  only splits, so that no repeater of the last round goes unjudged.
- Branch balancing on the routed extraction as a flow stage (design review
  row 24).
- The clock window needs about 1.2 ns more at the latest sink than the
  present structure gives with the correlation unit 2 to 2.7 mm from the
  root; the next lever is the placement of that unit (a region nearer the
  root), since moving the root toward it was slower in the trials above.
- Run the committed grid fix (the scan clock trunk's supply pins tied at
  the tree stage) in the next clean run.
