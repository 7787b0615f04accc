# Onyx-CLU

Onyx-CLU is the crystal-level pulse-deconvolving clusterer of one 5x5-crystal
trigger tower in a calorimeter front-end aggregator. It takes five digitizer
links, keeps 128 crossings of samples in SRAM, and on each level-0 accept fits
the pulse amplitudes of all 25 crystals with a non-negative least-squares
update, finds 3x3 clusters and sends 64-bit cluster records to the readout
serializer. It is one flat sky130hd hard block with eight SRAM macros, timed
at 80 MHz at ss_100C_1v60 with hold at ff_n40C_1v95.

![routed layout, run r23 (release 1.4, commit 3744dba)](runs/images/r23_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with the tests that cover them
are in `doc/design_review.rst`.
The integration notes for the chip are in `doc/integration.rst`.

## Status

**Release 1.4 is the layout of run r23 (commit 3744dba): SIGNOFF PASS,
28 checks passed. The block is not signed off against its whole
specification:** the core clock's insertion and skew miss their targets
(own checks clock_insertion and clock_skew, rows of `signoff/pending`).

Release 1.4 carries the RTL frozen at commit dbb352a, which repairs three
faults of release 1.3's RTL (commit 35e2ad2), each with a test that fails
on 35e2ad2 and passes on dbb352a (design review rows 44 to 46): the five
receive buffers share one synchronized write pointer (`make
pointer-skew`), STATUS counts an event in flight from its serving edge,
and the event's gap flag holds every gap from the serving edge to the end
of the window read (bench run `edges`). The ECO's clock-branch repeater
step, whose driver names had matched nothing since the side branches were
rebuilt, is removed (row 47), and an ECO mend stage (`flow/eco_mend.tcl`,
row 48) undoes the chains of buffers that the timing rounds can string in
one place, resizes the drivers of data nets over 0.70 ns on the
extraction and moves clock leaf drivers whose register pins slew over
0.14 ns at tt.

Release 1.4 was built in stages in one clone with an empty HOME, each
stage reused by the MD5 sums of its inputs: run r21 (`make signoff
JOBS=14` in a fresh clone of dbb352a) built the base flow, run r22 (the
clone at 2ec8428 and 800dc3f) the ECO's first session and timing rounds,
whose sign-off ended SIGNOFF FAIL on one net strung with 29 buffers, a
second net's slew and one clock leaf, and run r23 (the clone at bcf827f,
then 3744dba) the mend stage, the finish and sign-off
(`runs/r23_mend.rst`). `make signoff` at 3744dba or a later commit that
changes only documents and run records runs the same flow from an empty
build folder; its base flow repeats from build to build, its ECO's
detailed routes do not, so such a build gives a layout that differs in
detail from r23's and needs its own sign-off. No such build was made.

From commit 8d4d103 the flow balances the core clock on the routed
database (`flow/clock_balance.tcl`, in the ECO's mend stage, design review
row 49): it resizes clock tree cells on the extraction of the last timing
round so that the latest sinks come earlier and the earliest later, and
takes out balancing delay cells in front of the latest sinks. Run r24 is
one `make signoff JOBS=14` from a fresh clone of d24dded with an empty
build folder and an empty HOME (`runs/r24_clean.rst`):SIGNOFF
PASS with 28 checks passed (setup +0.671 ns at ss, hold +0.094 ns at ff).
Its base flow has run r21's databases, MD5 for MD5. The balance reckoned
3.467 to 4.006 ns (skew 0.539 ns) on that extraction, and the mend
stage's routed result read 3.467 to 4.052 ns (skew 0.585 ns, the flow's
extraction); but the finish's antenna rounds, which lay every net with
the clock routing rule anew before each detailed route, laid the
correlation branch's first trunk net on a path of four times the
resistance (1,355 against 321 ohm for the same 0.14 pF), and its 4,164
sinks came 0.089 ns later: 3.516 to 4.150 ns at ss, skew 0.634 ns. So
r24 meets neither clock target, and release 1.4 stays the current
release; `make signoff` at d24dded or a later commit builds r24's flow,
not release 1.4's.

From commit 188e7b9 the ECO's mend and finish stages check every net with
the clock routing rule after each detailed route and lay anew a net that
came out open or further on met1 and met2 than on the stage's input
(`flow/ruled_nets.tcl`, design review row 50), and the clock balance gives
the root mux the mux2_8 on the routed database, which brings every core
sink's rising edge about 0.077 ns earlier and its falling edge 0.037 ns
later (row 51). From commit b75145b the mend stage also moves the top
cell above the latest reckoned sink toward those of its loads that hold
the latest sinks, and from cbdc2dd the balance leaves that cell's sinks
out of the reference against which it speeds or takes out delay cells
(row 52). Replayed on r24's last timing round
(`runs/r25_trials.rst`, flow's extraction, which reads r24's final
database at sign-off's figures), the mend stage and finish left the core
clock at 3.446 to 4.000 ns at ss, skew 0.554 ns, with 188e7b9 (trial t6),
at 3.446 to 3.942 ns, skew 0.497 ns, with b75145b (trial t7), and at
3.449 to 3.882 ns, skew 0.433 ns, with cbdc2dd (trial t8): every sink
within release 1.3's 3.911 ns, the window's top missed by 0.082 ns on
side branches' far sinks. No clean run of this flow has been
made, and no sign-off; the `clock_skew` row of `signoff/pending` is taken
out ahead of that run.

To build a release from a fresh clone:

    git clone <repository> onyx && cd onyx
    git checkout 3744dba    # release 1.4 (run r23); 6d587ad for release 1.3 (run r20)
    make signoff JOBS=14

What stays open:

- Core clock insertion and skew. Release 1.4 (run r23): 3.420 to 4.137
  ns at ss against 3.0 to 3.8 ns, skew 0.716 ns against 0.6 ns (release
  1.3, run r20: 3.366 to 3.911 ns, skew 0.545 ns); the flow of d24dded
  (run r24): 3.516 to 4.150 ns, skew 0.634 ns. In r24 the clock balance
  raised the earliest sinks (one-flop leaves behind single-load level-2
  cells) from 3.418 to 3.516 ns and took out the balancing delay cell in
  front of `u_hist0`'s port-0 side branch, and the latest sinks are the
  correlation branch's leaves below `clk_top_corr_5`, 0.089 ns later
  than on the mend stage's result because the finish's antenna rounds
  re-laid that branch's ruled first trunk net with four times the
  resistance. Routed on run
  r23's timing rounds, where that net kept its route, the same balance
  gave 3.477 to 4.063 ns, skew 0.585 ns (trial bal3). With the checks of
  the ruled nets, the root mux sized on the routed database and the top
  cell above the latest sink moved toward its late loads, and the
  balance's delay-cell pass referred to the rest of the tree (cbdc2dd),
  trial t8 on r24's timing rounds read 3.449 to 3.882 ns, skew 0.433 ns;
  a clean run of that flow is next. Its latest sinks are the far sinks of
  side branches (`clk_side_corr_8` at 3.882 ns) and the middle and fit
  trunks (3.825 and 3.810 ns). A twin
  of `clk_top_corr_5` (trials t4 and t5) slowed the hub net above it for
  its siblings and was not adopted. The correlation path's seven cells after its gate each
  carry 0.30 to 0.36 pF; the fewest stages at their measured delays put
  the latest sink at 3.07 to 3.34 ns (`doc/plan.rst`, Stage budget).
- About 38,000 placed cells: 102,444 placed in r23 (the plan's estimate
  is corrected to the measured count).
- The ECO's timing rounds still string buffer chains; the mend stage
  undoes them afterwards.

Two builds of one commit give the same databases through the base flow
(runs r15, r16 and r17, `make stage-sums`). The ECO's first stage differs
from build to build: its detailed route on the routed database does not
repeat at 14 threads. Across r17, r17r (r17's ECO again) and a clean build
of 5c12a6a with the same scripts, func setup at ss lay between +1.064 and
+1.111 ns, worst hold between +0.139 and +0.148 ns, the insertion range
moved by at most 0.005 ns and skew by 0.002 ns. r22's ECO sessions and
r23's mend and finish were built once.

Release 1.3 (commit 6d587ad) was the layout of run r20 (SIGNOFF PASS, 28
passed, insertion 3.366 to 3.911 ns, skew 0.545 ns), with the RTL of
35e2ad2. Release 1.2 (commit 5c12a6a) was the layout of run r17 (SIGNOFF PASS, 28
passed, insertion 4.527 to 5.029 ns). Release 1.1 (commit 9e611dc) was
the layout of run r14, whose sign-off ended SIGNOFF FAIL on one clock
slew pin; release 1.0 (commit 0dad924, run r11) was not signed off
either.

Every figure below names the run and commit behind it. Figures on SRAM
paths rest on the typical-only SRAM views, so they are estimates.

The RTL is frozen at commit dbb352a (`doc/plan.rst`, RTL freeze and die
area). The outline was fixed at the first freeze (35e2ad2) and stays. The
table below is release 1.4's (run r23, base flow of run r21) unless a row
names another run.

| Target (specification) | Measured | Run, commit |
| --- | --- | --- |
| Event time at most 800 core cycles | 480 cycles (`FIGURE event_cycles`; sign-off's bench_event_cycles, 480 to 480) | bench workload in sign-off, r23, 3744dba (RTL of dbb352a) |
| About 38,000 placed cells | not met: 75,928 synthesized with ABC's mapping and 102,444 placed on the final database with taps, diodes and repair cells (r20: 105,267); the plan's estimate is corrected to the measured count (design plan, Throughput) | sign-off figures, r23, 3744dba |
| Fit window 6 to 10, nearest the cell target | W = 6 (every W gives more than twice the target) | r01, r02 |
| Outline fixed at RTL freeze, die area at most 5,832,000 um2, 45 to 47% utilization | 2957.34 x 1972.00 um die (5,831,874 um2, sign-off's goals check passes), 45.39% at the floorplan (floorplan check passes) | r21 (floorplan), r23 (goals) |
| Insertion 3.0 to 3.8 ns at ss_100C_1v60 | not met: 3.420 to 4.137 ns on the routed ECO database (1.840 to 2.318 at tt, 1.207 to 1.542 at ff; r20: 3.366 to 3.911); 3.546 to 3.893 ns at r21's tree stage. With the clock balance (run r24, not a release): 3.516 to 4.150 ns (1.876 to 2.345 at tt, 1.224 to 1.579 at ff). Trials of the mend and finish on r24's timing rounds (no clean run, no sign-off): 3.446 to 4.000 ns (t6, 188e7b9), 3.446 to 3.942 ns (t7, b75145b), 3.449 to 3.882 ns (t8, cbdc2dd; 1.882 to 2.179 at tt, 1.237 to 1.473 at ff) | clock report with sign-off's extraction, r23, 3744dba; r24, d24dded; t6 with the flow's extraction |
| Skew within 0.6 ns | not met: 0.716 ns at ss (0.478 at tt, 0.335 at ff; r20: 0.545). Run r24: 0.634 ns at ss (0.470 at tt, 0.355 at ff). Trials t6, t7 and t8: 0.554, 0.497 and 0.433 ns (t8: 0.297 at tt, 0.237 at ff) | same |
| At least 60% of core flops behind the regional gates | 88.1% (13,404 of 15,211 core_clk registers) | same |
| Every regional gate enable meets setup at ss with OCV, with no exception | met: +7.665 ns (cluster), +7.734 ns (correlation), +7.837 ns (fit), each a core_clk path (own check gate_enable) | same |
| Setup and hold in func mode at ss_100C_1v60 and ff_n40C_1v95 | met: setup +0.735 ns at ss, +2.976 at tt, +3.893 at ff (each from `u_derand`'s read port, estimates); hold +0.438 ns at ss, +0.242 at tt, +0.150 at ff | sign-off on the ECO 6_final, r23, 3744dba |
| Setup and hold in shift mode | met: setup +6.945 ns at ss, +9.431 at tt, +10.662 at ff; hold +0.438, +0.242, +0.150 | same |
| Slew, capacitance and fanout within limits | met: sign-off's electrical check passes all 19 items | same |
| A buffer or pad between each port and logic | met | same |
| Clock-pin slew at most 150 ps at tt, shift-mode port-register skew | met: sign-off's clocks check passes all 16 items (clock-pin slew 139.1 ps at tt, port registers within 0.210 ns of their mean) | same |
| Antenna | pass | same |
| Supply pins on their nets (grid) | pass | same |
| Macros, placement, crossings, equivalence, RTL, constraints, exceptions, SDC, routing, DRC, LVS | pass: DRC 0 (sign-off notes that density was not checked, and the SRAMs are black boxes), LVS clean | same |
| Power on the workload | 141.5 mW, an estimate: the SRAMs count only what their Liberty states, and the activity comes from a run without cell delays | same |
| Gate-level bench on the final netlist | pass (gatesim, 24 of 24) | same |
| Static IR drop within 3% per rail | 0.319% (5.74 mV), fed only at the met5 strap ends | same |
| Global and detailed routing | base route: no overflow, no router marker; the ECO's incremental routes: no router marker | r21, r22, r23 |
| 90% of lines and branches covered | 99.7% of lines, 99.2% of branches | sign-off's coverage check, r23, 3744dba |
| Mutants: 26 of 30 overall, 14 of 20 in control | 29 of 30, 16 of 20 | sign-off's mutants check, r23, 3744dba |
| Control outputs known after reset | pass | own check fourstate, r23, 3744dba |
| One link's Gray write pointer late or early at the core across core-reset releases | pass (`make pointer-skew`, cases late and early) | own check pointer_skew, r23, 3744dba |
| Scan shift through all 8 chains | pass on the final ECO database | r23, own checks at 3744dba |
| Scan capture on the functional clocks, one domain at a time | pass on the final ECO database: every captured bit of the three domains equals the netlist's own functional step (the 160 flops of `u_correlation/dout_register`, behind the history SRAMs' outputs, capture unknown values, which checks nothing about them) | same |
| Bus of exactly two ungated flops | pass on the final ECO database | same |
| Hand-off views read back, Liberty held against the block | pass on the final ECO database: all six views read back, models within the 20 ps tolerance of the block on the compared ports at ss and ff | make views, r23, 3744dba |

## Tools

The project needs OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator,
Icarus Verilog, Python 3, and the machine's `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off. Items that it
does not pass stand in `signoff/pending`.

## Running

    make ci           # what CI runs: model self-test, bench and mutants,
                      # coverage, four-state and pointer-skew checks,
                      # beside the flow through global placement with scan
                      # stitching, early sign-off and floorplan check
                      # (16 to 31 min)
    make bench        # the twelve testbench runs through signoff
    make pointer-skew # one link's Gray write pointer late at the core
                      # across four core-reset releases (Icarus)
    make flow-place   # synthesis through detailed placement in build/flow
    make flow-cts     # the clock trees, then flow/shift_hold.tcl (shift-mode
                      # clock balance and hold repair)
    make flow-final   # the whole flow: clock tree, routing, fill, GDS
    make flow-eco     # the ECO on the routed database (flow/eco*.tcl); each
                      # of its sessions runs only when its inputs changed
    make signoff      # flow-eco, then the full sign-off run in both modes
                      # (build/signoff/full, figures recorded in
                      # runs/signoff.csv) with the own checks that read
                      # only the final database and the hand-off views
                      # beside it, and the clock checks after it
    make own-checks   # the own checks alone, on the routed database
    make clock-report # core clock arrivals by corner and by branch, on the
                      # routed database with sign-off's extraction;
                      # exits non-zero while a clock target is missed
    make views        # hand-off views of the routed block in build/views
                      # (GDS, LEF, netlists, SPEF, Liberty, SDC), each read
                      # back, the Liberty models held against the block
    make scan-capture # the scan capture test alone, on the routed database
    make stage-sums   # MD5 sum of each stage's database, to compare builds

The test command is `make ci`; `.ci/run` installs what it needs and calls it.
CI runs its function checks and its flow side by side. Its last rehearsal
on a clean clone with an empty HOME, at commit 4647c3f, passed 8 steps in
2,259 s (38 minutes) beside a replay of the ECO's mend stage and finish on
14 threads (trial t7, run record r25). Earlier rehearsals: 1,950 s at
commit ed79787 after run r23's sign-off, beside two short timing readings,
1,924 s at commit a4d6784 at `nice 19`
beside run r23's finish and sign-off, 1,866 s at commit 2ec8428 beside run r22's ECO,
1,237 s at commit 6d587ad beside run r20's own checks, 1,165 s
at commit 07651ef beside a sign-off run and two tree-stage trials, 943 s at
commit 9517430 on an otherwise idle machine. Build output goes to
`build/`, which may be a link to a cache folder.

For release 1.4, `make signoff` ran in one clone with an empty HOME
(runs r21 to r23, the clone moved forward between them as
`runs/r22_freeze.rst` and `runs/r23_mend.rst` say), and
`scripts/clock_report.py` and `make flow-image` in the same clone beside
sign-off; each ran as described, and the clock report exits non-zero since
the insertion window and the skew limit are missed. `.ci/run` ran in
other fresh clones of a4d6784 and ed79787. Run r24 ran `make signoff` in
a fresh clone of d24dded with an empty HOME, and `scripts/clock_report.py`
in that clone beside sign-off once its parasitics were written. `.ci/run`
ran in a fresh clone of 4647c3f.

`make signoff` passes only if sign-off ends in SIGNOFF PASS or SIGNOFF OPEN
(every failing item listed in `signoff/pending`) and every own check passes
or has its row in `signoff/pending` (keys without a colon). The own checks
are described in `doc/verification.rst`.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top `onyx_clu` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | generated test cases (from `model/gen_cases.py`) |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS configuration, Tcl hooks and the floorplan generator |
| `scripts/` | the floorplan and settings check |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | plan, interface, review table, verification notes |
| `runs/` | the runs table and a record of each run that decided something |
