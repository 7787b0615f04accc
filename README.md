# Onyx-CLU

Onyx-CLU is the crystal-level pulse-deconvolving clusterer of one 5x5-crystal
trigger tower in a calorimeter front-end aggregator. It takes five digitizer
links, keeps 128 crossings of samples in SRAM, and on each level-0 accept fits
the pulse amplitudes of all 25 crystals with a non-negative least-squares
update, finds 3x3 clusters and sends 64-bit cluster records to the readout
serializer. It is one flat sky130hd hard block with eight SRAM macros, timed
at 80 MHz at ss_100C_1v60 with hold at ff_n40C_1v95.

![routed layout, run r10](runs/images/r10_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with the tests that cover them
are in `doc/design_review.rst`.
The integration notes for the chip are in `doc/integration.rst`.

## Status

The block is **not signed off**, and release 1.0 has not been made: no run
has yet been the clean run (one `make signoff` from a fresh clone with an
empty build folder) that the release needs.

Run r10 (`runs/r10_abc_clock.rst`) is the latest full pass and the first
routed build of ABC's netlist with the new core clock distribution (design
plan, Clock trunk). It started as the clean run at commit 82a2753, stopped
in global routing on a dont_touch scan clock net, went on from its own
placement at 15a04db and again from the ECO stage at 4e75853; synthesis,
floorplan and placement are those of a clean run. Its full sign-off ended
**SIGNOFF FAIL** with 25 checks passed; failed: grid, ir, electrical.
Slack passes in func and shift mode at ss, tt and ff (func setup +1.122 ns
at ss, r08: +0.118), and clocks (r08: two items failed), routing, DRC, LVS,
antenna, the gate-level bench and equivalence pass. Electrical fails on 17
slew pins at ss: nine on the correlation, west and fit trunk nets, eight on
data nets that the ECO's last timing round split or added. Grid fails, and
IR could not run, because the three scan clock trunk cells are on no supply
net; the fix (their supply pins tied at the tree stage, and every
dont_touch flag cleared before the ECO's last supply connection) is
committed, and grid and IR pass with it on a copy of r10's database whose
ECO finish was run again (trial r10s), though not yet in a full pass. The core clock arrives at 4.239
to 4.985 ns at ss with 0.746 ns of skew, against 3.0 to 3.8 ns and 0.6 ns.
Own checks: 9 of 11 pass; clock_insertion is open and clock_skew failed.
Every figure below names the run and commit behind it. Figures on SRAM
paths rest on the typical-only SRAM views, so they are estimates.

The RTL is frozen at commit 35e2ad2 (`doc/plan.rst`, RTL freeze and die
area), and the outline is fixed with it.

| Target (specification) | Measured | Run, commit |
| --- | --- | --- |
| Event time at most 800 core cycles | 480 cycles (`FIGURE event_cycles`) | bench workload, 35e2ad2 |
| About 38,000 placed cells | not met: 77,637 synthesized with ABC's mapping and 107,117 placed on the final database with taps, diodes and repair cells (r08 with `-noabc`: 85,849 and 115,463); the plan's estimate is corrected to the measured count (design plan, Throughput) | sign-off figures, r10, 4e75853 |
| Fit window 6 to 10, nearest the cell target | W = 6 (every W gives more than twice the target) | r01, r02 |
| Outline fixed at RTL freeze, die area at most 5,832,000 um2, 45 to 47% utilization | 2957.34 x 1972.00 um die (5,831,874 um2, sign-off's goals check passes), 45.5% at the floorplan | r10, 4e75853 |
| Insertion 3.0 to 3.8 ns at ss_100C_1v60 | not met: 4.239 to 4.985 ns on the routed ECO database (2.337 to 2.792 at tt, 1.557 to 1.880 at ff; r08: 4.081 to 4.988); 4.292 to 4.541 ns at the tree stage | clock report with sign-off's extraction, r10, 4e75853 |
| Skew within 0.6 ns | not met: 0.746 ns at ss (0.456 at tt, 0.323 at ff; r08: 0.907); 0.268 ns at the tree stage | same |
| At least 60% of core flops behind the regional gates | 88.0% (13,407 of 15,240 core_clk registers) | same |
| Every regional gate enable meets setup at ss with OCV, with no exception | met: +7.017 ns (cluster), +6.934 ns (correlation), +7.039 ns (fit), each a core_clk path (own check gate_enable) | same |
| Setup and hold in func mode at ss_100C_1v60 and ff_n40C_1v95 | met: setup +1.122 ns at ss, +3.287 at tt, +4.116 at ff (an SRAM read path at tt and ff, estimates); hold +0.559 ns at ss, +0.275 at tt, +0.149 at ff | sign-off on the ECO 6_final, r10, 4e75853 |
| Setup and hold in shift mode | met: setup +7.024 ns at ss, +9.680 at tt, +10.735 at ff; hold +0.345, +0.208, +0.104 | same |
| Slew, capacitance and fanout within limits | not met: 17 pins over 0.75 ns at ss (r08: 53), worst `clk_trunk_corr_repeater/A` at 0.890 ns; capacitance and fanout pass | same |
| Clock-pin slew at most 150 ps at tt, shift-mode port-register skew | met: sign-off's clocks check passes all 16 items (r08: the ro-tree pin at 295 ps and the shift port skew of 2.240 ns failed) | same |
| Antenna | pass | same |
| Supply pins on their nets (grid) | not met in r10: 12 supply pins of the three scan clock trunk cells on no net; with the committed fix, the ECO's finish run again on a copy of r10 passes grid (trial r10s) | same |
| Macros, placement, crossings, equivalence, RTL, constraints, exceptions, SDC, routing, DRC, LVS | pass: DRC 0 (sign-off notes that density was not checked), LVS clean | same |
| Power on the workload | 138.6 mW, an estimate: the SRAMs count only what their Liberty states, and the activity comes from a run without cell delays | same |
| Gate-level bench on the final netlist | pass (gatesim, 22 of 22) | same |
| Static IR drop within 3% per rail | not measured in r10: sign-off's IR check stopped, since the three scan clock trunk cells are on no supply net; 0.316% (5.68 mV) on the fixed copy (trial r10s; r08: 0.32%), fed only at the met5 strap ends | same |
| Global and detailed routing | base route: no overflow, no router marker; the ECO's incremental routes: no router marker | r10, 4e75853 |
| 90% of lines and branches covered | 99.7% of lines, 99.2% of branches | signoff coverage, 0332022 |
| Mutants: 26 of 30 overall, 14 of 20 in control | 29 of 30, 16 of 20 | signoff mutants, 35e2ad2 |
| Control outputs known after reset | pass | four-state check, 35e2ad2 |
| Scan shift through all 8 chains | pass on the final ECO database | r10, own checks at 4e75853 |
| Scan capture on the functional clocks, one domain at a time | pass on the final ECO database: every captured bit of the three domains equals the netlist's own functional step (the 32 flops of `u_formatter/fifo_wdata`, behind SRAM outputs, capture unknown values, which checks nothing about them) | same |
| Bus of exactly two ungated flops | pass on the final ECO database | same |
| Hand-off views read back, Liberty held against the block | pass on the final ECO database: all six views read back, models within 3 ps of the block on the compared ports at ss and ff | make views, r10, 4e75853 |

## Tools

The project needs OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator,
Icarus Verilog, Python 3, and the machine's `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off. Items that it
does not pass stand in `signoff/pending`.

## Running

    make ci           # what CI runs: model self-test, bench and mutants,
                      # coverage and four-state check, beside the flow
                      # through global placement with scan stitching, early
                      # sign-off and floorplan check (about 16 min)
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
                      # routed database with sign-off's extraction
    make views        # hand-off views of the routed block in build/views
                      # (GDS, LEF, netlists, SPEF, Liberty, SDC), each read
                      # back, the Liberty models held against the block
    make scan-capture # the scan capture test alone, on the routed database

The test command is `make ci`; `.ci/run` installs what it needs and calls it.
CI runs its function checks and its flow side by side. Its last rehearsal
on a clean clone with an empty HOME (commit 3a34771, while the machine also
ran two ECO and sign-off jobs) passed in 1,106 s (18 minutes), against a
20-minute aim; on an otherwise idle machine (commit bc1877c) it took 948 s,
of which global placement took 9.4 minutes of the flow side. Build output goes to
`build/`, which may be a link to a cache folder.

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
