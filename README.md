# Onyx-CLU

Onyx-CLU is the crystal-level pulse-deconvolving clusterer of one 5x5-crystal
trigger tower in a calorimeter front-end aggregator. It takes five digitizer
links, keeps 128 crossings of samples in SRAM, and on each level-0 accept fits
the pulse amplitudes of all 25 crystals with a non-negative least-squares
update, finds 3x3 clusters and sends 64-bit cluster records to the readout
serializer. It is one flat sky130hd hard block with eight SRAM macros, timed
at 80 MHz at ss_100C_1v60 with hold at ff_n40C_1v95.

![routed layout, run r20 (release 1.3, clean run of commit 6d587ad)](runs/images/r20_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with the tests that cover them
are in `doc/design_review.rst`.
The integration notes for the chip are in `doc/integration.rst`.

## Status

**Release 1.3 (the layout of commit 6d587ad, run r20) is still the latest
release, and the block is not signed off against its specification.** Its
RTL (commit 35e2ad2) has three faults that the RTL frozen at commit dbb352a
repairs, each with a test that fails on 35e2ad2 and passes on dbb352a
(design review rows 44 to 46): the five receive buffers now share one
synchronized write pointer (`make pointer-skew`), STATUS counts an event in
flight from its serving edge, and the event's gap flag holds every gap from
the serving edge to the end of the window read (bench run `edges`). Commit
2ec8428 removes the ECO's clock-branch repeater step, whose driver names
had matched nothing since the side branches were rebuilt and which, once
matched, put a clkbuf_16 on 42 side-branch nets (row 47).

The first layout of dbb352a did not pass sign-off (`runs/r22_freeze.rst`).
Run r21, `make signoff JOBS=14` in a fresh clone with an empty build folder
and an empty HOME, ran the base flow from synthesis to the routed database
and was stopped in its ECO when the repeater step showed what it did. Run
r22 is `make signoff` again in the same clone at 2ec8428, which reused every
base stage by the MD5 sums of its inputs and ran the ECO, and then at
800dc3f, whose only change to the build mends a crossing name in the
sign-off configuration that no longer matched. Sign-off ended **SIGNOFF FAIL** on three
checks (electrical, slack and clocks, each on a few pins), so r22 is not
a release.

To build release 1.3 from a fresh clone:

    git clone <repository> onyx && cd onyx
    git checkout 6d587ad    # release 1.3 (run r20); 5c12a6a for release 1.2 (run r17)
    make signoff JOBS=14

`make signoff` at the current commit builds run r22's layout of the new
RTL.

What stays open:

- Run r22's sign-off failures, now rows of `signoff/pending`: func setup
  -2.600 ns at ss on six pedestal registers, whose path from the accept
  count through the quasi-static write check runs through a chain of 28
  wire buffers that the ECO's func timing round put on one routed net;
  the slew of that net's last buffer (1.293 ns against 0.75 ns); and
  clock-pin slew 153 ps at tt against 150 ps on 8 pins. Mending them
  needs a scripted ECO stage on r22's routed database and a sign-off run
  again.
- Core clock insertion and skew. Release 1.3 (run r20): 3.366 to 3.911 ns
  at ss against 3.0 to 3.8 ns, skew 0.545 ns against 0.6 ns. Run r22:
  3.420 to 4.137 ns and 0.716 ns (own checks clock_insertion and
  clock_skew, both in `signoff/pending`). In r22 the latest sinks are the
  two clock pins of `u_hist0` on side branches from the root (4.137 and
  4.073 ns), and the correlation branch alone spreads 3.420 to 4.097 ns.
  What moved them from r20 to r22 is not established: the placement
  differs with the new RTL, the tree stage came 0.08 ns later (3.546 to
  3.893 ns on the placement estimate), and the ECO routed the ruled trunk
  nets anew in six rounds. The fewest stages at their measured delays put
  the latest sink at 3.07 to 3.34 ns (`doc/plan.rst`, Stage budget).
- About 38,000 placed cells: 105,267 placed in r20 (the plan's estimate is
  corrected to the measured count).

Two builds of one commit give the same databases through the base flow
(runs r15, r16 and r17, `make stage-sums`). The ECO's first stage differs
from build to build: its detailed route on the routed database does not
repeat at 14 threads. Across r17, r17r (r17's ECO again) and a clean build
of 5c12a6a with the same scripts, func setup at ss lay between +1.064 and
+1.111 ns, worst hold between +0.139 and +0.148 ns, the insertion range
moved by at most 0.005 ns and skew by 0.002 ns. r22 was built once.

Release 1.2 (commit 5c12a6a) was the layout of run r17 (SIGNOFF PASS, 28
passed, insertion 4.527 to 5.029 ns). Release 1.1 (commit 9e611dc) was
the layout of run r14, whose sign-off ended SIGNOFF FAIL on one clock
slew pin; release 1.0 (commit 0dad924, run r11) was not signed off
either.

Every figure below names the run and commit behind it. Figures on SRAM
paths rest on the typical-only SRAM views, so they are estimates.

The RTL is frozen at commit dbb352a (`doc/plan.rst`, RTL freeze and die
area). The outline was fixed at the first freeze (35e2ad2) and stays. The
table below is release 1.3's (run r20, RTL of 35e2ad2) unless a row names
another run.

| Target (specification) | Measured | Run, commit |
| --- | --- | --- |
| Event time at most 800 core cycles | 480 cycles (`FIGURE event_cycles`; sign-off's bench_event_cycles, 480 to 480) | bench workload in sign-off, r20, 6d587ad (RTL of 35e2ad2) |
| About 38,000 placed cells | not met: 77,637 synthesized with ABC's mapping and 105,267 placed on the final database with taps, diodes and repair cells (r17: 106,460); the plan's estimate is corrected to the measured count (design plan, Throughput) | sign-off figures, r20, 6d587ad |
| Fit window 6 to 10, nearest the cell target | W = 6 (every W gives more than twice the target) | r01, r02 |
| Outline fixed at RTL freeze, die area at most 5,832,000 um2, 45 to 47% utilization | 2957.34 x 1972.00 um die (5,831,874 um2, sign-off's goals check passes), 45.5% at the floorplan (floorplan check passes) | r20, 6d587ad |
| Insertion 3.0 to 3.8 ns at ss_100C_1v60 | not met: 3.366 to 3.911 ns on the routed ECO database (1.850 to 2.216 at tt, 1.218 to 1.473 at ff; r17: 4.527 to 5.029); 3.488 to 3.809 ns at the tree stage | clock report with sign-off's extraction, r20, 6d587ad |
| Skew within 0.6 ns | met: 0.545 ns at ss (0.367 at tt, 0.255 at ff; r17: 0.503) | same |
| At least 60% of core flops behind the regional gates | 88.0% (13,407 of 15,240 core_clk registers) | same |
| Every regional gate enable meets setup at ss with OCV, with no exception | met: +7.657 ns (cluster), +7.716 ns (correlation), +7.770 ns (fit), each a core_clk path (own check gate_enable) | same |
| Setup and hold in func mode at ss_100C_1v60 and ff_n40C_1v95 | met: setup +1.363 ns at ss, +3.282 at tt, +4.120 at ff (each the read of `u_rocopy`, estimates); hold +0.547 ns at ss, +0.255 at tt, +0.149 at ff | sign-off on the ECO 6_final, r20, 6d587ad |
| Setup and hold in shift mode | met: setup +6.803 ns at ss, +9.559 at tt, +10.649 at ff; hold +0.547, +0.255, +0.149 | same |
| Slew, capacitance and fanout within limits | met: sign-off's electrical check passes all 19 items | same |
| A buffer or pad between each port and logic | met | same |
| Clock-pin slew at most 150 ps at tt, shift-mode port-register skew | met: sign-off's clocks check passes all 16 items (clock-pin slew 108.7 ps at tt, port registers within 0.176 ns of their mean) | same |
| Antenna | pass | same |
| Supply pins on their nets (grid) | pass | same |
| Macros, placement, crossings, equivalence, RTL, constraints, exceptions, SDC, routing, DRC, LVS | pass: DRC 0 (sign-off notes that density was not checked), LVS clean | same |
| Power on the workload | 139.5 mW, an estimate: the SRAMs count only what their Liberty states, and the activity comes from a run without cell delays | same |
| Gate-level bench on the final netlist | pass (gatesim, 22 of 22) | same |
| Static IR drop within 3% per rail | 0.316% (5.693 mV), fed only at the met5 strap ends | same |
| Global and detailed routing | base route: no overflow, no router marker; the ECO's incremental routes: no router marker | r20, 6d587ad |
| 90% of lines and branches covered | 99.7% of lines, 99.2% of branches | sign-off's coverage check, r20, 6d587ad |
| Mutants: 26 of 30 overall, 14 of 20 in control | 29 of 30, 16 of 20 | sign-off's mutants check, r20, 6d587ad |
| Control outputs known after reset | pass | own check fourstate, r20, 6d587ad |
| Scan shift through all 8 chains | pass on the final ECO database | r20, own checks at 6d587ad |
| Scan capture on the functional clocks, one domain at a time | pass on the final ECO database: every captured bit of the three domains equals the netlist's own functional step (the 32 flops of `u_formatter/fifo_wdata`, behind SRAM outputs, capture unknown values, which checks nothing about them) | same |
| Bus of exactly two ungated flops | pass on the final ECO database | same |
| Hand-off views read back, Liberty held against the block | pass on the final ECO database: all six views read back, models within the 20 ps tolerance of the block on the compared ports at ss and ff | make views, r20, 6d587ad |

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
on a clean clone with an empty HOME, at commit 2ec8428, passed 8 steps in
1,866 s (31 minutes) at `nice 19` beside run r22's ECO. Earlier
rehearsals: 1,237 s at commit 6d587ad beside run r20's own checks, 1,165 s
at commit 07651ef beside a sign-off run and two tree-stage trials, 943 s at
commit 9517430 on an otherwise idle machine. Build output goes to
`build/`, which may be a link to a cache folder.

For release 1.4, `make signoff` ran in one fresh clone with an empty HOME
(runs r21 and r22, the clone moved forward between them as
`runs/r22_freeze.rst` says), and `make clock-report` and `make
flow-image` in the same clone beside sign-off; each ran as described, and
`make clock-report` exits non-zero since the insertion window and the skew
limit are missed. `.ci/run` ran in another fresh clone of 2ec8428.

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
