# Onyx-CLU

Onyx-CLU is the crystal-level pulse-deconvolving clusterer of one 5x5-crystal
trigger tower in a calorimeter front-end aggregator. It takes five digitizer
links, keeps 128 crossings of samples in SRAM, and on each level-0 accept fits
the pulse amplitudes of all 25 crystals with a non-negative least-squares
update, finds 3x3 clusters and sends 64-bit cluster records to the readout
serializer. It is one flat sky130hd hard block with eight SRAM macros, timed
at 80 MHz at ss_100C_1v60 with hold at ff_n40C_1v95.

![routed layout, run r17 (clean run of commit b8f099e)](runs/images/r17_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with the tests that cover them
are in `doc/design_review.rst`.
The integration notes for the chip are in `doc/integration.rst`.

## Status

**Release 1.2 is the commit that lands run r17's record (tagged `v1.2`),
and the block is not signed off against its specification: the core
clock's insertion misses its window.** Its layout is that of run r17
(`runs/r17_clean.rst`), the clean run: one `make signoff JOBS=14` from a
fresh clone of commit b8f099e with an empty build folder and an empty
HOME, every stage built by make from committed files, 3 h 13 min to
sign-off's verdict and 3 h 36 min in all, beside another run. Sign-off
ended **SIGNOFF PASS** with 28 checks passed (not applicable: lock,
frozen, rebuilt, levels, faults, record). Release 1.2
changes no RTL, constraint or flow script against b8f099e, only
`signoff/pending`, the run records and the documents, so `make signoff`
at it builds r17's layout again. No `signoff run --release` was made,
since the clock insertion target stays open.

Own checks of r17: 10 of 11 pass, clock_insertion open as
`signoff/pending` says. r17's `make signoff` exited 2 all the same: the
skew target was met for the first time, and the pending file of b8f099e
still held its row, which the own checks report as a failure. Commit
da9c1d0 removed that row; `make own-checks` again in r17's clone at
da9c1d0, on the same database and extraction: 10 of 11 pass, 0 not as
`signoff/pending` says, exit 0. All six hand-off views read back.

**Main after release 1.2 carries a rebuilt core clock structure that has
not been run end to end.** The trunk repeaters and hubs are single
clkinv_16 stages, the trees are cut for fewer levels, and the side
branches start at the root (`doc/plan.rst`, Clock trunk and Stage
budget). Judged at the tree stage on run r17's placement (trials t0 to
t17, `runs/r18_clock_trials.rst`), every core sink arrives at 3.479 to
3.809 ns at ss on the placement estimate (r17: 4.655 to 4.950 ns), skew
0.330 ns. With r17's drift from the tree stage to the routed database
(+0.08 to +0.17 ns on its latest paths) that is about 3.9 to 4.0 ns,
still above the window, so no version was routed and no `make signoff`
of it was made. `make signoff` at main builds this structure; release 1.2
(tag `v1.2`) stays r17's layout.

Two builds of one commit give the same databases through the base flow
(runs r15, r16 and r17, `make stage-sums`). The ECO's first stage
differs from build to build: its detailed route on the routed database
does not repeat at 14 threads. Run r17r, the ECO of r17 again from the
same base database, ended SIGNOFF PASS like r17, and across r17, r17r
and a clean build of 5c12a6a with the same scripts (not kept in `runs/`)
func setup at ss lay between +1.064 and +1.111 ns, worst hold between
+0.139 and +0.148 ns, the insertion range moved by at most 0.005 ns and
skew by 0.002 ns.

What stays open:

- Core clock insertion 4.527 to 5.029 ns at ss against 3.0 to 3.8 ns
  (run r17; own check clock_insertion, the only row in
  `signoff/pending`, after the attempts listed there, the rebuilt
  structure's 3.809 ns at the tree stage among them). The fewest stages
  at their measured delays put the latest sink at 3.07 to 3.34 ns at ss,
  so the window is open to a better tree. Even with SIGNOFF PASS the block is not signed
  off against its specification while this row stands.
- About 38,000 placed cells: 106,460 placed (the plan's estimate is
  corrected to the measured count).

Closed in r17: skew, 0.503 ns at ss against 0.6 ns (r15: 0.719 ns), after
commit b8f099e kept the ECO from routing the ruled clock nets again,
which had put a 2.3 mm detour on the west trunk's first net (trials r16a
to r16c in the record); every slew and capacitance pin (largest SRAM
output load 23.21 fF against 27.56 fF, after commit ca31390); slack in
func and shift mode at ss, tt and ff; clocks (16 of 16); grid and IR
(0.317%); routing, DRC, LVS, antenna, equivalence, the gate-level bench.

Run r16, the clean run of commit 5d52738 started beside r17, gave no
verdict: its sign-off was killed by the kernel's out-of-memory killer
while r17's sign-off ran beside it (recorded in the same file).

Release 1.1 (commit 9e611dc, tagged `v1.1`) was the layout of run r14,
whose sign-off ended SIGNOFF FAIL on one clock slew pin; release 1.0
(commit 0dad924, tag `v1.0`, run r11) was not signed off either.

Every figure below names the run and commit behind it. Figures on SRAM
paths rest on the typical-only SRAM views, so they are estimates.

The RTL is frozen at commit 35e2ad2 (`doc/plan.rst`, RTL freeze and die
area), and the outline is fixed with it.

| Target (specification) | Measured | Run, commit |
| --- | --- | --- |
| Event time at most 800 core cycles | 480 cycles (`FIGURE event_cycles`; sign-off's bench_event_cycles, 480 to 480) | bench workload in sign-off, r17, b8f099e (RTL of 35e2ad2) |
| About 38,000 placed cells | not met: 77,637 synthesized with ABC's mapping and 106,460 placed on the final database with taps, diodes and repair cells (r15: 106,782); the plan's estimate is corrected to the measured count (design plan, Throughput) | sign-off figures, r17, b8f099e |
| Fit window 6 to 10, nearest the cell target | W = 6 (every W gives more than twice the target) | r01, r02 |
| Outline fixed at RTL freeze, die area at most 5,832,000 um2, 45 to 47% utilization | 2957.34 x 1972.00 um die (5,831,874 um2, sign-off's goals check passes), 45.5% at the floorplan (floorplan check passes) | r17, b8f099e |
| Insertion 3.0 to 3.8 ns at ss_100C_1v60 | not met: 4.527 to 5.029 ns on the routed ECO database (2.477 to 2.806 at tt, 1.648 to 1.888 at ff; r15: 4.529 to 5.249); 4.655 to 4.926 ns at the tree stage. Main's rebuilt structure: 3.479 to 3.809 ns at the tree stage, placement estimate, not routed (trial t17) | clock report with sign-off's extraction, r17, b8f099e; trial t17 on r17's placement |
| Skew within 0.6 ns | met: 0.503 ns at ss (0.329 at tt, 0.240 at ff; r15: 0.719, r14: 0.640); 0.271 ns at the tree stage | same |
| At least 60% of core flops behind the regional gates | 88.0% (13,407 of 15,240 core_clk registers) | same |
| Every regional gate enable meets setup at ss with OCV, with no exception | met: +6.500 ns (cluster), +6.550 ns (correlation), +6.603 ns (fit), each a core_clk path (own check gate_enable) | same |
| Setup and hold in func mode at ss_100C_1v60 and ff_n40C_1v95 | met: setup +1.064 ns at ss, +3.188 at tt, +4.071 at ff (each an SRAM read path, estimates); hold +0.446 ns at ss, +0.231 at tt, +0.148 at ff | sign-off on the ECO 6_final, r17, b8f099e |
| Setup and hold in shift mode | met: setup +6.998 ns at ss, +9.643 at tt, +10.714 at ff; hold +0.446, +0.231, +0.140 | same |
| Slew, capacitance and fanout within limits | met: no pin over the slew limit at any corner (worst an SRAM address pin, 0.661 ns at ss against 0.75 ns), no pin over its capacitance limit (largest SRAM output load 23.21 fF at ss against 27.56 fF; r15: `u_hist3/u_macro/dout1[25]` at 30.1 fF), fanout passes | same |
| A buffer or pad between each port and logic | met (r11: `scan_out[7]` failed) | same |
| Clock-pin slew at most 150 ps at tt, shift-mode port-register skew | met: sign-off's clocks check passes all 16 items (clock-pin slew 101 ps at tt, core_clk port registers within 0.157 ns of their mean at ss, scan_clk's within 0.120 ns) | same |
| Antenna | pass | same |
| Supply pins on their nets (grid) | pass | same |
| Macros, placement, crossings, equivalence, RTL, constraints, exceptions, SDC, routing, DRC, LVS | pass: DRC 0 (sign-off notes that density was not checked), LVS clean | same |
| Power on the workload | 140.3 mW, an estimate: the SRAMs count only what their Liberty states, and the activity comes from a run without cell delays | same |
| Gate-level bench on the final netlist | pass (gatesim, 22 of 22) | same |
| Static IR drop within 3% per rail | 0.317% (5.707 mV), fed only at the met5 strap ends | same |
| Global and detailed routing | base route: no overflow, no router marker; the ECO's incremental routes: no router marker | r17, b8f099e |
| 90% of lines and branches covered | 99.7% of lines, 99.2% of branches | sign-off's coverage check, r17, b8f099e |
| Mutants: 26 of 30 overall, 14 of 20 in control | 29 of 30, 16 of 20 | sign-off's mutants check, r17, b8f099e |
| Control outputs known after reset | pass | own check fourstate, r17, b8f099e |
| Scan shift through all 8 chains | pass on the final ECO database | r17, own checks at b8f099e |
| Scan capture on the functional clocks, one domain at a time | pass on the final ECO database: every captured bit of the three domains equals the netlist's own functional step (the 32 flops of `u_formatter/fifo_wdata`, behind SRAM outputs, capture unknown values, which checks nothing about them) | same |
| Bus of exactly two ungated flops | pass on the final ECO database | same |
| Hand-off views read back, Liberty held against the block | pass on the final ECO database: all six views read back, models within the 20 ps tolerance of the block on the compared ports at ss and ff | make views, r17, b8f099e |

## Tools

The project needs OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator,
Icarus Verilog, Python 3, and the machine's `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off. Items that it
does not pass stand in `signoff/pending`.

## Running

    make ci           # what CI runs: model self-test, bench and mutants,
                      # coverage and four-state check, beside the flow
                      # through global placement with scan stitching, early
                      # sign-off and floorplan check (16 to 19 min)
    make bench        # the eleven testbench runs through signoff
    make flow-place   # synthesis through detailed placement in build/flow
    make flow-cts     # the clock trees, then flow/shift_hold.tcl (shift-mode
                      # clock balance and hold repair)
    make flow-final   # the whole flow: clock tree, routing, fill, GDS
    make flow-eco     # the ECO on the routed database (flow/eco*.tcl); each
                      # of its sessions runs only when its inputs changed
    make signoff      # flow-eco, then the full sign-off run in both modes
                      # (build/signoff/full, figures recorded in
                      # runs/signoff.csv), the project's own checks and the
                      # hand-off views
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
on a clean clone with an empty HOME, at commit 07651ef, passed in 1,165 s
(19 minutes) beside a sign-off run and two tree-stage trials, against a
20-minute aim. Earlier rehearsals: 943 s at commit 9517430 on an
otherwise idle machine, 951 s at commit ca31390, 1,116 s at commit 9e611dc, 965 s at commit 988aa9c,
1,028 s at ee27bfa, 948 s on an otherwise idle machine at bc1877c. Build output goes to
`build/`, which may be a link to a cache folder.

These commands were tried in order as a new user would for release 1.2:
`make signoff`, then `make clock-report` and `make flow-image`, in one
fresh clone with an empty HOME (run r17), and `.ci/run` in another. Each
ran as described; `make clock-report` exits non-zero since the insertion
window is missed, and r17's `make signoff` exited non-zero since the
committed `signoff/pending` still held the skew row that r17 closed
(`make own-checks` again after its removal: see Status).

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
