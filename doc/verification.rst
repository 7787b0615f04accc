Onyx-CLU verification
=====================

The block is verified at its ports against a bit-exact Python model of the
design plan. The model (``model/onyx_model.py``) turns link words, register
writes and the list of served accepts into the exact output word stream. The
case generator (``model/gen_cases.py``) writes each run's configuration,
stimulus schedule and expected words into ``tests/cases/``, and the
self-checking testbench (``tb/onyx_clu_tb.sv``) plays them into ``onyx_clu``
and compares every output word. The testbench and model were written from
the specification, not from the RTL.

Runs
----

Every run also drives the trigger-primitive bus with random data on every
core cycle and checks that ``tp_out`` equals ``tp_in`` from exactly two core
cycles earlier, and checks the register-port handshake timing on every
access.

================ ==============================================================
Run              What it shows
================ ==============================================================
workload         random accepts at a mean of one per 800 cycles while honoring ``l0_busy``, then a back-to-back burst that gives ``FIGURE event_cycles``
core_reset       core reset during readout, access and accept in the first cycle after it, reset values, restart
rx_reset         rx reset with events in flight, ``l0_busy`` while the ring refills, restart
ro_reset         ro reset during readout, the stream restarts at a header
ro_stall         accepts at the lossless spacing with ``ro_ready`` low until four events are in flight
busy_burst       twenty accepts while busy, lost count, first lost ``l0_bcid`` and event order; count saturation with run clear
link_skew        one link one crossing late (records equal to the model), one three late (skew bit set, data still aligned)
clock_ratio      rx at exactly 2:1 with a drifting phase, then rx 0.5% slow: no overrun
rx_fast          rx 0.5% fast: overrun bits set
errors           parity and crossing-ID errors, a missing word, a gap during a window read, a misaligned accept
config_running   writes while running and while not idle are refused, run cleared with events in flight, new configurations applied
edges            at L = 16: STATUS read one edge ahead of a served accept, eight gaps in a row during a window read, and accepts served on six edges around a gap's counting edge (gap flag up to that edge, none after, then lost)
================ ==============================================================

The model's own hand-worked checks (``python3 model/test_model.py``, 23
cases at W = 8) include a pulse of amplitude 100 recovered by the fit, a
pulse one crossing ahead of the window that must not seed a cluster, and the
plateau and raster tie rules.

Results
-------

All figures are from ``signoff run`` at W = 6.

=================================== ============== ===========================
Check                               Result         Bar
=================================== ============== ===========================
bench, twelve runs                  pass (r22)     all pass, under 40 s
event_cycles                        480            at most 800
line coverage                       99.7%          90%
branch coverage                     99.2%          90%
mutants over all modules            29 of 30       26 of 30
mutants in control logic            16 of 20       14 of 20
four-state control outputs          pass           known and at reset value
=================================== ============== ===========================

Own checks on the layout
------------------------

``make signoff`` runs ``scripts/own_checks.py`` twice: the checks that
read only the final database beside sign-off, and the clock checks, which
read sign-off's extraction, after it. It runs
each of the project's own checks on the routed database and judges each item
against ``signoff/pending``: a failing item must have a row there (a key
without a colon), and a row whose item passes must go. A check that cannot
run (a missing file or tool, a crash, no verdict printed) fails.

================ ============================================== ================================================
Key              Check                                          Seen failing on
================ ============================================== ================================================
scan_shift       ``scripts/scan_shift_sim.py``: shifts a        a netlist copy with one chain link cut, and a
                 pseudo-random pattern through all 8 chains     chain file with a wrong length
                 of the routed netlist (Icarus, kit models),
                 compares every ``scan_out``
fourstate        ``scripts/fourstate_sim.py``: control outputs  RTL copies with a reset removed
                 known after reset from an all-unknown start
pointer_skew     ``scripts/pointer_skew_sim.py``: core at       the RTL of commit 35e2ad2, whose five buffers
                 exactly 2:1, one link's Gray write pointer     synchronized their own pointers (78 and 76
                 forced 0.6 ns late at the core, four core      slot mismatches, ERRORS 0x040000)
                 reset releases one edge apart, link 3 framed
                 two crossings late (ERRORS 0) and three early
                 (written three slots ahead of link 0)
clock_tree,      ``scripts/clock_report.py``: every core_clk    the first clock tree (insertion 6.0 to 6.4 ns
clock_insertion, sink (flops and SRAM clock pins) at each       at ss); for the inversion count, a copy of
clock_skew,      corner with extracted parasitics; insertion    r17's tree-stage database with one cluster
gated_share      3.0 to 3.8 ns and skew 0.6 ns at               register moved onto the trunk inverter's
                 ss_100C_1v60; share of registers behind the    output (one pin with an odd count)
                 three regional gates at least 60%; every sink
                 and gate clock pin behind an even number of
                 inverters from the root mux
gate_enable      ``scripts/clock_report.py``: setup slack at    a copy of the func SDC with a 4 ns core_clk
                 ss_100C_1v60 into each regional gate's enable  (-0.870 to -1.120 ns), and one with a false
                 pin, timed as a core_clk path (an exception    path to the correlation gate's enable
                 would move it to another group or drop it)     (untimed); both on r08's clock-tree database
floorplan        ``scripts/check_floorplan.py``: utilization    a database with a moved macro; a copy of r08's
                 45 to 47% at the floorplan, the fixed          placed database 2 um wider (outline fails)
                 2957.34 x 1972.00 um outline, macro rows,
                 bus column, pins
scan_capture     ``scripts/scan_capture_sim.py``: one capture   a swapped chain order, a capture pulse on the
                 per domain on the functional clocks, every     wrong domain (Scan capture, below)
                 bit against the netlist's functional step
bus_latency      ``scripts/bus_latency.py``: each of the 192    a copy with one stage-2 flop clocked from the
                 bus bits passes exactly two ungated core_clk   correlation gate
                 flops from ``tp_in`` to ``tp_out``
power_sources    the IR feed points in                          a copy with one feed point moved
                 ``signoff/power_sources.toml`` match the
                 floorplan's met5 strap ends
================ ============================================== ================================================

``own_checks.py`` itself was seen failing on a pending file with a row for
an item that passes.

``make clock-report`` runs the clock report on the final database with
sign-off's extraction and ``--branches``, which adds each trunk and side
branch's earliest and latest sink at every corner. The report also lists
the rising arrival and the falling arrival less half a period at every
SRAM clock pin and corner, since the SRAMs give read data after the
falling edge. These tables carry no verdict and serve the run records.

The ECO's mend and finish stages check their own routes of the nets that
carry the clock routing rule (``flow/ruled_nets.tcl``): after each
detailed route, a net whose pins do not all lie on one connected piece of
its wire is laid anew (up to three times, then the stage stops), and a
net with over 100 um more wire on li1, met1 and met2 than on the stage's
input is laid anew once and reported if it stays. The open check reads
each net's wire with the database's decoder and joins touching boxes; it
leaves out patch rectangles, so a net that only a patch joins reads as
open and is laid anew. ``flow/probe_ruled_nets.tcl`` (not part of the
build) shows both checks on a routed database. On run r24's final
database against its mend stage's result it reads no net open and lists
``clk_trunk_corr_net`` (719 um on the thin layers against 43 um); with
one load of the first ruled net moved 40 um in memory it reads that net
and the moved cell's own ruled output net open.

Scan capture
~~~~~~~~~~~~

``scripts/scan_capture_sim.py`` (``make scan-capture``, key
``scan_capture``) plays the capture protocol of the design plan (*Clocks,
resets and modes*) on the gate-level netlist of a database. It writes the
netlist with OpenROAD and simulates it in Icarus with the same kit models and
SRAM models as the shift test. In the same OpenROAD session a trace from each
functional clock port gives every scan flop its domain and the clock gates on
its path, and finds the three root muxes and both stages of every reset
synchronizer.

The testbench (``tb/scan_capture_tb.sv``) takes one pseudo-random load per
domain (seed 1). For core_clk, rx_clk and ro_clk in turn it

- shifts the load in through all 8 chains while the previous capture is
  shifted out,
- with every clock stopped low, lowers ``scan_en`` and then ``scan_mode``,
  pulses the domain's clock once, and raises ``scan_mode`` and then
  ``scan_en``,
- compares every flop and every shifted-out bit with its expected value.

The expected value comes from the netlist itself, read just before the
pulse. A flop of the pulsed domain whose clock gates are open takes the value
its functional inputs select (D, or D under DE for an enable flop), and every
other flop keeps its load. The test fails when a flop does not hold its load
bit in the order of the chain file, when a flop differs from its expected
value after the pulse, when a shifted-out bit differs from the expected value
of its flop, or when a root mux other than the pulsed domain's passes an edge
(the pulsed one must pass exactly one). It also fails when no flop of a domain
changes, because that capture would go unseen.

The reset ports are held high throughout, and both stages of every reset
synchronizer are loaded with 1. The ports reach only the first stages, so no
domain is in reset while it captures. With a random load the second stage
would hold its domain in reset in about half of the captures, and most flops
would then capture their reset values. The synchronizer flops are captured
and shifted out like any other flop.

We ran the test on the clock-tree database of run r08 (``4_cts.odb``, after
the shift hold repair) with that run's chain file. It passed in 16 min 26 s
(8,404 shift cycles, one thread, while the machine also ran that run's
detailed routing).

========== ====== ======= ======= ======= ======
Domain     Flops  Clocked Changed Unknown Errors
========== ====== ======= ======= ======= ======
core_clk   15,239 15,239  3,206   192     0
rx_clk     1,327  1,327   178     0       0
ro_clk     236    236     34      0       0
========== ====== ======= ======= ======= ======

Two seeded faults on the same database make the test fail (exit status 1).
In the commands below ``RESULTS`` is run r08's base results folder.
With chains 0 and 1 swapped in the chain file, every domain's load and unload
fail::

  python3 scripts/scan_capture_sim.py --odb $RESULTS/4_cts.odb --chains $RESULTS/scan_chains.json --break swap-chains
  MISMATCH load domain core_clk u_correlation/flat[1][91]$_DFFE_PP_ chain 0 position 1 seen 1 expected 0
  DOMAIN core_clk flops 15239 clocked 15239 changed 3205 unknown 192 load_errors 2044 capture_errors 0 unload_errors 2244 root_errors 0
  FAIL  scan capture of 3 domains, 16802 flops, 3 clock gates, seed 1, 13:29

With each capture pulse sent to the next domain's clock, the roots, the
captures and the unloads fail::

  python3 scripts/scan_capture_sim.py --odb $RESULTS/4_cts.odb --chains $RESULTS/scan_chains.json --break wrong-domain
  MISMATCH root rx_clk took 1 edges in the core_clk capture
  MISMATCH capture domain core_clk u_rx1/entry[1][13]$_DFFE_PP_ chain 0 position 8 seen 1 expected 0
  DOMAIN core_clk flops 15239 clocked 15239 changed 3206 unknown 192 load_errors 0 capture_errors 3585 unload_errors 3585 root_errors 2
  FAIL  scan capture of 3 domains, 16802 flops, 3 clock gates, seed 1, 13:40

The test leaves out the following.

- The 192 unknown bits are the correlation's ``dout_register`` (160 flops)
  and the formatter's ``fifo_wdata`` (32 flops), which take SRAM outputs. The
  kit's SRAM model drives its outputs unknown after every clock edge unless
  the cycle reads a written word, so these flops capture unknown values. They
  are compared as unknown and counted, which checks nothing about them. On
  the final databases of runs r10, r11 and r14 only the 32 ``fifo_wdata`` bits
  were unknown, and on run r23's only the 160 ``dout_register`` bits.
- The SRAMs are written during shift and capture but never read back, so no
  path through an SRAM is tested.
- Seed 1 loads all three regional gate enables with 1 in the core_clk load
  on the r08 chains, so a closed gate is never seen there. On the chains of
  runs r10, r11 and r14 11,068 of the 15,239 core flops were clocked in the
  capture.
- Gates switch in zero time and registers take a unit delay, so the test
  checks the capture logic and the chain order, not capture timing.
- Three loads are no fault coverage figure, and no ATPG patterns are made.
- The own checks run the test on the final database (runs r08, r10, r11
  and r14);
  the seeded faults above were shown on run r08's tree-stage database only.

Surviving mutants
-----------------

Five mutants survive. Each was run against every run and against extra
schedules (a core reset at every point of a correlation, varied accept
spacing with raw windows, long readout stalls) while comparing every port on
every edge with the unmutated design.

- Four change no port at all. One lets the raw-window fetch run past its
  last word into unused words of the event's own readout-copy slot. One lets
  a packing register load during reset, which every event overwrites before
  use. Two move a fit-loader strobe or counter bit in cycles that every
  reader ignores.
- One (the raw-copy finish flag) makes every correlation end one cycle
  later, so ``l0_busy`` falls one cycle later and every word leaves one cycle
  later with the same contents. The specification gives neither cycle, so no
  check drawn from it can catch this mutant.

These arguments are written by hand and backed by simulation, not by a
formal proof, and they rest on the correlation schedule at W = 6.

Not done
--------

- No capture patterns are generated and no fault coverage is measured
  (design review, row 11). The capture test (Scan capture, below) plays the
  protocol with one pseudo-random load per domain and checks every captured
  bit against the netlist's own functional step, which checks the capture
  logic and chain order but not test quality.
- The four-state check (``make fourstate``) starts all three domains from
  unknown state and releases their resets together. Resets released at
  different times, and one domain reset alone, are covered only by the
  two-state bench. Icarus takes an unknown condition as false, so a lost
  reset whose logic settles under idle inputs can pass it.
- The event number is never run past its wrap at 4096.
- In the rx_fast run only the error bits, STATUS and ``l0_busy`` are checked,
  not the events.
