# Onyx-CLU

Onyx-CLU is the crystal-level pulse-deconvolving clusterer of one 5x5-crystal
trigger tower in a calorimeter front-end aggregator. It takes five digitizer
links, keeps 128 crossings of samples in SRAM, and on each level-0 accept fits
the pulse amplitudes of all 25 crystals with a non-negative least-squares
update, finds 3x3 clusters and sends 64-bit cluster records to the readout
serializer. It is one flat sky130hd hard block with eight SRAM macros, timed
at 80 MHz at ss_100C_1v60 with hold at ff_n40C_1v95.

![routed layout, run r15 (clean run of commit 01b11b3)](runs/images/r15_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with the tests that cover them
are in `doc/design_review.rst`.
The integration notes for the chip are in `doc/integration.rst`.

## Status

**Release 1.1 is commit 9e611dc (tagged `v1.1`), which lands run r14's record,
and it is not signed off.** Its layout is that of run r14
(`runs/r14_clean.rst`), the clean run: one `make signoff JOBS=14` from a
fresh clone of commit 7f16233 with an empty build folder and an empty
HOME, every stage built by make from committed files, 3 h 3 min. Release
1.1 changes no RTL, constraint or flow script against 7f16233, only the
run records, documents and `signoff/pending`, so `make signoff` at it
builds r14's layout again. Sign-off ended **SIGNOFF FAIL** with 27 checks
passed; failed: electrical, on one pin. Since the verdict is not SIGNOFF
PASS, no `signoff run --release` was made. Release 1.0 (commit 0dad924,
tag `v1.0`, run r11) was not signed off either.

Since release 1.1: run r15 (`runs/r15_clean.rst`) is the clean run of
commit 01b11b3, one `make signoff JOBS=14` in a fresh clone with an empty
build folder and an empty HOME, 2 h 57 min. Sign-off ended **SIGNOFF
FAIL** with 27 checks passed; failed: electrical, on one SRAM output,
`u_hist3/u_macro/dout1[25]`, which drives 30.1 fF at ss against its
view's 27.56 fF. r14's failing clock pin is closed: the flow now keeps
the ruled clock nets out of the antenna repair at global route, whose
reroute had moved them onto met1 and met2 (trials in
`runs/r15_trials.rst`), and the scan clock trunk has three repeaters.
Own checks: 9 of 11, the two clock rows pending.

The fix for that pin, commit ca31390, buffers every SRAM output pin
loaded over 80% of its limit on the ECO's extraction. Run r15b ran the
ECO again at ca31390 on r15's base database in a copy of r15's clone and
ended **SIGNOFF PASS**, 28 checks passed (`runs/r15_clean.rst`).
Its own checks: 9 of 11, the same two clock rows pending (insertion 4.529 to
5.248 ns, skew 0.719 ns at ss); all six views read back; its `make signoff`
exited 0. r15b is not a clean run (its base flow was built at
01b11b3; ca31390 changes only the ECO's timing rounds), so it is not the
closure's clean run and no release was made from it.

What stays open:

- One clean `make signoff` that ends in SIGNOFF PASS has not been run:
  r15 (01b11b3) failed on the SRAM output pin; r15b passed with the fix,
  but not from a fresh clone. The next step is the clean run of ca31390
  or later.
- Core clock insertion 4.529 to 5.249 ns at ss against 3.0 to 3.8 ns, and
  skew 0.719 ns against 0.6 ns (run r15; own checks clock_insertion and
  clock_skew, rows in `signoff/pending`). The block misses the
  specification's clock window, so even a SIGNOFF PASS does not sign it
  off against its specification while these rows stand.
- About 38,000 placed cells: 106,782 placed (the plan's estimate is
  corrected to the measured count).

Closed in r15: every slew pin (r14's scan clock trunk pin); slack in
func and shift mode at ss, tt and ff; clocks (16 of 16); grid and IR
(0.317%); routing, DRC, LVS, antenna, equivalence, the gate-level bench;
the own checks but the two clock rows; all six hand-off views read back.

Every figure below names the run and commit behind it. Figures on SRAM
paths rest on the typical-only SRAM views, so they are estimates.

The RTL is frozen at commit 35e2ad2 (`doc/plan.rst`, RTL freeze and die
area), and the outline is fixed with it.

| Target (specification) | Measured | Run, commit |
| --- | --- | --- |
| Event time at most 800 core cycles | 480 cycles (`FIGURE event_cycles`) | bench workload, 35e2ad2 |
| About 38,000 placed cells | not met: 77,637 synthesized with ABC's mapping and 106,782 placed on the final database with taps, diodes and repair cells (r14: 106,511); the plan's estimate is corrected to the measured count (design plan, Throughput) | sign-off figures, r15, 01b11b3 |
| Fit window 6 to 10, nearest the cell target | W = 6 (every W gives more than twice the target) | r01, r02 |
| Outline fixed at RTL freeze, die area at most 5,832,000 um2, 45 to 47% utilization | 2957.34 x 1972.00 um die (5,831,874 um2, sign-off's goals check passes), 45.5% at the floorplan (floorplan check passes) | r15, 01b11b3 |
| Insertion 3.0 to 3.8 ns at ss_100C_1v60 | not met: 4.529 to 5.249 ns on the routed ECO database (2.481 to 2.932 at tt, 1.655 to 1.992 at ff; r14: 4.628 to 5.268); 4.655 to 4.926 ns at the tree stage | clock report with sign-off's extraction, r15, 01b11b3 |
| Skew within 0.6 ns | not met: 0.719 ns at ss (0.452 at tt, 0.337 at ff; r14: 0.640, r11: 0.779); 0.271 ns at the tree stage | same |
| At least 60% of core flops behind the regional gates | 88.0% (13,407 of 15,240 core_clk registers) | same |
| Every regional gate enable meets setup at ss with OCV, with no exception | met: +6.483 ns (cluster), +6.533 ns (correlation), +6.587 ns (fit), each a core_clk path (own check gate_enable) | same |
| Setup and hold in func mode at ss_100C_1v60 and ff_n40C_1v95 | met: setup +1.237 ns at ss, +3.225 at tt, +4.062 at ff (each an SRAM read path, estimates); hold +0.447 ns at ss, +0.230 at tt, +0.148 at ff | sign-off on the ECO 6_final, r15, 01b11b3 |
| Setup and hold in shift mode | met: setup +7.012 ns at ss, +9.650 at tt, +10.717 at ff; hold +0.447, +0.230, +0.130 | same |
| Slew, capacitance and fanout within limits | not met in the clean run: no pin over the slew limit at any corner (r14: `clk_scan_trunk_1/A` at 0.836 ns); 1 capacitance pin, the SRAM output `u_hist3/u_macro/dout1[25]` at 30.1 fF at ss and 29.77 fF at tt against 27.56 fF; fanout passes. Run r15b (ECO again at ca31390): no pin over any limit, largest SRAM output load 22.86 fF at ss | same |
| A buffer or pad between each port and logic | met (r11: `scan_out[7]` failed) | same |
| Clock-pin slew at most 150 ps at tt, shift-mode port-register skew | met: sign-off's clocks check passes all 16 items (clock-pin slew 101 ps at tt, core_clk port registers within 0.399 ns of their mean at ss, scan_clk's within 0.100 ns) | same |
| Antenna | pass | same |
| Supply pins on their nets (grid) | pass | same |
| Macros, placement, crossings, equivalence, RTL, constraints, exceptions, SDC, routing, DRC, LVS | pass: DRC 0 (sign-off notes that density was not checked), LVS clean | same |
| Power on the workload | 140.4 mW, an estimate: the SRAMs count only what their Liberty states, and the activity comes from a run without cell delays | same |
| Gate-level bench on the final netlist | pass (gatesim, 22 of 22) | same |
| Static IR drop within 3% per rail | 0.317% (5.708 mV), fed only at the met5 strap ends | same |
| Global and detailed routing | base route: no overflow, no router marker; the ECO's incremental routes: no router marker | r15, 01b11b3 |
| 90% of lines and branches covered | 99.7% of lines, 99.2% of branches | sign-off's coverage check, r15, 01b11b3 |
| Mutants: 26 of 30 overall, 14 of 20 in control | 29 of 30, 16 of 20 | sign-off's mutants check, r15, 01b11b3 |
| Control outputs known after reset | pass | own check fourstate, r15, 01b11b3 |
| Scan shift through all 8 chains | pass on the final ECO database | r15, own checks at 01b11b3 |
| Scan capture on the functional clocks, one domain at a time | pass on the final ECO database: every captured bit of the three domains equals the netlist's own functional step (the 32 flops of `u_formatter/fifo_wdata`, behind SRAM outputs, capture unknown values, which checks nothing about them) | same |
| Bus of exactly two ungated flops | pass on the final ECO database | same |
| Hand-off views read back, Liberty held against the block | pass on the final ECO database: all six views read back, models within the 20 ps tolerance of the block on the compared ports at ss and ff | make views, r15, 01b11b3 |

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

The test command is `make ci`; `.ci/run` installs what it needs and calls it.
CI runs its function checks and its flow side by side. Its last rehearsal
on a clean clone with an empty HOME, at commit ca31390, passed in 951 s
(16 minutes) while the machine also ran run r15b's sign-off, against a
20-minute aim. Earlier rehearsals: 1,116 s at commit 9e611dc, 965 s at commit 988aa9c,
1,028 s at ee27bfa, 948 s on an otherwise idle machine at bc1877c. Build output goes to
`build/`, which may be a link to a cache folder.

These commands were tried in order as a new user would for release 1.1:
`make signoff`, then `make clock-report` and `make flow-image`, in one
fresh clone with an empty HOME (run r14), and `.ci/run` in another. Each
ran as described; `make signoff` exits non-zero since sign-off failed, and
`make clock-report` since the clock window is missed.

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
