Onyx-CLU integration notes
==========================

``onyx_clu`` is the clusterer of one 5x5-crystal trigger tower, delivered to
the chip as a flat sky130hd hard block. It takes five digitizer links on its
west edge, and its accept, register and readout ports on its east edge. The
neighbor tower's 192-bit trigger-primitive bus enters on the north edge and
leaves on the south edge, two core cycles later. The die is 2957.34 x 1972.00
um (5.832 mm2) with eight SRAM macros inside. The block is timed at 80 MHz at
ss_100C_1v60, with hold at ff_n40C_1v95.

The aggregator carries four copies, one per tower, stacked north to south.
Each copy passes the bus on to the copy south of it. The function, the
floorplan and the clock trunk are in the design plan, and the ports and
registers in the interface notes (*Onyx-CLU interface*).

The block is not signed off against its whole specification: the core
clock's insertion and skew miss their targets (`Open items`_). Release 1.4
is the layout of run r23 (commit 3744dba), whose sign-off ended SIGNOFF
PASS with 28 checks passed; it was built in stages in one clone (runs r21
to r23, README, Status). Figures that rest on the typical-only SRAM models
are marked as estimates. Releases 1.3 (run r20), 1.2 (run r17), both
SIGNOFF PASS, and 1.1 (run r14, failed on one clock slew pin) had other
layouts; the port positions, outline, pins and macro positions are the
same in all four.

The flow from commit 8d4d103 on balances the core clock on the routed
database; its one clean build, run r24 (commit d24dded), is not a release,
since it misses the clock targets too (3.516 to 4.150 ns at ss, skew
0.634 ns; `Open items`_). The flow of commits 188e7b9 to cbdc2dd has
only been replayed on r24's databases (`Open items`_). These notes describe release
1.4.

Release 1.4 carries the RTL frozen at commit dbb352a, which repairs three
faults of release 1.3's RTL (commit 35e2ad2; design review rows 44 to
46): its five receive buffers could resynchronize one entry apart, STATUS
showed an event in flight one edge late, and the gap flag could miss gaps.
The interface notes describe the repaired behaviour.

Placement in the chip
---------------------

The four copies are placed in one column at the same x and the same
orientation (R0). Bit i of ``tp_out`` on the south edge of one tower is then
directly above bit i of ``tp_in`` on the north edge of the next, on the same
layer, so the bus runs straight down between the towers. The chip drives
``tp_in`` of the northmost tower and takes ``tp_out`` of the southmost one.

The block uses met1 to met4 for signals over the whole core, and met5 for its
supply straps only. No chip signal may be routed across the block. The core
sits 10.12 um inside the east and west die edges and 10.88 um inside the
north and south ones. All pins lie on the die edge and are 1.0 um deep.

Pins
----

``flow/floorplan.py`` places the pins from the port names on the fixed
outline. The positions below are those of the layout of runs r05 to r23, in
um from the south-west die corner. The pin pitch on the west and east edges
follows the met3 tracks, and the bus pins follow the tracks of their layer.

.. list-table::
   :header-rows: 1
   :widths: 28 8 14 50

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``rx_data[319:0]``, ``rx_valid[4:0]``, ``rx_clk``, ``rx_rst_n``
     - west
     - met3
     - Spread over the logic band between the macro rows, y = 1489.54 down
       to 483.14, about 3.1 um apart. From the north: link 0
       (``rx_data[0]`` to ``rx_data[63]``, then ``rx_valid[0]``), links 1
       and 2, ``rx_clk`` (887.74), ``rx_rst_n`` (884.34), links 3 and 4.
   * - ``tp_in[191:0]``
     - north
     - met2 (even bits), met4 (odd bits)
     - In the bus column, x = 2702.73 (bit 0) to 2941.70 (bit 191), west
       to east, about 1.25 um apart (2.5 um on one layer).
   * - ``tp_out[191:0]``
     - south
     - as ``tp_in``
     - Bit i at the x of ``tp_in[i]``.
   * - ``core_clk``
     - east
     - met3
     - y = 985.66, the middle of the edge.
   * - ``core_rst_n``, ``l0_*``, ``cfg_*``
     - east
     - met3
     - North of ``core_clk`` at 2.72 um pitch: ``core_rst_n`` (988.38),
       ``l0_busy``, ``l0_bcid[11:0]``, ``l0_accept``, ``cfg_we``,
       ``cfg_wdata``, ``cfg_req``, ``cfg_rdata``, ``cfg_addr``, and
       ``cfg_ack`` last (1252.22).
   * - ``scan_clk``, ``ro_clk``, ``ro_rst_n``, ``ro_*``, ``scan_*``
     - east
     - met3
     - South of ``core_clk`` at 2.72 um pitch: ``scan_clk`` (982.94),
       ``ro_clk`` (980.22), ``ro_rst_n`` (977.50), ``ro_data[0]`` to
       ``ro_data[31]``, ``ro_ready``, ``ro_valid``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_mode``, and ``scan_out[7]`` last (836.06).

Within a bus, bit 0 comes first: north on the west and east edges, and west
on the north and south edges. The bus column is the 250 um macro-free strip
inside the east core edge (x = 2697.22 to 2947.22), and the bus pins keep 5
um from its sides.

Clocks
------

The four clocks are mutually asynchronous. Each passes a test clock mux at
its root, which selects ``scan_clk`` while ``scan_mode`` is high.

.. list-table::
   :header-rows: 1
   :widths: 12 8 10 12 58

   * - Clock
     - Pin
     - Period
     - Setup uncertainty
     - Use
   * - ``core_clk``
     - east
     - 12.5 ns
     - 0.4 ns
     - Everything not listed below, including both bus stages. It runs
       without pause in functional use. A stop (as for scan capture) must
       be followed by a core reset.
   * - ``rx_clk``
     - west
     - 25 ns
     - 0.8 ns
     - Write side of the receive buffers. It must not run faster than half
       of ``core_clk``.
   * - ``ro_clk``
     - east
     - 20 ns
     - 0.6 ns
     - Read side of the readout port.
   * - ``scan_clk``
     - east
     - 40 ns
     - 1.2 ns
     - All registers in scan shift. Stopped in functional use.

Hold uncertainty is 50 ps on all clocks. At exactly 2:1 the lead of the
receive buffers stays at 0 to 2 entries, and with the rx clock 0.5% fast they
overrun within a few hundred crossings.

**Insertion delay.** The table gives the late rising arrival of ``core_clk``
at every sink (flip-flop and SRAM clock pins) after the ``core_clk`` pin, from
``scripts/clock_report.py`` with sign-off's extraction at each corner. It
reads the typical SRAM model at all three corners for the SRAM clock pins.

.. list-table:: Core clock at its sinks, run r23
   :header-rows: 1
   :widths: 20 25 15 40

   * - Corner
     - Insertion (ns)
     - Skew (ns)
     - Target
   * - ss_100C_1v60
     - 3.420 to 4.137
     - 0.716
     - 3.0 to 3.8 ns (not met), skew 0.6 ns (not met)
   * - tt_025C_1v80
     - 1.840 to 2.318
     - 0.478
     -
   * - ff_n40C_1v95
     - 1.207 to 1.542
     - 0.335
     -

The Liberty views of run r23 give the insertion of each clock at ss (views
without OCV derate, on the views' own max extraction): ``core_clk`` 3.099 to
3.785 ns, ``rx_clk`` 1.998 to 2.095 ns, ``ro_clk`` 1.413 to 2.548 ns, and
``core_clk`` 1.100 to 1.419 ns at ff. The table above is the clock report's,
with sign-off's extraction and the 5% late derate, so it reads later.

The chip's tree must treat each ``core_clk`` pin as a sink whose registers are
clocked one insertion delay later. The port budgets below count from the mean
clock arrival at the block's registers, not from the pin, so the chip's
registers that talk to a tower must be clocked at about that arrival, or the
difference comes out of the budget. The chip should time the ports against the
Liberty views, whose arcs include the insertion, rather than against the 3.0
to 3.8 ns window of the specification, which the block misses.

The four towers are one layout, so at one corner their registers lie the same
time behind their ``core_clk`` pins, apart from on-chip variation. Any skew
that the chip adds between the four ``core_clk`` pins falls in full on the bus
path from one tower to the next. With the towers abutted, the four pins lie on
one vertical line, 1,972.00 um apart.

Trigger-primitive bus
---------------------

``tp_out`` at a core edge equals ``tp_in`` as sampled two core edges
earlier. Stage 1 sits under the north pins and stage 2 above the south pins,
both on ungated branches of the core clock, with no reset. The output is
undefined until two edges after ``tp_in`` is driven. Run r23's layout passes
the project's bus check (each bit passes exactly two ungated ``core_clk``
flops).

The bus between two towers is a full-cycle path from stage 2 of the upper
tower to stage 1 of the lower one, through the chip's wire. The block budgets
are 6.25 ns of input delay on ``tp_in`` and 5.6 ns of output delay on
``tp_out``. They add up to 11.85 ns, less than the 12.5 ns period. The
output budget lets ``tp_out`` reach the pin up to 6.9 ns after the clock (6.5
ns with the 0.4 ns uncertainty), while the next tower's input budget assumes
it by 6.25 ns, before any wire between them. This path must therefore be
timed at chip level with the Liberty views of both towers, the chip's wire
and the skew between their ``core_clk`` pins, and not closed on the budgets
alone. The same run checks hold with the ff views, where a lower tower whose
``core_clk`` pin lags the upper one's loses hold margin on the bus.

Port budgets
------------

The budgets are set in ``constraints/func.sdc`` and
``constraints/shift.sdc``. Input and output delays count from the clock
arrival at the register nearest the mean of the clock's registers. All
minimum delays are 0 ns. Shares are of the clock's period.

.. list-table::
   :header-rows: 1
   :widths: 34 10 28 28

   * - Ports
     - Clock
     - func mode
     - shift mode
   * - ``rx_data``, ``rx_valid`` (in)
     - rx
     - input 12.0 ns (48%)
     - max delay 12.5 ns, no hold
   * - ``tp_in`` (in)
     - core
     - input 6.25 ns (50%)
     - max delay 12.5 ns, no hold
   * - ``l0_accept``, ``l0_bcid``, ``cfg_req``, ``cfg_we``, ``cfg_addr``,
       ``cfg_wdata`` (in)
     - core
     - input 5.0 ns (40%)
     - max delay 12.5 ns, no hold
   * - ``tp_out`` (out)
     - core
     - output 5.6 ns (44.8%)
     - max delay 12.5 ns, no hold
   * - ``l0_busy``, ``cfg_ack``, ``cfg_rdata`` (out)
     - core
     - output 5.0 ns (40%)
     - max delay 12.5 ns, no hold
   * - ``ro_ready`` (in)
     - ro
     - input 8.0 ns (40%)
     - max delay 12.5 ns, no hold
   * - ``ro_data``, ``ro_valid`` (out)
     - ro
     - output 8.0 ns (40%)
     - max delay 12.5 ns, no hold
   * - ``scan_in``, ``scan_en`` (in)
     - scan
     - max delay 12.5 ns, no hold
     - input 10.0 ns (25%), ``scan_en`` held high by case analysis
   * - ``scan_out`` (out)
     - scan
     - max delay 12.5 ns, no hold
     - output 10.0 ns (25%)
   * - ``core_rst_n``, ``rx_rst_n``, ``ro_rst_n`` (in)
     - none
     - max delay 12.5 ns, no hold
     - max delay 12.5 ns, no hold
   * - ``scan_mode`` (in)
     - none
     - held low
     - held high

A max delay bounds the path inside the block between the pin and its register,
with clock latency ignored. Both modes take a sky130_fd_sc_hd__buf_4 driving
each input and 20 fF on each output, so the chip's drivers must be at least
that strong and its loads no larger, or the block must be timed again with the
chip's drivers and loads. Both modes also set 5% on-chip variation on cells
and wires (10% on the SRAMs), a 0.75 ns transition limit and a fanout limit of
20.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, for the standard cells
and the SRAMs alike. Its supply pins are the horizontal met5 straps, 1.6 um
wide, which run across the whole die from the west edge to the east edge.
The straps of each net are 27.2 um apart:

.. list-table::
   :header-rows: 1
   :widths: 10 12 30 48

   * - Net
     - Straps
     - Centers (y, um)
     - Feed points
   * - ``VDD``
     - 71
     - 38.08 to 1942.08
     - both ends of each strap, 142 in all
   * - ``VSS``
     - 72
     - 24.48 to 1955.68
     - both ends of each strap, 144 in all

Below met5 the cells take met1 rails and met4 straps, and the SRAM rings on
met4 join the met5 straps that cross them. The chip's grid must reach the
west and the east end of each strap. Sign-off computes static drop with the
block fed at those ends only (1 um inside each die edge, as listed in
``signoff/power_sources.toml``), so a tower fed at one side only, or at fewer
straps, is not covered by its figure.

The block takes 3% per rail of the chip's static drop, measured from the
strap ends with 5 mW for each SRAM macro. This is the specification's limit
and stands in the locked limits of the block. The chip's drop up to the
strap ends adds to it, so the chip's budget must leave this 3% to the block.

.. list-table:: Static drop and power, run r23
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Worst static drop, each rail
     - 0.313% (5.63 mV) on VDD and 0.319% (5.74 mV) on VSS, against 3%
   * - Power on the bench workload
     - 141.5 mW, an estimate (the SRAMs count only what their Liberty
       states, and the activity comes from a run without cell delays)

Resets
------

Each domain has an active-low reset pin: ``core_rst_n``, ``rx_rst_n`` and
``ro_rst_n``. Each is asynchronous at the pin, passes a two-stage
synchronizer in its own domain and then acts as a synchronous reset, so its
clock must run while it is low. The core domain also synchronizes the rx and
ro reset pins, and the ro domain the core reset pin, so each side of a
crossing knows when the other is in reset. Each pin must be held low for at
least 200 ns, so that both sides of each crossing see it.

The design plan sets no order between the three resets. Any of them can be
asserted and released alone, and ``l0_busy`` stays high while any domain is
in reset. At power-up the chip holds all three low with the clocks running,
releases them, writes the configuration while run is clear, and then sets
run. ``l0_busy`` falls once the ring is contiguous, L + 8 crossings after the
links deliver valid words (L is the accept latency register, 100 at reset).

A reset of one domain alone does this:

- ``core_rst_n``: the core domain returns to its reset state, including the
  configuration (run clear). The receive buffers' read sides resynchronize,
  the output FIFO is emptied and a partly read event is cut off. ``l0_busy``
  is high from the third core edge after the pin falls until the ring is
  contiguous again and run is set. A register request held across the end of
  reset is acknowledged at the fourth core edge after the pin rises.
- ``rx_rst_n``: the receive buffers' write pointers return to 0 and no word
  is taken. The core side counts a gap, so ``l0_busy`` stays high until L + 8
  crossings have arrived after the reset.
- ``ro_rst_n``: the readout side returns to reset with ``ro_valid`` low. The
  output FIFO is emptied, and the stream restarts at the next event header.
  ``l0_busy`` is high during the reset.

No port accepts a transfer while the logic behind it is in reset. The cases
where a reset meets a request are listed in the interface notes (*Onyx-CLU
interface*, Where requests meet).

Register port
-------------

The register port is a four-phase request and acknowledge handshake on
``core_clk``, with a 16-bit word address and 32 bits of data each way. The
chip's controller holds ``cfg_req``, ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` until ``cfg_ack`` rises, two core edges after the request is
sampled, and then lowers ``cfg_req``. The controller must therefore run on
``core_clk`` within the budgets above. Bits 31 to 21 of ``cfg_wdata`` belong
to no register field and are not read.

The register map, the reset values and the rules for quasi-static registers
are in the interface notes (*Onyx-CLU interface*, Register port and
Registers) and are not repeated here.

Scan
----

The block has full scan with eight chains from ``scan_in[7:0]`` to
``scan_out[7:0]``, stitched by placement. A lockup latch
(sky130_fd_sc_hd__dlxtn_1) sits wherever a chain changes clock domain. The
flow stitches the chains on each placement. Run r21's placement (the RTL
of dbb352a, release 1.4) gave:

.. list-table:: Scan chains, run r21 (release 1.4)
   :header-rows: 1
   :widths: 10 15 15 60

   * - Chain
     - Flops
     - Lockup latches
     - Domains, in chain order
   * - 0
     - 2,095
     - 1
     - rx, then core
   * - 1 to 6
     - 2,095 each
     - 0
     - core
   * - 7
     - 2,096
     - 1
     - core, then ro

In all, 16,761 flops (release 1.3: 16,802, in chains of 2,100 and
2,101). The longest chain holds 2,096 flops.

**Shift.** ``scan_mode`` and ``scan_en`` are high and ``scan_clk`` runs at up
to 25 MHz. All three root muxes then select ``scan_clk``, and ``scan_en``
holds the three regional clock gates open through their test enable. Run r23's
final netlist passes the shift simulation through all eight chains.

**Capture.** Capture uses the functional clocks, one domain at a time:

1. Stop all clocks low.
2. Lower ``scan_en``, then ``scan_mode``.
3. Pulse the clock of one domain (``core_clk``, ``rx_clk`` or ``ro_clk``)
   once, and stop it low.
4. Raise ``scan_mode`` and ``scan_en`` again, and shift out.

Capturing one domain at a time keeps the crossings from being exercised at
an untimed phase, and the clock muxes switch only while both of their inputs
are low. Capture paths are timed by the func mode. In functional use
``scan_mode``, ``scan_en`` and ``scan_in`` are held low and ``scan_clk`` is
stopped.

Views
-----

``make views`` builds the hand-off views from the final routed database
into ``build/views``. They are build output and are not kept in the
repository.

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - View
     - Content
     - Corners
     - SRAM models
   * - GDS
     - Final layout with the SRAM layouts merged
     - none
     - not used
   * - LEF
     - Abstract: outline, signal pins on their edges and layers, ``VDD``
       and ``VSS`` as met5 pins, met1 to met4 blocked over the core
     - none
     - not used
   * - Liberty
     - func-mode timing model: setup and hold of the inputs and
       clock-to-output delays, all from the clock pins, so the insertion
       delay lies inside the arcs
     - ss_100C_1v60, ff_n40C_1v95
     - typical only, so every arc through an SRAM is an estimate
   * - Verilog netlist
     - Final gate-level netlist without the physical-only cells
     - none
     - not used
   * - Power-pin netlist
     - The same with ``VDD`` and ``VSS`` and the cells that chip-level LVS
       needs
     - none
     - not used
   * - SPEF
     - Extracted parasitics of the final database
     - max, nom, min (for ss, tt, ff)
     - not used
   * - SDC
     - ``constraints/func.sdc`` and ``constraints/shift.sdc`` as written for
       the routed block, with propagated clocks
     - func, shift
     - not used

The bus needs no arc from ``tp_in`` to ``tp_out`` in the Liberty views,
since both ends are registers. There is no tt Liberty view. Sign-off's
slacks on paths through an SRAM rest on the same typical models, read at
all corners with twice the cell derate, and are estimates as well.

Open items
----------

These items of run r23's own checks are open (``signoff/pending`` and
the run's record). Its sign-off ended SIGNOFF PASS with 28 checks passed;
the insertion window and the skew limit are the project's own checks, not
sign-off's.

.. list-table:: Open items, run r23
   :header-rows: 1
   :widths: 22 40 16 22

   * - Item
     - Figure
     - Target
     - Bearing on the chip
   * - Core clock insertion
     - 3.420 to 4.137 ns at ss (1.840 to 2.318 at tt, 1.207 to 1.542 at
       ff). The latest sinks are the two clock pins of ``u_hist0`` and the
       correlation branch.
     - 3.0 to 3.8 ns at ss
     - The chip's tree must match the measured figure (`Clocks`_).
   * - Core clock skew
     - 0.716 ns at ss (0.478 at tt, 0.335 at ff), from
       ``u_correlation/dout_register[136]`` at 3.420 ns to ``u_hist0``'s
       port-1 clock pin at 4.137 ns
     - 0.6 ns at ss
     - None outside the block: sign-off's slack check passes with the
       skew as built, and the port registers lie within 0.210 ns of their
       mean arrival (sign-off's clocks check).
   * - Cell count
     - 102,444 placed cells with taps and diodes (75,928 synthesized)
     - about 38,000
     - None. The die is fixed.

No pin is over any slew or capacitance limit (worst clock-pin slew
139.1 ps at tt against 150 ps).

Run r24, one clean build of the flow with the routed clock balance (not a
release), gave 3.516 to 4.150 ns at ss (1.876 to 2.345 at tt, 1.224 to
1.579 at ff) and skew 0.634 ns (0.470 at tt, 0.355 at ff); its latest
sinks are correlation leaves below ``clk_top_corr_5``, 0.089 ns later
than on the mend stage's result because the finish's antenna rounds re-laid the
correlation branch's ruled first trunk net at four times the resistance
(``signoff/pending`` and the run's record).

The flow from commit 188e7b9 on checks the ruled trunk nets after each of
the ECO's last detailed routes and gives the root mux the mux2_8 on the
routed database, from b75145b moves the top cell above the latest sink
toward its late loads, and from cbdc2dd balances the delay cells against
the rest of the tree. Replayed on r24's last timing round (trials t6 to
t8, run record r25, not signed off) they left the core clock at 3.446 to
4.000 ns at ss, skew 0.554 ns (t6), 3.446 to 3.942 ns, skew 0.497 ns (t7),
and 3.449 to 3.882 ns, skew 0.433 ns (t8), with the SRAMs' falling clock
edge 0.139 to 0.386 ns later than half a period after the rising one
(r24: 0.027 to 0.272 ns), and func setup at +0.381 ns at ss on an SRAM
read (an estimate, from an OpenSTA reading that gives sign-off's
+0.671 ns on r24's final database). A clean build of it has not been
made.

The other figures of the same sign-off, for reference:

.. list-table:: Sign-off, run r23
   :header-rows: 1
   :widths: 30 23 23 24

   * - Worst slack (ns)
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - func setup
     - +0.735
     - +2.976
     - +3.893
   * - func hold
     - +0.438
     - +0.242
     - +0.150
   * - shift setup
     - +6.945
     - +9.431
     - +10.662
   * - shift hold
     - +0.438
     - +0.242
     - +0.150

In the same run routing has no open or short, DRC (run without the density
check, the SRAMs as black boxes) and LVS are clean, and the antenna,
clocks and port-buffer checks pass. Slacks on paths through an SRAM are
estimates; the worst func setup path at every corner starts at
``u_derand``'s read port. Grid passes and the static drop is 0.319%.

The scan capture test (*Onyx-CLU verification*, Scan capture) passed on
run r23's final database: one capture per domain, every captured bit equal
to the netlist's own functional step, with the 160
``u_correlation/dout_register`` flops behind the history SRAMs' outputs
capturing unknown values, which checks nothing about them. No capture patterns with fault coverage exist.
