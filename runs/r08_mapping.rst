Run r08 mapping trial: ABC's mapping against -noabc
===================================================

The flow had synthesized with ``SYNTH_ARGS = -noabc`` since run r01, on the
belief that ABC's mapping would be too slow for 80 MHz at ss. No run had
tested that. This trial synthesized the same frozen RTL at W = 6 with
``SYNTH_ARGS`` empty (ABC's mapping, with the flow's ``ABC_AREA = 1``
script), in a build folder of its own beside run r08, and took it through
placement on 4 threads (``make flow-place SYNTH_ARGS= NUM_CORES=4`` in a
clone at commit 0e134d4 with the stitch fix below, which commit 9c41745
holds together with the new setting). Run r08 itself is the
``-noabc`` side, at the same commit, on 8 threads.

The first attempt stopped in the scan stitcher after global placement::

    [ERROR FLW-0934] Synchronizer stage u_clock_reset/u_core_reset_sync/stage1$_DFF_P_ drives no second stage.

The synthesized netlist joins the two stages directly, so the link was made
by placement's timing-driven repair, which keeps its buffers. The stitcher
now follows buffers and delay cells from a first stage to its second
(``flow/scan_stitch.tcl``). The ``-noabc`` netlist is stitched exactly as
before, since no buffer stands there.

Results
-------

Slack is OpenROAD's, on placement estimates with ideal clocks, in the
core_clk group at ss_100C_1v60, from ``flow/report_timing.tcl`` on
``3_place.odb``. Cells count every standard cell but the taps (51,367 in
both).

================================ ============= =============
Figure                           ``-noabc``    ABC mapping
================================ ============= =============
Synthesized cells                85,849        77,637
Synthesized cell area            0.784 mm2     0.755 mm2
Utilization at the floorplan     46.0%         45.5%
Placed cells (3_place)           98,508        90,035
Placed cell area                 1.039 mm2     1.008 mm2
Global placement                 11.7 min (8)  12.5 min (4)
Setup, core_clk, ss              +1.77 ns      +1.87 ns
Hold, fast corner                +0.05 ns      +0.06 ns
Setup misses at placement        0             0
================================ ============= =============

The worst core_clk paths end in the fit loader's amplitude header in both
(``u_fit_loader/amp_header``). ABC's mapping meets timing at placement as
well as ``-noabc`` with 8,212 fewer synthesized cells, so the flow adopts
it (``flow/config.mk``). The floorplan check passes on the ABC placement
(outline, 45.5% utilization, pins, chains). The clock tree, routing and
sign-off of an ABC netlist were not run in this trial; run r08 is routed
with the ``-noabc`` netlist.
