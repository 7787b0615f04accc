Clock-tree trial on the r08 placement: gates at the root, a stage budget
========================================================================

The clock-tree stage alone, with the new ``flow/cts.tcl`` and
``flow/post_cts.tcl`` (design plan, Clock trunk) on run r08's placed
database (commit 42cf40e, ``OR_SEED = 42``, the same placement as r04 and
r05 by script and seed): ORFS's ``do-cts`` step on 4 threads, then the
shift-mode step as ``flow.mk`` runs it, then ``scripts/clock_report.py`` at
ss, tt and ff. The pins did not move, so placement was not run again.
Every figure rests on placement estimates of the wires, and the SRAM paths
on the typical-only SRAM views, so the slacks on them are estimates.
Nothing here was routed.

Cause
-----

Run r05's latest sink had ten cells from the pin: the mux driving eight
buffers (0.73 ns at ss), a trunk pair to the correlation gate in its region
(0.63), the gate (0.75), a clkbuf_16 after it (0.48), four tree levels
(1.41) and a leaf trim cell (0.66), 4.66 ns against the 3.8 ns limit. The
stage budget, first set up on single-path OpenSTA cases, promised 3.51 ns
with the gate driving its tree directly. Trials of the clock scripts alone
on the r08 placement showed that a cell driving a whole region is about
twice as slow as those cases (one top cell over the correlation region:
0.73 ns with a 0.6 ns edge, against 0.39), and with the gates in their
regions the correlation sinks came to 4.3 to 5.3 ns.

Fix
---

The gates stand beside the root mux and each drives one trunk inverter and
wire; the mux's only other load is a clkbuf_16 for the ungated branches.
Each trunk wire ends in two or three top cells, which takes a level out of
the large trees. The latest path (correlation) is now seven cells, 3.66 ns
at ss:

.. code-block:: text

   port and mux 0.45 | gate 0.51 | trunk inverter 0.56 | top 0.74 | level 3 0.56 | level 2 0.44 | leaf 0.40

A scratch trial with ``core_clk`` and the mux moved to the gap between
``u_hist2`` and ``u_derand`` on the north edge (no new placement) made
every branch later (correlation 4.32 against 4.16 ns in the same trial),
so the pins stay.

Balancing pads each branch in rounds of one cell per branch, each ending
with a legalization and a parasitic estimate. A first version measured
between estimates and trimmed leaves past the latest sink (after
legalization up to 0.18 ns later than measured, 3.81 ns at the end);
``remove_buffers`` with one instance removed every buffer of the design
(RSZ-0026, 17,275) and was dropped, as was swapping masters in place
(EST-0104 at the next estimate).

.. code-block:: text

   [INFO FLW-0946] latest core sink at 3.643 ns at ss after the root delay (target 3.5 ns)
   [INFO FLW-0941] 891 delay cells balance 34 clock branches.
   [INFO FLW-0945] core sinks after balancing: 3.343 to 3.658 ns at ss (placement estimate)
   [INFO FLW-0942] slow corner: worst setup 1.409 ns, worst hold 0.339 ns
   [INFO FLW-0942] fast corner: worst setup 4.063 ns, worst hold 0.101 ns
   [INFO FLW-0948] u_clock_reset/u_corr_gate/u_cell enable: setup 8.060 ns at ss, hold 1.229 ns at ff, clock pin at 0.446 ns
   [INFO FLW-0965] shift mode, slow corner: worst setup 7.330 ns, worst hold 0.317 ns
   [INFO FLW-0965] shift mode, fast corner: worst setup 10.623 ns, worst hold 0.100 ns

   Corner          Sinks     Min     Max    Mean    Skew   (ns, late rising arrival)
   ss_100C_1v60    15255   3.343   3.658   3.471   0.315
   tt_025C_1v80    15255   1.869   2.118   1.977   0.250
   ff_n40C_1v95    15255   1.271   1.510   1.385   0.239
   PASS  clock_insertion: insertion at ss_100C_1v60 is at least 3.0 ns  (3.343 ns)
   PASS  clock_insertion: insertion at ss_100C_1v60 is at most 3.8 ns  (3.658 ns)
   PASS  clock_skew: skew at ss_100C_1v60 is at most 0.6 ns  (0.315 ns)

The stage took 8 min on 4 threads, the shift-mode step 2.5 min and the
clock report under 1 min. Leaves and far-sink end cells are clkbuf_16
(clock-pin slew at most 0.12 ns at tt), and the west trunk's repeater
stands two thirds of the way (worst clock-net slew 0.71 ns at ss; 0.79 ns
with it at the middle).

Before and after
----------------

========================= ============ ============ ============ ============
Figure                    r05 tree     r08 tree     this trial   r07 routed
========================= ============ ============ ============ ============
ss min to max (ns)        4.18 to 4.66 4.19 to 4.78 3.34 to 3.66 4.19 to 5.19
ss skew (ns)              0.48         0.59         0.32         1.00
tt min to max (ns)        2.37 to 2.66 2.39 to 2.73 1.87 to 2.12 2.31 to 2.86
ff min to max (ns)        1.64 to 1.84 1.65 to 1.89 1.27 to 1.51 1.54 to 1.87
cells, pin to latest sink 10           10           7            r05's tree
delay cells               1,254        1,757        891          n/a
worst hold at ff (ns)     +0.100       +0.100       +0.101       +0.118
========================= ============ ============ ============ ============

"r05 tree" and "r08 tree" are the clock-tree stage of those runs (the r05
scripts, placement estimates); "r07 routed" is the clock report on
sign-off's extraction of r07's ECO database (its hold is sign-off's).

Open
----

- Not routed. The single-path cases move the latest sink by about
  0.12 ns with 1.2 times the wire, which would put it at the 3.8 ns limit,
  and the long SRAM and far-sink branch wires by up to 0.22 ns.
- The latest sink is 0.16 ns past the 3.5 ns target. A fence for the
  correlation unit (placement) is the next step to try.
- SRAM clock pins: the falling edge comes up to 0.35 ns late against half
  a period at ss (port 0 of the history SRAMs), not yet in the SRAM path
  budgets.
