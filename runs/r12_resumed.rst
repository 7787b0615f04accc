Run r12, its resumptions, and the trials after it
=================================================

Run r12 was meant as the clean run of commit bbb46d7: ``make signoff
JOBS=14`` in a fresh clone with an empty build folder and an empty HOME. It
stopped in the ECO finish, and was resumed twice in the same clone, each
time after a fix to ``flow/eco_finish.tcl`` alone, so that make ran only
the finish and what follows it. Beside it ran the trials below. The
machine that held these build folders was replaced before the last
resumption ended: its logs and databases are gone, and the figures here are
those copied from the logs while the runs were alive. There is no picture
of these runs, and no figure that was not copied then is given.

SRAM paths rest on the typical-only SRAM views, so every slack on them is
an estimate.

Run r12 (commit bbb46d7)
------------------------

Synthesis and placement are those of r11 (no script before the tree changed
since ee27bfa). The tree stage gave trial k's figures (``runs/r11_clean.rst``):
core sinks balanced to 4.656 to 4.926 ns at ss on the placement estimate,
and ``scan_out[7]`` took its buffer (``FLW-1022``).

Global routing: no overflow. Detailed routing: 0 markers after 27 min on 14
threads.

ECO timing rounds, on the ECO's own extraction (ns)::

    func mode, before:  slow setup 1.009 hold 0.253, typ setup 3.235 hold 0.131, fast setup 4.073 hold 0.054
    598 routed nets split by a repeater (no RSZ-3015 warning)
    func mode, after:   slow setup 1.009 hold 0.412, typ setup 3.256 hold 0.223, fast setup 4.093 hold 0.150
    shift mode, before: slow setup 7.050 hold 0.290, typ setup 9.690 hold 0.079, fast setup 10.737 hold 0.004
    56 routed nets split by a repeater
    shift mode, after:  slow setup 7.050 hold 0.455, typ setup 9.690 hold 0.239, fast setup 10.737 hold 0.150

The slew split of commit 988aa9c found every load by name: no net counted
as split went unsplit.

The finish stopped in its first antenna repair. The repair's incremental
global route first disabled the non-default rule of two clock nets for
congestion (``GRT-0273`` on ``clk_side_corr_2_net`` and
``clk_trunk_corr_1_repeater_net``), then stopped with ``GRT-0183`` (heap
underflow in 3D maze routing) on ``u_correlation/slew_split_func_420_net35026``,
a data net from a buf_8 at (911.7, 35.4) um to a buf_6 at (908.0, 459.7) um,
across the SRAM ``u_hist4``.

Trial r12x: the repair on copies of r12's database
--------------------------------------------------

Copies of the finish's input, 4 threads, ``repair_antennas`` alone:

========================================= ======================
Change                                     Result
========================================= ======================
none                                       ``GRT-0183`` again
``-allow_congestion``                      ``GRT-0183`` again
rule off all 54 nets that carry one        repair went through
========================================= ======================

Resumption 1 (commit 2787ff5: rule off every net for the finish)
----------------------------------------------------------------

The clone was brought to commit 2787ff5, which takes the rule off every
net before the antenna repair and leaves it off, and ``make signoff`` was
run again. The finish took four antenna rounds (104, 14, 3 and 3 nets
breaking a rule). Sign-off::

    FAIL  parasitics   six nets partly extracted
    FAIL  electrical   clk_scan_trunk_1/A slew 0.8407 ns (at most 0.75)
    FAIL  lvs          opens
    FAIL  routing      six opens (clk_trunk_fit_net, clk_trunk_middle_net,
                       clk_trunk_east_net, clk_trunk_west_net,
                       clk_scan_trunk_2_net and one more); minimum area
                       on met3 (5) and met4 (3)

Slack, clocks, grid, IR, antenna and the gate-level bench passed, as did
the other checks that had ended; the run was stopped during DRC. Without
the rule the detailed route laid the trunk nets' wires at the default
width and spacing and left six of them open: the rule must be on for the
detailed route.

Resumption 2 (commit 7f16233: rule off only for the repair)
-----------------------------------------------------------

Commit 7f16233 takes the rule off only while ``repair_antennas`` runs,
puts it back, removes the wires of every ruled net (``FLW-0989``) and then
routes in detail, as the timing rounds do. In the same clone, the finish's
antenna repair went through in every round (104 nets in the first, 1 in
the last). The run ended with the machine before sign-off gave a verdict:
this resumption has no sign-off result.

Run r13 (commits 2787ff5 and 7f16233)
-------------------------------------

A fresh clone of commit 2787ff5, ``make signoff JOBS=14``, started while
r12's first resumption was running; before its finish stage began, the
clone was fast-forwarded to commit 7f16233, which changes only
``flow/eco_finish.tcl``. It shared the machine with r12 and the trials and
was in global routing when the machine was replaced. It has no result.

Trials n1 to n3: clock pins in the middle of the north edge
-----------------------------------------------------------

Trials of the tree stage on the r11 netlist (commit bbb46d7), placed again
with working-tree changes that were not committed, 8 threads: ``core_clk``
and ``scan_clk`` on met4 at the north edge in the gap between ``u_hist2``
and ``u_derand`` (x = 1,637 and 1,643 um), the scan trunk's root at the
gap's mouth with clkbuf_16 chains of at most 1,000 um to each scan mux.
Figures at ss on the placement estimate (ns):

===== ================================== ============== ======= ===============
Trial Root                               Gate clock pin Latest  Balanced
===== ================================== ============== ======= ===============
r12   pins on the east edge              0.45           4.956   4.656 to 4.926
n1    root mux where placed (die middle) 1.420          4.731   4.430 to 4.731
n2    n1 and a clkbuf_16 at the gap's    1.363          4.671   4.370 to 4.671
      mouth (y = 1,488 um)
n3    root mux and gates moved to the    0.929          4.651   4.350 to 4.651
      gap's mouth
===== ================================== ============== ======= ===============

In n3 the correlation trunk's farthest load came to 1,705 um with three
stages (r12: 2,972 um, four stages; n1: 1,204 um, two). The port's wire
down the gap is 490 um and costs 0.36 ns with a buf_4 driver, and the mux
input slews 0.49 ns. n3's latest path: root 0.93, gate 0.50, trunk
inverter 0.26, repeater 0.45, hub 0.54, far repeater 0.48, top 0.31,
level 3 0.44, level 2 0.36, leaf 0.33, 4.59 ns at the clock pin; the
correlation branch spreads 1.0 ns within itself (3.650 to 4.651 ns; r12:
3.950 to 4.907). Moving the pins gains about 0.3 ns, well short of the
0.8 to 1.1 ns that the window needs; the pins stay on the east edge.

Trials n4 and n4b: a region for the correlation unit
----------------------------------------------------

On the r11 netlist, the correlation unit's 25,665 cells in an inclusive
region of 900 x 650 um (x = 400 to 1,300 um, y = 650 to 1,300 um):

- n4: the timing-driven global placement's repair stopped with
  ``RSZ-2008`` (no wire step options for ``u_correlation/_41201_/X``).
- n4b, with ``GPL_TIMING_DRIVEN = 0``: the detailed placer stopped with a
  segmentation fault in its padding check (``dpl::PlacementDRC::checkPadding``).

Neither reached the tree stage; the region stays open.

Trial r11d: the func round's split on a copy of r11
---------------------------------------------------

A copy of r11's build folder ran the func timing round again with commit
bbb46d7's slew split: 554 nets split, no ``RSZ-3015`` warning, slacks the
same as r11's func round.

What this gives
---------------

- The finish of commit 7f16233 is the one left standing: the rule off for
  the repair (r12x), on for the detailed route (resumption 1). Its
  detailed route with the rule back on has not been judged by sign-off in
  these runs; the next clean run judges it.
- The clock window: pins in the middle gain about 0.3 ns at the tree
  stage, and a region for the correlation unit stops in the placer. The
  two clock rows stay in ``signoff/pending``.
