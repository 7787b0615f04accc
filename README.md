# Onyx-CLU

Onyx-CLU is the crystal-level pulse-deconvolving clusterer of one 5x5-crystal
trigger tower in a calorimeter front-end aggregator. It takes five digitizer
links, keeps 128 crossings of samples in SRAM, and on each level-0 accept fits
the pulse amplitudes of all 25 crystals with a non-negative least-squares
update, finds 3x3 clusters and sends 64-bit cluster records to the readout
serializer. It is one flat sky130hd hard block with eight SRAM macros, timed
at 80 MHz at ss_100C_1v60 with hold at ff_n40C_1v95.

![routed layout, run r08](runs/images/r08_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with the tests that cover them
are in `doc/design_review.rst`.
The integration notes for the chip are in `doc/integration.rst`.

## Status

Run r08 (`runs/r08_rebuild.rst`) is the latest full pass: the whole flow
from an empty build folder, base flow at commit 42cf40e and ECO stage at
0e134d4 (`make signoff JOBS=14` in a fresh clone, stopped once to take up
the new ECO recipe and once to set `signoff/pending` from sign-off's
parasitics, slack and electrical checks; design plan, Closure on the routed
database). Its full sign-off ended **SIGNOFF FAIL** with 26 checks passed:
slack passes in func and shift mode at ss, tt and ff (func setup +0.118 ns
at ss, on an SRAM read path, an estimate), and routing, DRC, LVS, antenna,
IR and the die-area goal pass. Electrical is open (53 slew pins at ss, in
pending); clocks failed on two items that were not in pending, one clock
pin at 295 ps at tt and one shift-mode port register 2.24 ns from the
others' mean, both now listed. The clock insertion (4.08 to 4.99 ns) and
skew (0.91 ns) miss their targets. The block is **not signed off**. Every
figure below names the run and commit behind it. Figures on SRAM paths rest
on the typical-only SRAM views, so they are estimates.

The RTL is frozen at commit 35e2ad2 (`doc/plan.rst`, RTL freeze and die
area), and the outline is fixed with it. The flow now synthesizes with
ABC's mapping (commit 9c41745, `runs/r08_mapping.rst`), which no routed
run has used yet; run r08 is routed with the earlier `-noabc` netlist. A
new core clock distribution (design plan, Clock trunk: the gates beside the
root mux, one trunk wire per branch, seven cells from the pin to the latest
sink) is in the flow's clock scripts. On run r08's placement it gives every
core sink 3.343 to 3.658 ns at ss with 0.315 ns of skew at the clock-tree
stage, by placement estimate (`runs/r08c_clock_trial.rst`); it has not been
routed. Its first stage budget, which a third review found too optimistic
(design review, rows 15 to 25), was rewritten from the placed figures.

| Target (specification) | Measured | Run, commit |
| --- | --- | --- |
| Event time at most 800 core cycles | 480 cycles (`FIGURE event_cycles`) | bench workload, 35e2ad2 |
| About 38,000 placed cells | not met: 85,849 synthesized cells with `-noabc` and 115,463 placed on the final database with taps and diodes (r08); 77,637 synthesized and 90,035 placed without taps with ABC's mapping, which the flow now uses (r08m); the plan's estimate is corrected to the measured count (design plan, Throughput) | sign-off placement figure, r08, 0e134d4; r08m, 9c41745 |
| Fit window 6 to 10, nearest the cell target | W = 6 (every W gives more than twice the target) | r01, r02 |
| Outline fixed at RTL freeze, die area at most 5,832,000 um2, 45 to 47% utilization | 2957.34 x 1972.00 um die (5,831,874 um2, sign-off's goals check passes), 46.0% at the floorplan (45.5% with ABC's netlist) | r08, 0e134d4; r08m |
| Insertion 3.0 to 3.8 ns at ss_100C_1v60 | not met: 4.081 to 4.988 ns on the routed ECO database (2.251 to 2.741 at tt, 1.493 to 1.823 at ff; r07: 4.192 to 5.191) | clock report with sign-off's extraction, r08, 0e134d4 |
| Skew within 0.6 ns | not met: 0.907 ns at ss (0.490 at tt, 0.330 at ff; r07: 0.999) | same |
| At least 60% of core flops behind the regional gates | 88.0% (13,407 of 15,240 core_clk registers) | same |
| Every regional gate enable meets setup at ss with OCV, with no exception | met: +7.680 ns (cluster), +7.207 ns (correlation), +7.572 ns (fit), each a core_clk path (own check gate_enable) | same |
| Setup and hold in func mode at ss_100C_1v60 and ff_n40C_1v95 | met: setup +0.118 ns at ss (TNS 0; an SRAM read path, estimate), +2.629 at tt, +3.639 at ff; hold +0.422 ns at ss, +0.223 at tt, +0.129 at ff | sign-off on the ECO 6_final, r08, 0e134d4 |
| Setup and hold in shift mode | met: setup +6.934 ns at ss, +9.573 at tt, +10.655 at ff; hold +0.422, +0.223, +0.149 (r07: -0.109 at ff) | same |
| Slew, capacitance and fanout within limits | not met: 53 pins over 0.75 ns at ss (1 at tt, none at ff; r07: 91), worst scan_out[1] at 1.130 ns, long routed nets and eight clock pins of the west tap's tree (pending); capacitance and fanout pass (r07: 6 capacitance pins) | same |
| Clock-pin slew at most 150 ps at tt | not met: one pin, u_readout/done_pointer[3] at 295 ps (pending; r07: pass) | same |
| Port-register skew in shift mode | not met: u_rx0/entry[0][34] 2.240 ns from the port registers' mean at ss, limit 1.2 ns (pending; r07: pass) | same |
| Antenna | pass | same |
| Macros, placement, crossings, equivalence, RTL, grid, constraints, exceptions, SDC, routing, DRC, LVS | pass: DRC 0 (sign-off notes that density was not checked), LVS clean | same |
| Power on the workload | 140.4 mW, an estimate: the SRAMs count only what their Liberty states, and the activity comes from a run without cell delays | same |
| Gate-level bench on the final netlist | pass (gatesim, 22 of 22) | same |
| Static IR drop within 3% per rail | 0.32% (5.8 mV), fed only at the met5 strap ends | same |
| Global and detailed routing | base route: no overflow, no router marker; the ECO's incremental routes: no router marker, no overflow figure reported | r08, 0e134d4 |
| 90% of lines and branches covered | 99.7% of lines, 99.2% of branches | signoff coverage, 0332022 |
| Mutants: 26 of 30 overall, 14 of 20 in control | 29 of 30, 16 of 20 | signoff mutants, 35e2ad2 |
| Control outputs known after reset | pass | four-state check, 35e2ad2 |
| Scan shift through all 8 chains | pass on the final ECO database | r08, own checks at be988c8 |
| Scan capture on the functional clocks, one domain at a time | pass on the final ECO database: every captured bit of the three domains equals the netlist's own functional step (192 flops behind SRAM outputs capture unknown values) | same |
| Bus of exactly two ungated flops | pass on the final ECO database | same |
| Hand-off views read back, Liberty held against the block | pass on the final ECO database: all six views read back, models within 3 ps of the block on the compared ports at ss and ff | make views, r08 database, be988c8 |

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
    make views        # hand-off views of the routed block in build/views
                      # (GDS, LEF, netlists, SPEF, Liberty, SDC), each read
                      # back, the Liberty models held against the block
    make scan-capture # the scan capture test alone, on the routed database

The test command is `make ci`; `.ci/run` installs what it needs and calls it.
CI runs its function checks and its flow side by side. Its last rehearsal
on a clean clone with an empty HOME (commit bc1877c, an otherwise idle
machine) passed in 948 s (16 minutes), against a 20-minute aim: global
placement took 9.4 minutes of the flow side. Build output goes to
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
