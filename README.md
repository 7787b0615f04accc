# Onyx-CLU

Onyx-CLU is the crystal-level pulse-deconvolving clusterer of one 5x5-crystal
trigger tower in a calorimeter front-end aggregator. It takes five digitizer
links, keeps 128 crossings of samples in SRAM, and on each level-0 accept fits
the pulse amplitudes of all 25 crystals with a non-negative least-squares
update, finds 3x3 clusters and sends 64-bit cluster records to the readout
serializer. It is one flat sky130hd hard block with eight SRAM macros, timed
at 80 MHz at ss_100C_1v60 with hold at ff_n40C_1v95.

![placement, run r04](runs/images/r04_placed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with the tests that cover them
are in `doc/design_review.rst`.

## Status

The RTL is frozen at commit 35e2ad2 (`doc/plan.rst`, RTL freeze and die
area). Run r04 took the frozen design through the whole flow: scan chains
stitched by placement, the planned clock trunk with its three regional
gates, routing on met1 to met4 with antenna repair, fill and GDS
(`runs/r04_full_pass.rst`). The block is **not signed off**: the clock
insertion delay misses its window by about 3.5 ns at ss_100C_1v60 and the
skew its limit, the
placed cell count is far above the planned 38,000, and the items in
`signoff/pending` are open. Every figure below names the run and commit
behind it. Figures on SRAM paths rest on the typical-only SRAM views, so
they are estimates.

| Target (specification) | Measured | Run, commit |
| --- | --- | --- |
| Event time at most 800 core cycles | 480 cycles (`FIGURE event_cycles`) | bench workload, 35e2ad2 |
| About 38,000 placed cells | not met: 85,849 synthesized cells; 153,534 placed at the clock-tree stage, 102,167 without the 51,367 taps | r04, ddd985f |
| Fit window 6 to 10, nearest the cell target | W = 6 (every W gives more than twice the target) | r01, r02 |
| Outline 3:2 at 46% utilization | 2957.34 x 1972.00 um die, 46.0% at the floorplan | r04, ddd985f |
| Insertion 3.0 to 3.8 ns at ss_100C_1v60 | not met: 6.45 to 7.36 ns (3.51 to 4.11 at tt, 2.32 to 2.71 at ff) | clock report on the routed database with sign-off's extraction, r04, ddd985f |
| Skew within 0.6 ns | not met: 0.91 ns at ss (0.60 at tt, 0.39 at ff); 0.41 ns at the tree stage by placement estimate | same |
| At least 60% of core flops behind the regional gates | 88.0% (13,407 of 15,240 core_clk registers) | same |
| Setup and hold in func mode at ss_100C_1v60 and ff_n40C_1v95 | setup +0.43 ns at ss, hold +0.03 ns at ff (+0.17 at ss) | sign-off on 6_final and on 5_route (equal figures), r04, ddd985f |
| Setup and hold in shift mode | setup met; hold misses by up to 3.53 ns at ss and 1.36 ns at ff (pending) | same |
| Slew, capacitance and fanout within limits | not met: 2,816 pins over 0.75 ns at ss, two clock buffers at fanout 24 and 23, scan_in[7] unbuffered (pending) | same |
| Antenna, macros, placement, crossings, equivalence | pass | same |
| Supply pins on their nets, grid | pass on the final database (the pre-fill database 5_route had 1,673,160 unconnected supply pins; the final report stage connects them) | sign-off on 6_final, r04, ddd985f |
| Gate-level bench on the final netlist | pass (gatesim, 22 of 22) | sign-off on 6_final, r04, ddd985f |
| Global and detailed routing | no overflow (second global route), no router marker | r04, ddd985f |
| Power on the workload | power check passed; its figures go into the report written at the end of the run, which did not finish | sign-off on 6_final, r04 |
| Static IR drop within 3% per rail; DRC and LVS | not judged: the full sign-off run on the final database did not finish in the session | r04 |
| 90% of lines and branches covered | 99.7% of lines, 99.2% of branches | signoff coverage, 0332022 |
| Mutants: 26 of 30 overall, 14 of 20 in control | 29 of 30, 16 of 20 | signoff mutants, 35e2ad2 |
| Control outputs known after reset | pass | four-state check, 35e2ad2 |
| Scan shift through all 8 chains | pass on the final database | r04, ddd985f |
| Bus of exactly two ungated flops | pass on the final database | r04, ddd985f |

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
    make flow-final   # the whole flow: clock tree, routing, fill, GDS
    make signoff      # flow-final, then the full sign-off run in both modes
                      # (build/signoff/full) and the project's own checks
    make own-checks   # the own checks alone, on the routed database

The test command is `make ci`; `.ci/run` installs what it needs and calls it.
CI takes about 50 minutes, most of it in global placement of about 146,000
cells with taps, against a 20-minute aim. Build output goes to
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
