# Onyx-CLU

Onyx-CLU is the crystal-level pulse-deconvolving clusterer of one 5x5-crystal
trigger tower in a calorimeter front-end aggregator. It takes five digitizer
links, keeps 128 crossings of samples in SRAM, and on each level-0 accept fits
the pulse amplitudes of all 25 crystals with a non-negative least-squares
update, finds 3x3 clusters and sends 64-bit cluster records to the readout
serializer. It is one flat sky130hd hard block with eight SRAM macros, timed
at 80 MHz at ss_100C_1v60 with hold at ff_n40C_1v95.

![routed layout, run r05](runs/images/r05_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with the tests that cover them
are in `doc/design_review.rst`.

## Status

Run r06 (`runs/r06_routed_eco.rst`) added an ECO stage on the routed database (`make flow-eco`). Its sign-off ended SIGNOFF FAIL: 23 checks pass, antenna and clock slew now pass, slew misses fell from 2,907 to 71 pins, but the ECO left four clock trunk nets open (LVS, routing, DRC minimum area, parasitics fail) and hold misses by up to 0.19 ns; insertion 3.88 to 5.22 ns and skew 1.34 ns at ss with sign-off's extraction. Each miss is in `signoff/pending`. The sign-off run read the pending list before the rows for the opens and the floorplan trace were added. The table below still gives run r05's figures.

The RTL is frozen at commit 35e2ad2 (`doc/plan.rst`, RTL freeze and die
area). Run r05 took the frozen design through the whole flow with clock
trees of the flow's own (bisection with inverter levels, a trunk wire for
each hub and gate), a shift-mode clock balance and hold repair, and routing
on met1 to met4 with antenna repair, fill and GDS
(`runs/r05_clock_rebuild.rst`; run r04, `runs/r04_full_pass.rst`, was the
first full pass). The full sign-off run on r05's final database ended SIGNOFF FAIL with 25
checks passed (figures in `runs/signoff.csv`); it had read the pending list
of run r04, and every item that failed now has its row in
`signoff/pending`. The block is **not signed off**: the clock insertion
delay misses its window and the skew its limit on the routed database, 24
clock pins are over the clock slew limit at tt, hold misses by up to 0.07 ns
on 12 scan links, 2,907 pins are over the slew limit at ss, one SRAM output
over its capacitance limit and one clock net over an antenna rule, the
placed cell count is far above the planned 38,000, and the items in
`signoff/pending` are open. Every figure below names the run and commit
behind it. Figures on SRAM paths rest on the typical-only SRAM views, so
they are estimates.

| Target (specification) | Measured | Run, commit |
| --- | --- | --- |
| Event time at most 800 core cycles | 480 cycles (`FIGURE event_cycles`) | bench workload, 35e2ad2 |
| About 38,000 placed cells | not met: 85,849 synthesized cells; 153,534 placed at the clock-tree stage of r04, 102,167 without the 51,367 taps | r04, ddd985f |
| Fit window 6 to 10, nearest the cell target | W = 6 (every W gives more than twice the target) | r01, r02 |
| Outline 3:2 at 46% utilization | 2957.34 x 1972.00 um die, 46.0% at the floorplan | r05, eaca042 |
| Insertion 3.0 to 3.8 ns at ss_100C_1v60 | not met: 4.21 to 5.43 ns on the routed database (1.54 to 1.94 at ff); 4.18 to 4.66 ns at the tree stage by placement estimate (r04: 6.45 to 7.36 routed) | clock report with sign-off's extraction, r05, eaca042 |
| Skew within 0.6 ns | not met: 1.22 ns at ss on the routed database (0.40 at ff); 0.48 ns at the tree stage by placement estimate | same |
| At least 60% of core flops behind the regional gates | 88.0% (13,407 of 15,240 core_clk registers) | same |
| Setup and hold in func mode at ss_100C_1v60 and ff_n40C_1v95 | setup +0.40 ns at ss; hold misses by 0.020 ns at ss (1 endpoint) and 0.059 ns at ff (10), 0.069 ns at tt (12), all scan links into SCD pins (pending) | sign-off on 6_final, r05, eaca042 |
| Setup and hold in shift mode | setup +6.42 ns at ss; hold: the same scan links as in func (pending); the crossings that missed by 3.53 ns in r04 meet hold, and scan_out output hold passes | same |
| Slew, capacitance and fanout within limits | not met: 2,907 pins over 0.75 ns at ss (12 at tt), u_hist2/u_macro/dout1[29] at 27.8 fF against 27.56 (pending); fanout and port buffers pass | same |
| Clock-pin slew at most 150 ps at tt | not met: 24 of 16,804 pins, worst 434 ps (sign-off's clocks check) | same |
| Antenna | not met: one clock net at an SRAM clock pin (pending) | same |
| Macros, placement, crossings, equivalence, RTL, grid, constraints, exceptions, SDC, routing, DRC, LVS | pass (DRC: sign-off notes that density was not checked) | same |
| Power on the workload | 138.9 mW, an estimate: the SRAMs count only what their Liberty states, and the activity comes from a run without cell delays | same |
| Gate-level bench on the final netlist | pass (gatesim, 22 of 22) | same |
| Static IR drop within 3% per rail | 0.32% on VDD and on VSS, fed only at the met5 strap ends | same |
| Global and detailed routing | no overflow, no router marker | r05, eaca042 |
| 90% of lines and branches covered | 99.7% of lines, 99.2% of branches | signoff coverage, 0332022 |
| Mutants: 26 of 30 overall, 14 of 20 in control | 29 of 30, 16 of 20 | signoff mutants, 35e2ad2 |
| Control outputs known after reset | pass | four-state check, 35e2ad2 |
| Scan shift through all 8 chains | pass on the final database | r05, eaca042 |
| Bus of exactly two ungated flops | pass on the final database | r05, eaca042 |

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
    make signoff      # flow-final, then the full sign-off run in both modes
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
