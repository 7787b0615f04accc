Run r06: ECO on the routed database of run r05
==============================================

Run r05's final database (``base/6_final.odb`` and its extraction
``6_final.spef``, from commit eaca042's scripts) through the new ECO stage,
``make flow-eco`` (``flow/eco.tcl`` and ``flow/eco_finish.tcl``, then the
flow's final-report and GDS steps; design plan, Closure on the routed
database), on 14 threads with ``OR_SEED = 42``. The recorded database was
made by the stage's commands run under the variant name ``eco3`` and then
moved to ``eco``, with the input sums written as the make target writes
them; ``make signoff`` then found the stage up to date. Slacks and counts
in the first sections are OpenROAD's, on the extraction or on placement
estimates as stated; SRAM paths rest on the typical-only SRAM views, so
every figure on them is an estimate.

The three attempts
------------------

The stage took three attempts; the first two databases were discarded.

1. Extraction alone, repeaters on every clock net with a slew over 0.13 ns
   at tt (65 clkbuf_16, trunks included). The antenna repair in the same
   session stopped with a segmentation fault: it names each new diode
   ``ANTENNA_<n>`` counting on from the number of diodes, and the stage
   had removed 956 from the middle of the numbering, so the name was taken
   (``flow/eco_finish.tcl`` now numbers the diodes again first, in a
   session of its own). On that database the project's clock report read
   4.04 to 6.17 ns at ss (skew 2.13 ns, against r05's 1.22): the three
   repeaters on the correlation gate's trunk made its 4,155 sinks 0.5 ns
   later and the SRAM branches up to 1.0 ns later. Sign-off's slack,
   electrical and antenna checks on it (``--only``) found the antenna rule
   met, 213 slew and 11 capacitance misses, the worst on buffers that the
   repair had sized with no wire on their outputs (EST-0027: 218 fF
   against 101 fF), and hold misses of up to 0.96 ns.
2. Repeaters on far-sink and SRAM branches only, with the balancing delay
   cells in front of each branch taken back, and every repair after the
   clock edits on placement estimates. Clock report 3.65 to 4.59 ns at ss
   (skew 0.94 ns). Sign-off's checks: antenna met, 1,147 slew misses at ss
   (the placement estimate sees 928 slew, capacitance and fanout misses
   where the extraction sees 1,720, so the repair left the routed ones),
   hold misses of up to 0.094 ns at tt. The session also stopped after
   writing its database with a Tcl error that named one of the
   wire-length figures of its last report as a command; that report now
   runs in a procedure and catches its errors, and the third attempt ended
   cleanly. A hybrid (placement estimates read before the extraction, so
   that only touched nets would be estimated) stopped ``repair_design``
   with EST-0104.
3. As 2, with a first ``repair_design`` on the extraction ahead of the
   placement-estimate one. This is the committed stage and the recorded
   database.

The recorded stage
------------------

``flow/eco.tcl`` (the first lines read the base flow's own extraction,
``6_final.spef``, not sign-off's):

.. code-block:: text

   [INFO FLW-0971] before: slow setup 0.642 hold 0.106, typ setup 2.903 hold -0.086, fast setup 3.781 hold -0.135 (ns)
   [INFO FLW-0972] before: 1720 slew, capacitance and fanout violations at any corner.
   [INFO FLW-0973] 108 clock nets longer than 200.0 um with 27711 um on met1 and met2 are routed again on met3 and met4.
   [INFO FLW-0986] 28 balancing delay cells removed in front of repeated branches.
   [INFO FLW-0976] 26 clock nets repeated with 28 clkbuf_16; 956 antenna diodes removed from the clock nets that are routed again.
   repair_design on the extraction: 501 slew, 63 fanout, 4 capacitance violations; 421 resized, 181 buffers in 245 nets
   [INFO FLW-0971] after the clock edits, on placement estimates: slow setup 0.594 hold 0.193, typ setup 2.903 hold 0.106, fast setup 3.803 hold 0.083 (ns)
   repair_design on placement estimates: 98 slew, 1 fanout, 1 capacitance violations; 75 resized, 28 buffers in 52 nets
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 621 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 389 hold buffers.
   [INFO FLW-0977] 626 new cells, 468 resized or moved; 2638 nets to route again.
   [INFO FLW-0971] after the edits, on placement estimates: slow setup 0.594 hold 0.240, typ setup 2.903 hold 0.169, fast setup 3.803 hold 0.150 (ns)
   [INFO FLW-0988] 117 of 234 rerouted clock nets run over 10% of their span on met1 and met2.

Each repeated branch gave back 0.20 to 0.21 ns of delay cells for one
repeater and 0.38 to 0.39 ns for two (``FLW-0985`` lines). 156 trunk, tree
and rx/ro leaf nets were routed again without repeaters (``FLW-0984``).
Legalization moved no cell more than 56 um. Incremental detailed routing:
8,358 markers after the first pass, then 1,061, 766, 23 and none.

The clock layer range did not hold: half of the clock nets routed again
still run over a tenth of their span on met1 and met2 (``FLW-0988``), so
the incremental global route does not keep them on met3 and met4 either.

``flow/eco_finish.tcl``: 11,126 diodes numbered again; antenna round 1 (50
nets) and round 2 (7 nets), each with a detailed route (1,258 markers to
none; 697 to none), then no antenna violation by OpenROAD's check; 387,467
fill cells. The whole stage took 62 minutes, sharing the machine with the
second attempt's finishing steps for most of it.

.. image:: images/r06_routed.png

Picture: ``make flow-image`` (routed picture of the ECO database), reduced
with ``convert -resize 600x -colors 64``.

Sign-off
--------

``make signoff JOBS=14`` on the ECO database: SIGNOFF FAIL, 23 checks
passed; failed: routing, drc, lvs, parasitics (four clock trunk nets open:
clk_trunk_west_net, clk_trunk_gate_fit_net, clk_trunk_gate_cluster_net,
net33988; 5 met3 and 6 met4 minimum-area markers on them); open: slack
(hold -0.187 ns at ss, -0.169 at tt, -0.127 at ff, scan links), electrical
(71 slew pins at ss, one SRAM output at 27.71 fF). Antenna and clocks pass.
The run read the pending list before the rows for the opens were added.
Own checks with sign-off's extraction: insertion 3.879 to 5.219 ns at ss
(1.430 to 1.890 at ff), skew 1.340 ns; gated share 88.0%; scan shift passes
(after the own-check runner was pointed at the base chain file); the
floorplan check's chain trace fails for scan_in[0] and scan_in[7].

Run r07 found the cause of the four opens: the detailed route after the
antenna repair in ``flow/eco_finish.tcl`` broke those nets, which the
database before it had whole (``runs/r07_eco_timing.rst``). The r06 pending
rows had named the driver reconnection in ``flow/eco.tcl`` as the likely
cause. The floorplan check's trace stopped at the repair's clkdlybuf
cells on those two chains; from r07 on it follows them.
