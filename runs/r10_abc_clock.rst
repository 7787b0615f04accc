Run r10: ABC's netlist and the new clock scripts, routed
=======================================================

Run r10 was meant as the clean run: ``make signoff JOBS=14`` in a fresh
clone of commit 82a2753, with an empty build folder and an empty HOME. It
stopped in global routing, when the antenna repair tried to add a diode to
a scan clock trunk net that the tree stage had made dont_touch
(``ODB-0373``). Commit 15a04db keeps only the trunk's cells dont_touch. The
run then went on in a copy of its build folder, in a fresh clone of
15a04db, with every result from the tree stage on removed, so make built
the tree, routing, ECO and sign-off again from r10's placement. Commit
15a04db changed no script before the tree, so synthesis, floorplan and
placement are what a clean run of it builds. It is still not the clean run
that the closure asks for, since make ran twice. Placement, the tree and the
base routing ran on 8 threads, the routing and ECO stages on 14, with
``OR_SEED = 42``. SRAM paths rest on the typical-only SRAM views, so every
figure on them is an estimate.

It is the first routed run with ABC's mapping (``runs/r08_mapping.rst``)
and with the clock scripts of the design plan's Clock trunk section. Run
r09, the same command at commit 45902de, was stopped in global routing once
its tree stage had shown the correlation tree six levels deep. Its
synthesis, floorplan and placement are the same as r10's, since neither
commit changed a script before the tree.

What changed since run r08
--------------------------

- Synthesis with ABC's mapping (``ABC_AREA = 1``, empty ``SYNTH_ARGS``).
- The core clock distribution of the design plan (Clock trunk): the gates
  beside the root mux, one trunk wire per branch, bisection trees sized
  with their wire, balancing in rounds. Nine tree cells or fewer now go to
  three top cells whatever their spread.
- A scan clock trunk in place of the data buffers on ``scan_clk``.
- Registers on inner nets of the rx and ro trees move to a leaf net.
- The ECO's timing rounds split every extracted data net with a pin over
  0.62 ns by a repeater.

Clock-tree stage
----------------

The tree stage's log on the placement of ABC's netlist (placement
estimate, ss)::

    [INFO FLW-1012] scan_clk: 8 data buffers removed.
    [INFO FLW-0945] core sinks after balancing: 4.292 to 4.541 ns at ss (placement estimate)
    [INFO FLW-0948] u_clock_reset/u_corr_gate/u_cell enable: setup 6.945 ns at ss, hold 1.603 ns at ff, clock pin at 0.426 ns
    [INFO FLW-0963] before: core_clk domain, 15255 sinks, mean scan_clk arrival 5.011 ns
    [INFO FLW-0963] before: rx_clk domain, 1337 sinks, mean scan_clk arrival 4.077 ns
    [INFO FLW-0963] before: ro_clk domain, 239 sinks, mean scan_clk arrival 3.413 ns
    [INFO FLW-0964] 4 delay cells on the root muxes' scan inputs.

On this placement the correlation registers span x = 275 to 1,719 um, 1.2
to 2.7 mm west of the ``core_clk`` pin, and their trunk runs 3.0 mm with a
repeater. In run r09 the 1,000 um limit on the upper levels cut the seven
level-3 cells of that tree into pairs twice more (six levels, latest sink
4.586 ns before balancing). With the top-cell rule of r10 the tree has four
levels and its own sinks end at 4.284 ns, but a far SRAM side branch of the
same tree then comes latest, and the balanced window is 4.292 to 4.541 ns
against 3.0 to 3.8 ns. Two trials of the same tree stage moved the root
mux, with the gates and trunk inverters beside it, west of the pin
(placement estimate, ss, latest sink before balancing):

=================== ================== ==================
Root mux at         Gate input (ns)    Latest sink (ns)
=================== ================== ==================
pin (x = 2,941 um)  0.92               4.59
x = 2,000 um        1.90               4.86
x = 1,600 um        2.29               5.13
=================== ================== ==================

The port wire to a moved mux costs more than the shorter trunks save, so
the root stays by the pin.

The scan clock trunk replaced eight data buffers. The three domains'
``scan_clk`` arrivals start 1.6 ns apart (r09, with the buffers: 3.5 ns)
and four delay cells balance them.

RESULTS
