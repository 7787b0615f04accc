# Onyx-CLU

Onyx-CLU is the crystal-level pulse-deconvolving clusterer of one 5x5-crystal
trigger tower in a calorimeter front-end aggregator. It takes five digitizer
links, keeps 128 crossings of samples in SRAM, and on each level-0 accept fits
the pulse amplitudes of all 25 crystals with a non-negative least-squares
update, finds 3x3 clusters and sends 64-bit cluster records to the readout
serializer. It is one flat sky130hd hard block with eight SRAM macros, timed
at 80 MHz at ss_100C_1v60 with hold at ff_n40C_1v95.

![routed layout, run r07](runs/images/r07_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with the tests that cover them
are in `doc/design_review.rst`.
The integration notes for the chip are in `doc/integration.rst`.

## Status

Run r07 (`runs/r07_eco_timing.rst`) is the latest full pass: run r05's
routed database through the ECO stage on the routed database
(`make flow-eco`: clock rerouting and repeaters, a timing session on
per-corner extractions, antenna repair and fill; design plan, Closure on
the routed database). Its sign-off (`make signoff JOBS=14`) ended SIGNOFF
FAIL with 24 checks passed: routing, DRC, LVS, antenna, parasitics and
func timing at ss, tt and ff pass; slack failed on shift-mode hold at ff
(-0.109 ns, 149 rx link reads) and on a stale pending row, electrical is
open (91 slew and 6 capacitance pins on six undersized repeaters of the
timing session). The clock insertion (4.19 to 5.19 ns) and skew (1.00 ns)
miss their targets. Each miss is in `signoff/pending` with its figure and
cause; that run read the pending list of run r06. With the list rewritten
to r07's figures, a second full `make signoff JOBS=14` on the same
database ended SIGNOFF OPEN (27 passed; open: slack, electrical, every
failing item under its pending row), and the own checks ran 7 of 9 passing,
the other two as pending says. The block is **not signed off**. Every figure
below names the run and commit behind it. Figures on SRAM paths rest on
the typical-only SRAM views, so they are estimates.

The RTL is frozen at commit 35e2ad2 (`doc/plan.rst`, RTL freeze and die
area). Runs r04 (`runs/r04_full_pass.rst`, the first full pass) and r05
(`runs/r05_clock_rebuild.rst`, the clock trees of the flow's own) took the
frozen design through the whole flow to GDS; runs r06 and r07 are the ECO
on r05's final database, which sign-off reads from r06 on.

| Target (specification) | Measured | Run, commit |
| --- | --- | --- |
| Event time at most 800 core cycles | 480 cycles (`FIGURE event_cycles`) | bench workload, 35e2ad2 |
| About 38,000 placed cells | not met: 85,849 synthesized cells; 115,158 placed on the final database with taps and diodes (sign-off placement figure, r07, 77418a9); 153,534 at the clock-tree stage of r04, 102,167 without the 51,367 taps | r07, 77418a9; r04, ddd985f |
| Fit window 6 to 10, nearest the cell target | W = 6 (every W gives more than twice the target) | r01, r02 |
| Outline 3:2 at 46% utilization | 2957.34 x 1972.00 um die, 46.0% at the floorplan | r05, eaca042 |
| Insertion 3.0 to 3.8 ns at ss_100C_1v60 | not met: 4.192 to 5.191 ns on the routed ECO database (2.311 to 2.858 at tt, 1.537 to 1.872 at ff; r05: 4.21 to 5.43); 4.18 to 4.66 ns at the tree stage by placement estimate (r05) | clock report with sign-off's extraction, r07, 77418a9 |
| Skew within 0.6 ns | not met: 0.999 ns at ss on the routed ECO database (0.547 at tt, 0.336 at ff; r05: 1.22, r06: 1.34); 0.48 ns at the tree stage by placement estimate (r05) | same |
| At least 60% of core flops behind the regional gates | 88.0% (13,407 of 15,240 core_clk registers) | same |
| Setup and hold in func mode at ss_100C_1v60 and ff_n40C_1v95 | met: setup +0.446 ns at ss (TNS 0), +2.810 at tt, +3.762 at ff; hold +0.397 ns at ss, +0.213 at tt, +0.118 at ff | sign-off on the ECO 6_final, r07, 77418a9 |
| Setup and hold in shift mode | setup +6.415 ns at ss; hold met at ss (+0.397) and tt (+0.028), not met at ff: -0.109 ns on 149 endpoints (9.495 ns in all), rx link buffer reads into u_ring_writer (pending) | same |
| Slew, capacitance and fanout within limits | not met: 91 pins over 0.75 ns at ss (38 at tt, 24 at ff), 6 capacitance pins at ss, worst u_clock_reset/wire36933/X at 261.9 fF against 81.49, all on six clkbuf_1 repeaters of the ECO timing session (pending); fanout passes; the SRAM output dout1[29] of r05 and r06 is within its limit | same |
| Clock-pin slew at most 150 ps at tt | pass (sign-off's clocks check; r05: 24 pins over) | same |
| Antenna | pass | same |
| Macros, placement, crossings, equivalence, RTL, grid, constraints, exceptions, SDC, routing, DRC, LVS | pass: no open or short, DRC 0 (sign-off notes that density was not checked), LVS clean (r06: four open trunk nets) | same |
| Power on the workload | 139.4 mW, an estimate: the SRAMs count only what their Liberty states, and the activity comes from a run without cell delays | same |
| Gate-level bench on the final netlist | pass (gatesim, 22 of 22) | same |
| Static IR drop within 3% per rail | 0.32% (5.8 mV), fed only at the met5 strap ends | same |
| Global and detailed routing | no overflow, no router marker (r05, eaca042); the ECO's incremental routes: no router marker, no overflow figure reported | r05, eaca042; r07, 77418a9 |
| 90% of lines and branches covered | 99.7% of lines, 99.2% of branches | signoff coverage, 0332022 |
| Mutants: 26 of 30 overall, 14 of 20 in control | 29 of 30, 16 of 20 | signoff mutants, 35e2ad2 |
| Control outputs known after reset | pass | four-state check, 35e2ad2 |
| Scan shift through all 8 chains | pass on the final ECO database | r07, 77418a9 |
| Bus of exactly two ungated flops | pass on the final ECO database | r07, 77418a9 |

## Tools

The project needs OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator,
Icarus Verilog, Python 3, and the machine's `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off. Items that it
does not pass stand in `signoff/pending`.

## Running

    make ci           # what CI runs: model self-test, bench and mutants,
                      # coverage, four-state check, flow through global
                      # placement with scan stitching, early sign-off,
                      # floorplan check (about 50 min)
    make bench        # the eleven testbench runs through signoff
    make flow-place   # synthesis through detailed placement in build/flow
    make flow-cts     # the clock trees, then flow/shift_hold.tcl (shift-mode
                      # clock balance and hold repair)
    make flow-final   # the whole flow: clock tree, routing, fill, GDS
    make flow-eco     # the ECO on the routed database (flow/eco*.tcl); each
                      # of its sessions runs only when its inputs changed
    make signoff      # flow-eco, then the full sign-off run in both modes
                      # (build/signoff/full, figures recorded in
                      # runs/signoff.csv) and the project's own checks
    make own-checks   # the own checks alone, on the routed database

The test command is `make ci`; `.ci/run` installs what it needs and calls it.
CI took 43 minutes in its last rehearsal on a clean clone (commit c4b3d9a),
most of it in global placement of about 146,000 cells with taps, against a
20-minute aim. Build output goes to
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
