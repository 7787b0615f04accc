Onyx-CLU design plan
====================

Onyx-CLU is the crystal-level clusterer of one 5x5-crystal trigger tower. It
takes five digitizer links, keeps 128 crossings of samples, and on each
level-0 accept fits the pulse amplitudes of all 25 crystals over a window of
``FIT_WINDOW`` crossings (W, legal 6 to 10, set to 6) with a non-negative
least-squares update. It then finds 3x3 clusters and sends 64-bit cluster
records to the readout serializer. Four copies sit in the aggregator, stacked
north to south, so a neighbor tower's 192-bit trigger-primitive bus passes
through each copy.

The block is one flat sky130hd hard macro, ``onyx_clu``, signed off at 80 MHz
at ss_100C_1v60 with hold closed at ff_n40C_1v95. We keep it flat because
about 38,000 cells and eight SRAMs fit one placement run, and because the
insertion delay target and the regional gates balance more easily in one
clock tree than across partition boundaries.

Ports, registers and output words are specified in the interface notes
(``doc/interface.rst``). This document gives the function, the numbers behind
it and the physical plan.

Units
-----

The event path runs west to east.

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Clock
   * - ``rx_buffer`` (x5)
     - Elastic receive buffer of one link, 4 entries of 65 bits
     - rx write, core read
   * - ``ring_writer``
     - Writes each crossing into its link's history SRAM, aligns links by crossing ID, counts contiguous crossings
     - core
   * - ``accept_control``
     - Registers the accept, locates the window, drives ``l0_busy``, counts lost accepts, decodes the gate enables
     - core
   * - ``correlation``
     - Window read into the window buffer, pedestal subtraction, template correlation, writes both queues
     - core, gated
   * - ``fit_loader``
     - Reads one event's partial sums from the derandomizing queue into the lanes and sequences the sweeps
     - core, gated (fit)
   * - ``fit_lane`` (x5)
     - Amplitudes and partial sums of one crystal row, NNLS update
     - core, gated (fit)
   * - ``clusterer``
     - Time peaks, 3x3 local maxima, 3x3 energy sums
     - core, gated (cluster)
   * - ``output_formatter``
     - Header, cluster records, raw window and trailer into the output FIFO
     - core, gated (cluster)
   * - ``readout_port``
     - Output FIFO pointers and the valid/ready port
     - core write, ro read
   * - ``config_regs``
     - Register port, configuration, status and error bits
     - core
   * - ``tp_pipe``
     - The neighbor tower's bus, two register stages, never gated
     - core
   * - ``clock_reset``
     - Test clock muxes, regional gates, reset synchronizers
     - all

SRAMs, clock gates, clock muxes and synchronizers sit behind the wrappers
``sram_256x32``, ``sram_512x32``, ``clock_gate``, ``clock_mux`` and
``sync_bit``. No other module names a kit cell.

Memories
--------

================= ================================== ============================== ==============================
Instance          Macro                              Port 0 (read/write)            Port 1 (read)
================= ================================== ============================== ==============================
``u_hist0..4``    sky130_sram_1kbyte_1rw1r_32x256_8  ring writer, core              window read, correlation clock
``u_derand``      sky130_sram_2kbyte_1rw1r_32x512_8  correlation writes             fit loader reads
``u_rocopy``      sky130_sram_2kbyte_1rw1r_32x512_8  correlation writes raw window   output formatter reads
``u_outfifo``     sky130_sram_1kbyte_1rw1r_32x256_8  readout write side, core       readout read side, ro
================= ================================== ============================== ==============================

The macros latch address and controls on the rising edge and give read data
after the falling edge, so a read has half a cycle. Every ``dout`` reaches a
register through at most its select, and every address, data and control
pin is driven from a register. Only typical Liberty exists for the macros, so every timing
figure on their paths is an estimate.

Link words and the ring
-----------------------

Each link carries one 64-bit word per 25 ns crossing:

============ ==========================================================
Bits         Content
============ ==========================================================
11:0 + 12c   sample of crystal c of the link's row (c = 0 to 4), unsigned
62:60        crossing ID, the low three bits of the crossing number
63           odd parity: the XOR of all 64 bits is 1
============ ==========================================================

Link n carries crystal row n. ``rx_valid[n]`` marks a word in that rx cycle.

**Receive buffers.** Every rx edge outside rx reset writes one entry of each
buffer, holding the word and its ``rx_valid`` bit, whether or not the old
entry was read. All five buffers therefore advance together, and their
3-bit write pointers are one value. Link 0's Gray copy of it is synchronized
into the core domain by two stages, and that one synchronized pointer serves
all five read sides. The core side takes an entry from all five buffers at
once, when the synchronized pointer shows one, so entries of one rx edge stay
together. Separate synchronizers for the five could resolve one entry apart,
and the read pointers loaded from them would then stay apart.

The core side computes the lead (synchronized write pointer minus read
pointer, modulo 8) of each buffer. A lead of 3 or more is an overrun: the
overrun bits are set, and the read side resynchronizes. Resynchronizing
loads every read pointer from the synchronized write pointer, so the backlog
is discarded and reading restarts with the next word written. It also happens
in every core cycle in reset, and while the rx domain is in reset. This is how
a buffer that fell behind after a core reset catches up by itself.

The ring writer needs two core cycles per entry (two 32-bit SRAM writes), so
the core clock must run at least twice the rx clock. At exactly 2:1 the lead
stays at 0 to 2. With the rx clock 0.5% fast the lead grows by one entry
about every 200 crossings, and the overrun bit is set within a few hundred
crossings.

**Slots and alignment.** The ring writer keeps a reference crossing, advanced
by one for every entry taken: ``ref_slot`` (7 bits) and ``ref_id`` (3 bits).
After a gap (defined below), ``ref_id`` is loaded from link 0's ID in the
first entry whose link-0 word is valid, and ``ref_slot`` continues counting.
For link n's word with ID ``i``, the skew is ``delta = sext3(i - ref_id)``, a
value from -4 to 3. The word is written to slot ``ref_slot + delta`` (modulo
128) at addresses ``2 * slot`` (bits 31:0) and ``2 * slot + 1`` (bits 63:32)
of ``u_histn``. A skew outside -2 to 2 sets the link's skew bit. The word is
still written, so a skew of 3 early or late lands in the right slot. A skew of
4 cannot be told from -4 and lands 8 slots away, with the skew bit set.

**Gaps and continuity.** A gap is any of: a core reset, an rx reset, an
overrun or resynchronization, a link word with ``rx_valid`` low, or a link
whose crossing ID does not step by +1 per entry from its previous valid word
(that link's ID-gap bit is set). The ring writer counts entries taken since
the last gap (8 bits, saturating). The ring is contiguous when the count is at least
L + 8, where L is the accept latency register (reset value 100, legal 16 to
100). The ring writer signals every gap to the accept control, which keeps the
event's gap flag (Window checks).

**Parity.** The ring writer checks parity of each valid word and sets the
link's parity bit on an error. The stored bit is checked again when the window
is read (see the header's parity flag).

Accepts and the window
----------------------

``l0_accept`` names crossing T by ``l0_bcid[11:0]``. At exactly 2:1 the accept
of crossing T is expected while link 0's newest delivered word is T + L + 2.
It is found by crossing ID from T + L to T + L + 4 and flagged misaligned
otherwise. A faster core clock moves that range by up to one crossing
earlier.

**Service.** An accept is sampled at a core edge. It is served exactly when
``l0_busy`` is low at that edge, and ``l0_busy`` is then high from that edge
on. ``l0_busy`` is high while any of these hold:

- the core domain is in reset, or the rx or ro domain is (as seen through a
  synchronizer in the core domain)
- the run bit is clear
- the ring is not contiguous
- the window buffer holds a served event that has not been fully written to
  both queues
- four events are in flight (served, and their trailer not yet written into
  the output FIFO)

``l0_busy`` is registered. It changes at the edge after the one at which one
of its conditions changes, except that a served accept raises it at its own
edge.

An accept sampled while ``l0_busy`` is high is lost. Lost accepts are counted
(8 bits, saturating at 255) with the ``l0_bcid`` of the first one, and both
are reported in the header of the next served event, which carries the
overflow flag. The count then restarts. Accepts sampled while the core is in
reset are ignored and not counted.

**Lossless spacing.** With the ring contiguous, run set, no domain in reset
and at most three events in flight, an accept sampled 160 core cycles (80
crossings) or more after the previous served accept is always served. Four
events can be in flight. A steady stream is lossless at any spacing at or
above the event time (``event_cycles`` below). These bounds are what the
testbench holds the design to.

**Locating the window.** At a served accept, ``center = ref_slot - L`` with
the reference of the newest entry, and ``delta = sext3(l0_bcid[2:0] -
(ref_id - L))``. If ``delta`` lies in -2 to 2, the accepted crossing is in
slot ``center + delta``. Otherwise the event is flagged misaligned and
``center`` is used.

**Window.** Fit position k (0 to W - 1) stands for crossing T - 3 + k, so the
accepted crossing is position 3. The read window is the W + 3 crossings T - 3
to T + W - 1, which is 9 crossings at W = 6. Window sample index ``j`` (0 to
W + 2) is crossing T - 3 + j. The correlation unit reads all five history
SRAMs in parallel, two words a crossing, so the window takes 2(W + 3) cycles
(18 at W = 6). It starts within 8 cycles of the registered accept.

**Ring deadline.** The accepted crossing arrived about L + 2 crossings before
its accept, and the ring holds 128. At L = 100 the oldest window crossing is
overwritten 128 - 105 = 23 crossings (46 core cycles) after the accept, and
the read is over by cycle 30.

**Window checks.** While reading, the correlation unit compares the stored
crossing ID of every word with the ID expected for its window crossing, and
checks every stored parity bit. A mismatch sets the event's misaligned flag, a
parity error its parity flag. A gap counted at the serving edge or later, up
to the end of the window read, sets the event's gap flag.

Correlation
-----------

Samples ``s`` are 12-bit unsigned. With pedestal ``p`` (12-bit unsigned) of
the crystal, the pedestal-subtracted sample is ``d = s - p``, 13-bit signed.
The template taps ``h_t`` (t = 0 to 3) are 12-bit signed in units of 1/1024.
For each crystal and each position k:

.. code-block:: text

   acc = h_0 d[k] + h_1 d[k+1] + h_2 d[k+2] + h_3 d[k+3]      (exact)
   b_k = sat16((acc + 512) >> 10)

``>>`` is an arithmetic shift (floor division by 2^n) and ``sat16`` clamps to
-32768 to 32767. The window buffer holds 25 x (W + 3) samples of 12 bits in
flip-flops (2,700 bits at W = 6). It fills in 2(W + 3) cycles and drains into
the two queues.

**Derandomizing queue.** Event n owns slot ``n mod 4`` (words 128(n mod 4) to
128(n mod 4) + 127) of ``u_derand``. Word 0 and word 1 are the event's header
words (below). Partial sums follow from word 2, in the order
``q = 25k + 5r + c`` (position, row, column), two to a word: ``b[2m]`` in bits
15:0 and ``b[2m + 1]`` in bits 31:16 of word ``2 + m``. A missing last half is
zero. That is 2 + ceil(25W/2) words, 77 at W = 6 and 127 at W = 10.

**Readout copy.** Event n owns slot ``n mod 4`` of ``u_rocopy``. The raw
window is packed 12 bits a sample, in the order ``e = 25j + 5r + c`` (window
index, row, column). Sample e occupies bits 12e + 11 to 12e of a bit string
whose word w is bits 32w + 31 to 32w. The last word is padded with zeros.
That is ceil(75(W + 3)/8) words, 85 at W = 6 and 122 at W = 10.

We plan eight multiply-accumulates a cycle, so the 25W partial sums take
about 25W/2 cycles. Both queues take one word a cycle and drain in parallel.
The correlation unit finishes within 150 cycles of the accept at every legal
W (122 at W = 8 and 147 at W = 10 in simulation), inside the 160-cycle
lossless spacing.

Fit
---

For each crystal, with partial sums ``b_k`` and amplitudes ``a_k`` (16-bit
unsigned, all zero at the start of an event), four sweeps each update k = 0 to
W - 1 in order, every update using the newest values:

.. code-block:: text

   sum = sum over j = max(0, k-3) .. min(W-1, k+3) of  G_|k-j| * a_j   (exact)
   res = clamp(b_k - ((sum + 512) >> 10), -131072, 131071)
   a_k = clamp(a_k + ((res * C + 16384) >> 15), 0, 65535)

``G_0`` to ``G_3`` are the 16-bit signed Gram coefficients of the template in
units of 1/1024, and ``C`` is the 16-bit unsigned gain, ``round(2^25 / G_0)``.
Software computes both from the taps: ``G_m = round(sum_t h_t h_(t+m) /
1024)``. The hardware takes them as written.

Each lane holds one crystal row: 5 x W amplitudes and 5 x W partial sums. Its
five crystals are interleaved, so successive updates of one crystal are 20
cycles apart, which hides the pipeline of the update. Each lane has two
pipelined multipliers and an update takes 4 cycles of them (seven Gram
products and one gain product), so a sweep takes 20W cycles and the fit 80W
cycles, 480 at W = 6.

The fit loader reads the next event's partial sums from the derandomizing
queue into the lanes behind the last sweep, writing each ``b_k`` once the
last sweep has read it for the last time. The final amplitudes of position k
leave for the clusterer as the last sweep finishes them. The next event's first
sweep treats every amplitude it has not yet updated as zero, so it can follow
the last sweep at once without clearing the register file. The event time is
therefore set by the fit, 80W cycles (480 at W = 6) with events queued.

Clusterer
---------

Amplitude ``A[r][c][k]`` is a hit when it is above the hit threshold register
(strictly greater). A seed is a crystal and position with all of:

- 1 <= k <= W - 2, so both time neighbors exist. Positions 0 and W - 1 take
  part in the fit and in energy sums but never seed, so out-of-time pileup
  ahead of the window cannot make a cluster.
- a hit
- a peak in time: ``A[k] > A[k-1]`` and ``A[k] >= A[k+1]`` (of the same
  crystal), so the first position of a plateau wins
- a 3x3 local maximum at position k: greater than every neighbor that
  precedes it in raster order (index 5r + c), and at least equal to every
  neighbor that follows. Neighbors outside the tower are ignored.

The energy is the sum of the hit amplitudes of the 3x3 crystals inside the
tower at positions k - 1, k and k + 1, saturated at 65535. Bit
``3(dr + 1) + (dc + 1)`` of the hit pattern is set when crystal
(r + dr, c + dc) is inside the tower and has a hit at k - 1, k or k + 1.
Records leave in order of k, then r, then c. At most 9 seeds fit in one
position (no two seeds touch) and a crystal seeds at most every other
position, so an event has at most 9(W - 2) records, 36 at W = 6 and 72 at W = 10.

Event output
------------

Each served event writes into the output FIFO: header word 0, header word 1,
its cluster records (two words each), the raw window when its raw flag is set,
and the trailer. The word formats are in the interface notes. The event
number counts served events from 0 after a core reset, modulo 4096. The raw
flag is the control register's raw-enable bit as sampled at the accept.

A worst-case event at W = 10 is 2 + 144 + 122 + 1 = 269 words, so it can fill
the FIFO while the readout waits. At W = 6 it is 2 + 72 + 85 + 1 = 160 words, within the
256-word output FIFO. When the FIFO is full the formatter waits, the clusterer
and fit wait behind it, and ``l0_busy`` rises once four events are in flight.

Throughput
----------

The workload run prints ``FIGURE event_cycles N``: the mean number of core
cycles between successive event trailers while events are queued back to
back. The requirement is N <= 800. The window size is set, within 6 to 10, to
the value that comes nearest 38,000 placed cells while the figure stays within
800. At 80W cycles of fit every legal W meets it (800 at W = 10).

The first synthesis (``SYNTH_ARGS = -noabc``, macros counted as cells) gave
these counts before scan and placement:

===== =========== ======================= ==================
W     Cells       Cell area without SRAMs ``event_cycles``
===== =========== ======================= ==================
6     82,031      0.770 mm2               480
7     84,650      0.821 mm2               not run
8     87,809      0.873 mm2               640
9     90,128      0.925 mm2               not run
===== =========== ======================= ==================

Every legal window is more than twice the planned 38,000 cells, so the
smallest, W = 6, is the nearest, and the block is built at W = 6. We neither
pad nor cut function to reach the planned count.

**Cell count.** The estimate of about 38,000 placed cells does not hold for
this function on sky130hd. The frozen RTL at W = 6 synthesizes to 77,637
cells (0.755 mm2) with ABC's mapping and 85,849 (0.784 mm2) with
``-noabc``, and places to 90,035 and 98,508 cells without taps (run r08 and
its mapping trial, ``runs/r08_mapping.rst``). Both met setup at placement
by the same margin (+1.87 and +1.77 ns at ss in core_clk by placement
estimate), so the flow now uses ABC's mapping. Routed with it (run r10),
the final database holds 107,117 placed cells with taps, antenna diodes,
hold buffers and the ECO's repeaters. The cells go as follows in the ABC
netlist:

===================== ====== ====== =========== ======== ==================
Unit                  Cells  Flops  Arithmetic  Buffers  Other logic
===================== ====== ====== =========== ======== ==================
fit lanes (five)      28,602  6,245       2,415    3,514 16,428
correlation           25,665  4,171         921    3,655 16,918
clusterer             10,543  2,666         215    1,856  5,806
receive buffers (5)    3,580  1,370           5      310  1,895
configuration          3,563    590           0      400  2,573
ring writer            2,590    592         378      289  1,331
the rest               3,094  1,171          80      381  1,462
===================== ====== ====== =========== ======== ==================

Flops are 16,805. In the fit lanes they are mostly the partial sums of the
Booth multipliers (2,400) and the sample rings (2,160), in the correlation
unit the sample file (1,500) and the flattened window (1,224), and in the
clusterer the amplitude store (2,384). The arithmetic column counts full
and half adders, XOR and majority cells. The other logic was not broken
down further; ABC maps selects to AND-OR cells, and the whole netlist has
only 21 ``mux2`` cells.
A realistic estimate for this function is therefore about 90,000
placed cells before the clock tree and timing repairs, and 100,000 or more
on the routed database with the tree, hold buffers and antenna diodes.

Clocks, resets and modes
------------------------

============ ========== ======= ==================== ===============================================
Clock        Port       Period  Setup uncertainty    Drives
============ ========== ======= ==================== ===============================================
core_clk     east       12.5 ns 0.4 ns               everything not listed below
rx_clk       west       25 ns   0.8 ns               write side of the receive buffers
ro_clk       east       20 ns   0.6 ns               read side of the readout port, port 1 of u_outfifo
scan_clk     east       40 ns   1.2 ns               every register in scan shift
============ ========== ======= ==================== ===============================================

The four clocks are mutually asynchronous, and hold uncertainty is 50 ps
everywhere. The core clock must be at least twice the rx clock. Each
functional clock passes a test clock mux at its root, which selects
``scan_clk`` while ``scan_mode`` is high.

**Resets.** Each domain has an active-low reset pin (``core_rst_n``,
``rx_rst_n``, ``ro_rst_n``). It is asynchronous at the pin, passes a
two-stage synchronizer in its own domain, and then acts as a synchronous
reset. The core domain also synchronizes the rx and ro reset pins, and the ro
domain the core reset pin, so each side of a crossing knows when the other is
in reset. A reset of one domain alone does this:

- core: everything in the core domain returns to its reset state, including
  the configuration (run clear). The receive buffers' read sides
  resynchronize. The output FIFO is emptied: its write pointer returns to 0,
  and the ro side, seeing the core in reset, holds its read pointer at 0 with
  ``ro_valid`` low. A partly read event is cut off. ``l0_busy`` is high from
  the third core edge after the pin falls until the ring is contiguous again
  and software has set run.
- rx: the write pointers return to 0 and no word is taken. The core side
  resynchronizes and counts a gap, so ``l0_busy`` stays high until L + 8
  crossings have arrived after the reset.
- ro: the read side returns to its reset state with ``ro_valid`` low. The
  core side empties the output FIFO, and the formatter discards the words of
  every event until the end of the event it is writing when the ro domain
  leaves reset, so the stream restarts at a header. Discarded events still
  free their slots. ``l0_busy`` is high during the reset.

Each reset pin must be held low for at least 200 ns, so that both sides of
every crossing see it. No port accepts a transfer while the logic behind it is
in reset: no register
access is acknowledged, no accept is served or counted, no link word is taken
and ``ro_valid`` is low.

**Regional gates.** Three ``sky130_fd_sc_hd__sdlclkp`` gates, behind the
``clock_gate`` wrapper, clock the correlation unit, the fit (loader and
lanes), and the clusterer with the output formatter. Their test enable is
``scan_en``. Each enable register sits beside its gate, is set in reset and
is decoded in one cycle from registered state:

- correlation: a served event has not finished its correlation
- fit: an event waits in the derandomizing queue, or the fit is busy
- cluster: the fit is handing amplitudes over, or the clusterer or formatter
  is busy

Signals between regions are levels held in registers (counters and flags),
never single-cycle pulses into a gated region, so a stopped region misses
nothing. The synchronized core reset is ORed into every enable, so gated
regions are clocked throughout reset.

The enables are timed without any exception. The func SDC's exceptions are
the clock-to-clock bounds between core_clk and the rx and ro clocks, the
bounds from the reset and test input ports and the bound to the scan
outputs; each enable runs from a core_clk register to a gate's enable pin,
so none of them applies. The own check ``gate_enable`` reports the setup
slack into each enable pin at ss with sign-off's extraction and fails
unless the path is timed in the core_clk group (an exception would move it
to another group or drop it). Run r08: +7.680 ns (cluster), +7.207 ns
(correlation) and +7.572 ns (fit).

**Configuration writes.** Pedestals, template, Gram coefficients, gain,
threshold and accept latency are written only while the run bit is clear and
no event is in flight (the idle status bit). A write to them at any other time
is not applied and sets the write-error bit. Clearing run therefore lets every
event in flight finish with the coefficients it started with.

**Scan.** Full scan with 8 chains (``scan_in[7:0]`` to ``scan_out[7:0]``),
stitched by placement, with a lockup latch wherever a chain changes clock
domain, and no chain ending on the first stage of a synchronizer. Shift runs
with ``scan_mode`` and ``scan_en`` high on ``scan_clk``. Capture uses the
functional clocks: the tester stops every clock low, lowers ``scan_en`` and
then ``scan_mode``, pulses one domain's clock once, stops it low, and raises
``scan_mode`` and ``scan_en`` again before shifting out. One domain is
captured at a time, so no crossing is exercised at an untimed phase, and the
clock muxes switch only while both inputs are low.

The stitcher puts each ``scan_in`` port on the first scan pin of its chain
and each ``scan_out`` port on the last flop's output net; the tree stage
then gives a port a buf_4 of its own where sign-off would otherwise find it
on logic with no buffer between (``scan_in`` since run r04; ``scan_out``
since run r11, where ``scan_out[7]`` shared the net of the ro-domain reset
synchronizer with an inverter).

Floorplan
---------

The outline is a 3:2 rectangle, wider east to west. Utilization is
standard-cell area plus macro area over core area, as the placer counts it.
The eight macros cover 1,713,352 um2 (six 479.78 x 397.5, the five
history SRAMs and ``u_outfifo``, and two 683.1 x 416.54, ``u_derand`` and
``u_rocopy``). The core area
was sized as ``(macro area + cell area) / 0.46``, with the cell area taken
from the synthesis of the frozen RTL with scan flops, and the outline was
then fixed (RTL freeze and die area).

- The macros stand in two rows, 40 um inside the north and south core edges.
  The north row holds ``u_hist0``, ``u_hist1``, ``u_hist2`` and ``u_derand``,
  the south row ``u_hist3``, ``u_hist4``, ``u_rocopy`` and ``u_outfifo``,
  west to east, 60 um apart, both starting at the west core edge.
- Each macro is turned (R0 in the north row, MX in the south row) so that its
  port-0 pins face the logic band. The port-1 signals run along the edge
  channel and down the gaps between macros.
- The logic band between the rows takes the rest. Receive buffers sit by the
  west pins, the ring writer and correlation under the history SRAMs, the fit
  lanes across the middle, and the clusterer, formatter, register port and
  readout east of the macro rows.
- The trigger-primitive bus runs in a macro-free column 250 um wide inside
  the east edge. ``tp_in`` pins are on the north edge and ``tp_out`` pins on
  the south edge at the same x, alternating met2 and met4. Stage 1 sits under
  the north pins and stage 2 above the south pins.
- Macros have 10 um halos, and soft blockages keep standard cells out of the
  gaps between macros.
- Link pins (``rx_*``) are on the west edge. Clock, accept, register port,
  readout and test pins are on the east edge, with ``core_clk`` at its
  middle.

RTL freeze and die area
-----------------------

The RTL is frozen at commit dbb352a, which repaired the receive buffers'
pointer crossing, the STATUS in-flight count and the gap flag (design review
rows 44 to 46). A later RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message and in the design
review.

The outline was sized at the first freeze (commit 35e2ad2). The figures
below come from the flow's synthesis of that RTL at W = 6 (run r04;
``build/flow/reports/.../synth_stat.txt`` and the database
``1_synth.odb``):

- 85,849 standard cells of 784,407 um2, of which 16,802 flip-flops, plus the
  eight SRAMs. The flops are 4,346 ``dfxtp_1`` and 12,456 ``edfxtp_1``
  (with enable). Every flop then takes its scan twin (``sdfxtp_1`` and
  ``sedfxbp_1``), which brings the cell area to 920,691 um2 before
  placement.
- Macro area 1,713,352 um2 (six 1 kbyte and two 2 kbyte SRAMs, by their LEF
  outlines).
- Core area A = (920,691 + 1,713,352) / 0.46 = 5,726,180 um2.
- The die is 3:2 and the core sits 22 sites (10.12 um) inside the east and
  west die edges and 4 rows (10.88 um) inside the north and south ones. With
  die height h, (1.5 h - 20.24)(h - 21.76) = A gives h = 1,971.46 um and a
  die width of 2,957.19 um. The core is then rounded to whole sites and rows:
  2,937.10 x 1,950.24 um (5,728,100 um2), so the die is 2,957.34 x 1,972.00
  um (5.832 mm2), and utilization at the floorplan is 46.0%.

This outline is fixed at RTL freeze and is the specification's die-area
goal (at most 5,832,000 um2). ``flow/floorplan.py`` writes the 2,957.34 x
1,972.00 um die in every run, whatever the netlist, and places the macro rows
and pins inside it. ``scripts/check_floorplan.py`` holds the die to exactly
that outline and the utilization at the floorplan to 45 to 47%, so a netlist
whose area moves the utilization out of that band fails the check rather
than moving the outline.

Clock trunk
-----------

The ``core_clk`` pin stays at the middle of the east edge, and ``scan_clk``
beside it. The three regional gates stand beside the root mux, so the mux
drives their clock pins and one clkbuf_16, the root buffer of the ungated
branches. Each gate drives a trunk inverter (clkinv_16) and its wire to its
region, and the root buffer drives the trunk inverters of the ungated
branches:

- three ungated taps (east, middle and west hubs, about 400, 1,300 and
  2,500 um west of the east core edge), which take the ungated registers
  nearest to them
- two bus taps, for the north and south stages in the bus column

The register that drives each gate's enable stands beside its gate.

Every stage of the trunk and of the trees is a clkinv_16, the fastest
clock cell of the kit for its load: at ss_100C_1v60 with a 0.2 ns input
edge it takes 0.28 ns into 0.2 pF and 0.36 ns into 0.3 pF, where a
clkbuf_16 takes 0.49 and 0.60 ns (Stage budget). Until trial t1 the trunk
repeaters and hubs were clkbuf_16, each 0.49 to 0.63 ns on r17's latest
paths. The leaf and end cells are chosen so that every sink and gate clock
pin sees an even number of inversions from the root mux, which the clock
report checks.

- **Trunk.** A trunk takes one inverting stage for each started 1,000 um
  (``STAGE_SPACING``, at least one, Manhattan distance) from its trunk
  cell to the centre of its tree's sinks. The last stage is the hubs: the
  top cells are grouped three at a time by position, and each group takes
  a hub clkinv_16 at its middle. The other stages are clkinv_16 repeaters
  evenly along the way, so that no trunk wire is longer than 1,000 um.
  Routed on the ``clock_trunk`` rule, a trunk net carried 0.18 to 0.19 pF
  over about 800 um in run r17 (sign-off's extraction at ss), so a stage
  loads its driver with about 0.25 pF. The count of stages sets the
  polarity of the leaves.
- **Trees.** Each tree is cut by recursive bisection: at most 20 sinks
  within 120 um to a leaf cell, then at most 18 leaves within 700 um to a
  level-2 cell, then groups of four by position, until nine top cells or
  fewer are left. The leaf is a clkbuf_16 (0.008 pF) or a clkinv_8
  (0.022 pF), whichever makes the count of inversions even. Where that is
  a clkinv_8, the tree is cut again with at most 10 leaves within 500 um to
  a level-2 cell, and the leaf is chosen again from the new level count,
  so every tree has a legal leaf.
- **Side branches.** Each SRAM clock pin, and the far sinks in each 400 um
  square (at most 16, registers more than 100 um outside the box of the
  middle 99% of their tree), leave the tree. A side root clkinv_8 on the
  trunk cell's output, behind the gate, feeds one side clkinv_16 for every four
  groups; each group's long wire starts at a clkinv_16 (the branch's
  named cell, ``clk_side_NAME_N``), is repeated by clkinv_16 cells no more
  than 1,000 um apart, and ends at a cell at the group's middle (clkbuf_4
  or clkinv_4 for an SRAM pin, clkbuf_16 or clkinv_8 for registers, by
  polarity). Fed from the root, the side branches arrive before their
  trees (3.1 to 3.4 ns at ss in trial t8b) and are padded up to them; fed
  from the first top cell as before, the correlation tree's side branches
  were the latest sinks of the block (4.96 ns in r17's tree stage).

The trunk nets take the ``clock_trunk`` rule (met3 and met4 at double
width and spacing). The side-branch and long-wire nets took it too until
run r19, whose global route took the rule off seven of them by the south
macro row's edge over an hour (``GRT-0273``) and whose antenna repair
then stopped with ``GRT-0183``; without the rule on the side nets the same
tree-stage database routed globally with no overflow in 29 s.

The latest branch takes no padding. Delay cells in front of each other
trunk inverter and side branch bring its latest sink to 0.05 to 0.15 ns
before the latest branch's, and delay cells in front of a leaf cell that
ends more than 0.25 ns early trim it. Delay cells between the mux and the gates and
root buffer would lift every sink together if the latest sink were more
than 0.15 ns before the 3.5 ns target. About 88% of the core registers sit
behind the three gates, against the 60% required.

**Runs r04 to r07.** Run r04 put a clkbuf_16 at each hub in series and let
the tree builder make the leaf trees; run r05 gave each hub and gate a trunk
wire of its own, put each gate in its region with a clkbuf_16 after it, built
its own bisection trees (four levels below that buffer) and padded every
branch to the latest branch's middle. By placement estimate at
ss_100C_1v60, every core sink arrived at 6.50 to 6.91 ns in r04 and at 4.18
to 4.66 ns in r05. Routed (run r07, sign-off's extraction), the sinks
arrive at 4.19 to 5.19 ns with a skew of 1.00 ns.

Stage budget
~~~~~~~~~~~~

The target is 3.5 ns for the latest sink at ss_100C_1v60 with skew within
0.35 ns, so that every sink lies in about 3.15 to 3.5 ns against the 3.0
to 3.8 ns window and the 0.6 ns limit. Arrivals here are late rising
arrivals with the func SDC (buf_4 port driver, late derate 1.05), as the
clock report reads them.

**Cells.** One cell driving a lumped load in OpenSTA with the kit's
Liberty, driven by a clkbuf_16 (input edge about 0.22 ns at ss and 0.1 ns
at ff; delay / output edge, ns):

============= ============= ============= ============= =============
Load (pF)     0.1           0.2           0.3           0.4
============= ============= ============= ============= =============
clkinv_16 ss  0.205 / 0.132 0.283 / 0.223 0.358 / 0.321 0.433 / 0.422
clkbuf_16 ss  0.386 / 0.181 0.494 / 0.321 0.597 / 0.465 0.700 / 0.608
clkinv_8 ss   0.257 / 0.198 0.387 / 0.367 0.515 / 0.543 0.643 / 0.719
clkinv_16 ff  0.075 / 0.061 0.110 / 0.107 0.143 / 0.156 0.177 / 0.205
clkbuf_16 ff  0.149 / 0.061 0.182 / 0.103 0.258 / 0.243 0.310 / 0.319
============= ============= ============= ============= =============

Input capacitance is 0.041 pF for a clkinv_16, 0.022 pF for a clkinv_8 and
0.008 pF for a clkbuf_16. A clkbuf_16 is two inverters with a small first
one, so as a repeater it costs 0.2 ns more than a clkinv_16 at every load
that a trunk stage sees, and an inverter pair in its place costs as much
as the clkbuf_16. Every repeater and hub is therefore a single clkinv_16
and the polarity is set at the leaves.

**Run r17 as routed.** Its latest sink (``u_clusterer/amplitude[538]``,
5.029 ns) is a cluster-branch register padded up to the correlation tree.
Stage by stage at ss, from the output of the cell before, on sign-off's
extraction of the final database against the tree stage's placement
estimate:

================================================ ========= ========= =======
Stage (r17, cluster branch)                      Tree      Routed    Drift
================================================ ========= ========= =======
port and root mux (mux2_4, four loads)           0.428     0.417     -0.011
cluster gate (sdlclkp_4)                         0.364     0.374     +0.010
three delay cells (padding)                      1.481     1.551     +0.070
trunk inverter (clkinv_16, 0.13 to 0.15 pF)      0.196     0.175     -0.021
repeater (clkbuf_16, 0.12 to 0.15 pF)            0.443     0.438     -0.005
hub (clkbuf_16, 0.28 to 0.30 pF)                 0.556     0.536     -0.020
top cell (clkinv_16, five loads, 0.35 to 0.39)   0.432     0.443     +0.011
level 2 (clkinv_16, 12 leaves)                   0.322     0.360     +0.038
two leaf trim cells                              0.597     0.602     +0.005
leaf (clkinv_8, 20 sinks) and sink pin           0.133     0.135     +0.002
sink                                             **4.948** **5.029** +0.081
================================================ ========= ========= =======

The correlation tree's latest sink carries no branch padding, and its
stages drift more: trunk stages -0.015 to +0.033 ns (the ruled nets stay on
met3 and met4), the hub +0.008, the top cell +0.019, its level 3 +0.074
and level 2 +0.036 ns (tree nets on met1 to met3 with wider spread), 4.861
to 5.028 ns in all (+0.167). We budget +0.10 ns at the top for the
routed drift of the new structure, whose trunk is the same kind of net and
whose upper tree levels are lighter.

**New structure at the tree stage.** Trial t17 (the committed scripts,
the flow's tree stage on run r17's placement) puts the latest sink of each
trunk branch, before padding, at:

=================== ========== ======== ============================= ============
Branch              Sinks      Trunk    Cells after the gate or root  Latest
=================== ========== ======== ============================= ============
correlation gate    4,167      2.1 mm   3 trunk, hub, 3 tree levels   3.789
west tap            639        2.7 mm   3 trunk, hub, 3 tree levels   3.508
fit gate            6,482      0.8 mm   1 trunk, hub, 3 tree levels   3.321
cluster gate        2,751      1.2 mm   2 trunk, hub, 3 tree levels   2.953
middle tap          652        1.2 mm   2 trunk, hub, 2 tree levels   2.917
east and bus taps   158 to 192 0.3 to 1 1 trunk, hub, 2 or 3 levels   2.14 to 2.68
side branches (16)  1 to 4     at root  long wires from the root      3.1 to 3.4
=================== ========== ======== ============================= ============

The correlation path, stage by stage (ss, placement estimate):

=============================================== ========== ============
Stage (trial t17, correlation branch)           Load (pF)  Delay (ns)
=============================================== ========== ============
port and root mux                               0.031      0.460
correlation gate (sdlclkp_4)                    0.048      0.514
trunk cell and two repeaters (clkinv_16)        0.19-0.33  0.988
hub (clkinv_16, three top cells)                0.364      0.486
top cell (clkinv_16, four level-2 cells)        0.304      0.457
level 2 (clkinv_16, 18 leaves)                  0.342      0.446
leaf (clkbuf_16, 20 sinks) and sink pin         0.075      0.439
sink                                                       **3.789**
=============================================== ========== ============

After padding the sinks span 3.488 to 3.809 ns at ss (``FLW-0945``; the
clock report reads 3.479 to 3.809 ns, skew 0.330 ns; 705 delay cells),
1.12 ns earlier at the top than r17's tree stage (4.655 to 4.926 ns,
1,501 delay cells). With the routed drift the latest sink comes
to about 3.91 to 3.98 ns, still above the window. The trials, one designed
change each, are in the run record of trials t0 to t17.

**Routed (run r20).** Run r20 routed this structure, with the routing
rule on the trunk nets only, and signed it off. With sign-off's
extraction every core sink arrives at 3.366 to 3.911 ns at ss, skew
0.545 ns. On the latest path of each trunk branch the drift from the tree
stage was -0.055 to +0.067 ns for trunk cells and repeaters, up to
+0.053 ns for hubs, -0.030 to +0.022 ns for top cells and up to +0.072 ns
for level-2 cells, and +0.004 to +0.151 ns at the sinks of the five
longest trunks (correlation +0.127 ns, against the +0.10 ns budgeted).
The latest sinks are the correlation branch (3.906 ns) and the port-0
clock pins of ``u_hist1`` and ``u_hist0`` (3.911 and 3.875 ns), each
alone on a side branch whose long wires have no routing rule; those two
came 0.28 to 0.39 ns later than at the tree stage. The window's top is
missed by 0.111 ns.

**Routed (run r23, RTL of dbb352a).** The same scripts on the placement
of the RTL frozen at dbb352a put the sinks at 3.546 to 3.893 ns at the
tree stage (run r21), and routed, with the ECO and its mend stage, at
3.420 to 4.137 ns at ss with sign-off's extraction, skew 0.716 ns. The
ECO's routes left the clock nets' wire within 0.3% of the base route's,
so the later and wider arrivals come with the new placement and its tree.
The latest sinks are the two clock pins of ``u_hist0`` (4.137 and
4.072 ns, each alone on a side branch) and the correlation branch (up to
4.097 ns, from 3.420 ns); the window's top is missed by 0.337 ns and the
skew limit by 0.116 ns.

**Balanced on the routed database (run r24, RTL of dbb352a).** The ECO's
mend stage now balances the core clock on the extraction of the last
timing round by cell sizes (``flow/clock_balance.tcl``): leaves with few
flops take smaller clock buffers, which take up to a quarter of the load off
the level-2 cells above them; the balancing delay cells in front of the
latest sinks take faster sizes or are taken out; and the earliest sinks are
raised, mostly by smaller level-2 cells and clock delay buffers on the
one-flop leaves, to the latest less 0.52 ns. In the clean run r24 (the
same placement and tree as r21) it took the sinks from 3.418 to 4.097 ns
to a reckoned 3.467 to 4.006 ns at ss, and the stage's routed result read
3.467 to 4.052 ns (skew 0.585 ns, the flow's extraction). The finished
database reads 3.516 to 4.150 ns with sign-off's extraction, skew
0.634 ns: the finish's antenna rounds, which lay every ruled net anew
before each detailed route, routed the correlation branch's first trunk
net (``clk_trunk_corr_net``, about 770 um) at 1,355 instead of 321 ohm,
and all 4,164 correlation sinks came 0.089 ns later.
The window's top is missed by 0.350 ns and the skew limit by 0.034 ns.

**Ruled nets checked, root mux sized (trial t6, not yet a clean run).**
The mend and finish stages now check each net with the clock routing rule
after every detailed route and lay anew a net that came out open or with
over 100 um more wire on the thin layers than on the stage's input
(``flow/ruled_nets.tcl``, design review row 50), and the clock balance
first gives the root mux the mux2_8 on the routed database (row 51), which
brings every core sink's rising edge 0.077 ns earlier and its falling edge
0.037 ns later; the floor of its third pass is now the latest less
0.48 ns. Replayed on r24's last timing round (trial t6, run record r25)
the mend stage and finish left the sinks at 3.446 to 4.000 ns at ss, skew
0.554 ns, with the flow's extraction, which reads r24's final database at
sign-off's figures; the finish's three re-lays kept the correlation
trunk's first net on met3 and met4. The window's top is missed by
0.200 ns. The latest sinks hang below ``clk_top_corr_5``, whose net drives
four level-2 cells over 714 um; a twin of that cell on the routed
database (trials t4 and t5) halved the net but slowed the hub net above
it for every sibling top cell, so the latest sink came later.

**Top cell moved toward its late loads (trial t7).** The mend stage now
moves the top cell above the latest reckoned sink to the middle of those
of its loads whose latest sink lies within 0.10 ns of its own (row 52):
``clk_top_corr_5`` to the middle of ``clk_leaf_corr_l2_21`` and ``_l2_20``,
about 160 um west, nearer its hub as well. Replayed as t6, the
correlation branch ends at 3.782 ns and the core clock reads 3.446 to
3.942 ns at ss, skew 0.497 ns; every trunk branch ends by 3.823 ns, and
the latest sinks are the SRAM clock pins at the ends of side branches
(``u_hist0`` port 1 at 3.942 ns, behind the balancing delay cell
``clk_delay_2131357``, and two others at 3.88 to 3.89 ns). The window's
top is missed by 0.142 ns. The balance's second pass chose its reference
on the correlation branch before the move; leaving that top cell's sinks
out of the reference (trial t8) made ``clk_delay_2131357`` a clkbuf_4 and
took out ``clk_delay_3531371``, and the core clock reads 3.449 to
3.882 ns at ss, skew 0.433 ns, with the side branches ``clk_side_corr_8``
(3.882 ns) and ``clk_side_corr_6`` (3.855 ns) and the middle trunk
(3.825 ns) latest. The window's top is missed by 0.082 ns.

**What is left.** The correlation path has seven cells after its gate.
Two of them only cross the 2.1 mm from the root to the correlation unit
(0.29 to 0.31 ns each), and the other five each carry 0.30 to 0.36 pF, of
which a third to a half is wire, at 0.39 to 0.49 ns. The leaves are
clkbuf_16 at 0.44 ns behind a 0.35 ns edge, because their polarity is set
by the level count; clkinv_8 leaves take 0.26 ns but allow only 10 leaves
to a level-2 cell and so added a level in trials t9 and t11. Reaching
3.5 ns needs one stage fewer on this path or lighter upper levels without
another level, which the bisection trees have not given. A single stage
for the trunk's last 1 mm and the top cells (trial t15b) carried 0.90 pF
and slewed 0.88 ns, over the limit.

**Lower bound.** We count the fewest cells that the distance and the
sink count need on the correlation path, each at the best delay measured
for its kind on the built paths at ss. The port and the frozen root mux
take 0.46 ns, the correlation gate into a clkinv_16 0.51 ns. The 2.1 mm to
the unit takes two stages at 0.29 ns (a single stage carried 0.9 pF in
trial t15b). The unit's 4,167 registers need at least 209 leaves (fanout
20), and the largest fanouts that stayed within the slew limit were three
top cells to a hub, four level-2 cells to a top cell and 18 leaves to a
level-2 cell (216 leaves), three levels at 0.42 to 0.45 ns. A clkinv_8
leaf takes 0.26 ns and a clkbuf_16 leaf 0.44 ns. That is 3.07 to 3.34 ns,
so the window is open to this outline and kit, by 0.46 to 0.73 ns. A first
figure of 2.9 ns, with three stages of 0.7 pF at 0.68 ns each, did not
hold: timed with each stage's own input edge those take 0.84 to 0.87 ns
(design review row 31).

**Macro rows against the bus column (budget).** Each macro row spans
2,302.44 um from 40 um inside the west core edge and ends at x =
2,352.58 um, 344.6 um short of the bus column (x = 2,697.22 um). Placed
so that each row ends one 60 um channel west of the column, every macro
moves 284.28 um east (the rows start at x = 334.42 um), the order, the
orientations, the 60 um gaps, the outline, the pins and the utilization
stay, and the free strip (324.3 um wide) lies at the west edge beside the
link pins. What the budget expects, from run r17's placement (register
positions of ``3_place.odb``) and trial t17's tree stage, before any
trial:

- Correlation trunk. The unit's 4,171 registers lie at x = 357 to
  1,629 um (5th to 95th percentile, mean 862) under the history SRAMs,
  whose port-1 reads they take. Moved with the SRAMs, the trunk from the
  root to the centre of its sinks comes to about 1,786 um from 2,070
  (``FLW-0939``, Manhattan), two stages by the one-stage-for-each-started
  1,000 um rule where it took three. One clkinv_16 repeater goes (0.29 to
  0.39 ns). The top cells' input then sees three inversions, not four, so
  with three tree levels the leaves invert: clkinv_8 at about 0.26 ns in
  place of clkbuf_16 at 0.44 ns. The tree cut already allows that: for
  clkinv_8 leaves it takes 10 leaves within 500 um to a level-2 cell
  (209 leaves, 21 level-2 cells, 6 top cells, still three levels), and a
  level-2 cell then carries about 0.22 pF of leaf pins and 0.08 pF of
  wire, 0.40 to 0.45 ns as in trial t17. Two trunk wires of about 900 um
  carry 0.25 to 0.30 pF each, 0.30 to 0.34 ns a stage. The correlation
  branch's latest sink comes to about 3.25 to 3.40 ns at ss on the
  placement estimate, from 3.789.
- West tap (639 registers: the ring writer and the core sides of the
  receive buffers, 2,655 um from the root). The receive buffers stay at
  the link pins; the ring writer (592 registers at x = 120 to 342 um on
  r17) writes port 0 of the history SRAMs and may follow them east, but
  not by 655 um, so the tap keeps three stages and its 3.51 ns, and it
  becomes the latest branch.
- Fit gate (0.8 mm, one stage, 3.32 ns), cluster gate and middle tap (1.2
  mm, two stages, 2.92 to 2.95 ns): their sinks lie east of the history
  SRAMs and move little; they are padded to the latest branch.
- Side branches (SRAM clock pins and far registers, 3.1 to 3.4 ns): every
  SRAM clock pin comes 284 um nearer the root, so their long wires are
  shorter and they are padded, not limiting.
- Block. The latest sink at the tree stage is then the west tap's, about
  3.5 ns, and with the routed drift budgeted above (+0.10 ns) about 3.6 ns
  at ss: inside the 3.0 to 3.8 ns window, which the current rows miss by
  0.1 to 0.2 ns. The skew follows the padding (0.33 ns in trial t17).
- Half-cycle SRAM reads, the block's worst setup paths (r17: +1.064 ns at
  ss, ``u_rocopy`` into ``u_formatter``; typical SRAM views, an estimate).
  Each read register follows its SRAM; the formatter (x = 1,708 to
  2,168 um on r17) lies east of ``u_rocopy`` (1,130 to 1,813 um), which
  moves towards it. No read is expected to lose more than placement
  noise.
- Receive buffers to the ring writer. These are rx_clk to core_clk
  crossings under a 12.5 ns maximum delay, and the ring writer's path to
  port 0 of ``u_hist0`` and ``u_hist3`` grows by up to 284 um (about
  0.15 to 0.25 ns of buffered wire at ss); they have several ns to
  spare.
- Derandomizer to the fit lanes. ``u_derand`` moves from x = 1,669 to
  2,353 um to 1,954 to 2,637 um, nearer the lanes (x = 1,072 to 2,910 um)
  on average; the loader (x = 1,866 to 2,264 um) follows it.
- East logic by the bus column. On r17 the readout (x = 2,044 to
  2,835 um, y about 290 um) and parts of lanes 0, 2 and 3 and the
  configuration registers use the 345 um east of the rows; that strip
  becomes the 60 um channel, and they move into the logic band between
  the rows, whose east end carries the lanes, clusterer, formatter,
  configuration and readout. The band is 1,037 um tall at ``u_derand``
  and ``u_rocopy`` and holds standard cells at about 28% of its free area
  on average (1.119 mm2 in 4.02 mm2), so a local density of 50 to 60% at
  the east end is expected, not overflow. The trial's congestion map is
  the test.
- Port-1 routing. ``u_derand`` (fit loader) and ``u_outfifo`` (readout,
  ro_clk) bring about 45 port-1 signals each to their edge channel; those
  now reach the band down the east channel or the gap to their west
  neighbour, 60 um each, with about 130 met2 and 65 met4 tracks, as the
  gaps between history SRAMs do for five SRAMs today. ``u_hist0`` and
  ``u_hist3`` gain the 324 um west strip. In run r04 the only global-route
  overflow was on the top edge of ``u_derand`` where its port-1 pins meet
  the edge channel; that edge stays 40 um from the core edge.
- Row ends. The east channel abuts the bus column, where 192 bus bits run
  north to south on met2 and met4 and the two bus stages sit under their
  pins; the channel is not covered by a soft blockage (those cover only
  the gaps between macros), so the placer may put logic in it.

The budget said the move would gain about 0.3 to 0.5 ns on the
correlation branch and leave the west tap as the limit at about 3.5 ns,
so the trial was run (trial fp1, in the run record of trials fp1 and u1 to u4). A review of the
budget (design review rows 36 to 42) found before the trial that the
stage rule reads the distance to the middle of the sinks (2,194 um on
r17, not 2,070), so the registers must move 195 um east to lose a stage,
that the clkinv_8 cut would then give the correlation tree four levels
and clkbuf_16 leaves again, and that the correlation path drifts by
+0.167 ns once routed, so the moved rows would have to reach 3.63 ns at
the tree stage.

**Trial fp1 (moved rows).** The flow from the floorplan to the tree
stage on r17's synthesis, with main's clock scripts, on 8 threads. The
placer did not move the correlation unit with its SRAMs: its registers'
mean x went from 862 to 906 um, and the clusterer and lane 1 moved 270 to
330 um west into the space the rows left. The correlation trunk kept
three stages (1,906 um to its top cells), and the sinks came to 3.620 to
3.962 ns at ss (clock report, skew 0.342 ns), later than trial t17's
3.479 to 3.809 ns on the current rows. The latest sink was a padded side
branch (``u_hist2/u_macro/clk0``), the correlation branch's own latest
3.957 ns. Setup +1.646 ns at ss and hold +0.100 ns at ff at the tree
stage. Far above the 3.63 ns criterion, so the moved rows were not routed
and the rows stay where they are.

**Regional gate enables.** The enable registers stand beside the gates at
the root and launch at leaf latency, and the gates' clock pins see the edge
at 0.47 ns at ss. Setup slack at the gates' enable pins is 7.73 to 7.82 ns
at ss with the 5% OCV derate and no exception, and hold slack 1.32 to
1.37 ns at ff (``FLW-0948`` lines of trial t17; run r17 routed: 6.50 to
6.60 ns of setup).

**Choices weighed.**

- The root stays beside the ``core_clk`` pin at the middle of the east
  edge. We weighed two ways of putting it at the middle of the core sinks
  (about x = 1,500 um, 1.4 mm west of the pin):

  - A ``core_clk`` pin on the north or south edge, reached through a
    macro-free channel cut by widening one gap of that macro row, with a
    clock buffer at the pin. With the mux and the gates at the pin, the
    channel's wire becomes the first trunk segment, and the correlation
    trunk loses one or two of its three cells (0.35 to 0.7 ns). But the
    fit gate's 6,482 sinks would then lie about 2.3 mm from the root and
    take two more cells (about 4.0 ns), and the east, bus and cluster taps
    move 1.5 to 2 mm from the root. The towers abut north to south,
    so such a pin faces the next tower, and the chip's clock would have
    to reach it between towers, where the bus runs. We do not expect the
    chip's integrator to accept that.
  - The pin kept on the east edge with a clkinv_16 at the pin and a met4
    spine to a root mux at the middle. The spine's 1.4 mm costs about
    0.5 ns (a clkinv_16 into 0.33 pF and a small inverter for polarity) in
    front of the mux for every branch and saves about as much on the
    correlation and west trunks only, while the fit gate comes to about
    3.8 ns, so the latest sink does not move.

- The macro rows stay as they are. The correlation unit already lies
  under the five history SRAMs and next to ``u_derand`` and ``u_rocopy``,
  and the data flow runs west to east from the link pins, so a new order
  of the rows would not bring the unit nearer to the east edge. Moving
  both rows 284 um east against the bus column did not move the unit
  either (trial fp1, above).

- The gate drives one cell, its trunk inverter. The sdlclkp_4 output is
  weak (0.33 pF maximum, 0.42 ns at ss into one clkbuf_16 and 1.2 ns into
  four clkinv_16 over 400 um), so a gate cannot drive a tree level itself;
  at the root its one stage replaces the trunk stage and the clkbuf_16 that
  a gate in its region needs.
- The root mux is a mux2_4 in the RTL (the clock mux wrapper is frozen
  RTL). Its load is split: three gate clock pins and a clkbuf_16 (root
  buffer of the ungated branches), 0.40 ns at ss against 0.73 ns with
  eight buffers in run r05. A mux2_8 gains 0.04 ns into one load, and its
  falling edge is slower (run r05), so the tree stage keeps the mux2_4.
  On the routed database the clock balance gives it the mux2_8, which on
  run r24's final database brought every core sink's rising edge
  0.077 ns earlier at ss and its falling edge 0.037 ns later (design
  review row 51).
- Leaves take 20 sinks within 120 um, the SDC's fanout limit. Where the
  leaves do not invert they are clkbuf_16: a clkbuf_8 reached 0.149 ns
  clock-pin slew at tt against the 0.15 ns limit, and the clkbuf_16 gives
  0.12 ns at most with no later sink.
- A region or fence for each gated unit would shrink the correlation tree
  (1.4 x 1.0 mm for 99% of its sinks, and 26 SRAM pins and far sinks
  outside) and take out most side branches, which drift most once routed.
  It needs a placement constraint and a new placement. Two trials on the
  r11 netlist put the correlation unit's cells in an inclusive region of
  900 x 650 um (trials n4 and n4b, ``runs/r12_resumed.rst``): the
  timing-driven global placement's repair stopped with ``RSZ-2008``, and
  without timing-driven placement the detailed placer stopped with a
  segmentation fault in its padding check. The region stays open.
- Pins in the middle of the block were tried on the r08 placement without
  placing again: ``core_clk`` and the root mux in the gap between
  ``u_hist2`` and ``u_derand`` on the north edge. The port wire down the
  480 um gap and the mux took 0.68 ns after a 0.36 ns port arrival, and
  every branch came out later (correlation 4.32 ns, fit 4.20 ns, against
  4.16 and 3.66 ns with the pin on the east edge in the same trial). The
  pins stay on the east edge, and ``scan_clk`` with them, since it matters
  in shift mode only, where the shift-mode step balances the domains.
  Placed again with the pins there (trials n1 to n3 on the r11 netlist,
  ``runs/r12_resumed.rst``), the correlation trunk's farthest load came to
  1.2 to 1.7 mm from 3.0 mm, and the balanced sinks to 4.350 to 4.651 ns
  at ss on the placement estimate with the root mux at the gap's mouth,
  against 4.656 to 4.926 ns: 0.3 ns, since the pin's 490 um of wire down
  the gap put the gates' clock pins at 0.93 ns against 0.45 ns. Not
  enough to move the pins for.

**ABC's netlist (run r09).** On the placement of ABC's netlist the
correlation unit lies further west (its registers span x = 275 to 1,719 um),
and its trunk runs 3.0 mm with a repeater. The tree stage gave every core
sink 4.286 to 4.595 ns at ss (placement estimate), the correlation tree six
levels deep, because the 1,000 um limit cut its seven level-3 cells into
pairs twice more. With nine cells or fewer going to three top cells, that
tree has four levels and its own sinks come 0.30 ns earlier, but a far SRAM
side branch of the correlation tree sets the latest sink, and after
balancing every sink lies at 4.292 to 4.541 ns (clock-tree trial t1 on the
r09 placement). The window's upper end is missed by 0.74 ns at the tree
stage, which this structure cannot recover while the correlation unit sits
2 to 2.7 mm from the clock pin.

**Scan clock.** In func mode ``scan_clk`` is no clock, so the flow's data
repairs buffered its net. In run r08 it reached the rx root mux, 2.7 mm west
of the pin, through ten data buffers, and at sign-off the rx port register
of chain 0 was clocked 2.24 ns after the mean of the scan port registers
(limit 1.2 ns). The clock-tree step now removes those buffers and builds a
scan clock trunk: a clkbuf_16 at the pin drives the core and ro muxes
beside it, and a trunk wire on the ``clock_trunk`` rule, with clkbuf_16
repeaters no more than 700 um apart (three over its 2.8 mm since commit
a82d232; two, at its thirds, until run r14, whose first
900 um stage slewed 0.836 ns at ss once routed on met1 and met2),
reaches the rx mux. Its cells are dont_touch, so
no later repair changes them. Its nets are not, since the antenna repair
after global routing must add diodes to them (with the nets dont_touch too,
it stopped with ODB-0373 in the first attempt of run r10). On the r08 placement (clock-tree trial s1) the
domains' mean ``scan_clk`` arrivals before the shift-mode balance were
4.06 ns (core), 4.10 ns (rx) and 3.42 ns (ro), against 5.02, 6.54 and
3.27 ns in run r08, and two delay cells balanced them within 0.05 ns.

**Rx and ro trees.** The tree builder makes these two trees, and in run
r08 it left one ro register on an upper net that drives ten leaf buffers
(295 ps clock-pin slew at tt, against 150 ps). After the tree is built,
each register on an inner net of either tree moves to the nearest leaf net
with room under the fanout limit of 20.

Closure on the routed database
------------------------------

From run r06 on, the flow ends with an ECO stage on the routed database
(``make flow-eco``), in sessions of their own: ``flow/eco.tcl`` edits and
routes incrementally (``6_0_eco.odb``); from run r07 on,
``flow/eco_extract.tcl`` extracts that database once per corner and
``flow/eco_timing.tcl`` repairs slew, capacitance and hold on those
extractions and routes again (``6_0_eco_timing.odb``);
``flow/eco_mend.tcl`` mends what the timing rounds left (below);
``flow/eco_finish.tcl`` repairs antennas and fills; and
the flow's own
final-report and GDS steps write ``6_final.odb`` and ``6_final.gds`` of
the ``eco`` variant, which sign-off reads. Each session runs only when the
content of its inputs or its command changed (``flow/stage.sh``). It mends
what only the routed design shows, as run r05's sign-off found it:

- Clock nets on met1 and met2. The platform's clock layer range (met3 to
  met4) is stored in the database at the floorplan, and the global router
  reads it (3,724 clock nets found in run r08), yet two of its steps leave
  clock nets low. A replay of run r08's global route on its clock-tree
  database showed both. First, the global route honours the range on the
  trunk nets (``clk_trunk_middle_net``: 41 um of met1 and met2 guides, pin
  access only) but not on tree nets of the same kind, which drive only
  buffers and carry the CLOCK type (``clk_leaf_tap_west_l2_11_net``:
  1,283 um on met1 and met2, with segments of 269 and 152 um on met1);
  setting the range again in that session changed nothing. Second, the
  antenna repair's incremental reroute of a net that takes a diode ignores
  the range: the trunk net went from 41 to 1,470 um on met1 and met2. Both
  are the router's behaviour and no setting of the flow reaches them, so
  the ECO keeps the reroute: it routes every clock net longer than 200 um
  that runs over a tenth of its span on met1 and met2 again with clock
  layers met3 to met4. That reroute is incremental as well, and in run r14
  it left 83 of the 158 nets it rerouted over a tenth of their span on
  met1 and met2, among them the scan trunk's first net (1,616 um of a
  900 um span), whose repeater input then slewed 0.836 ns at ss and
  failed sign-off's electrical check. On r14's tree-stage database the
  global route gave that net 48 um of met1 and met2 guides and the stock
  antenna repair 1,563 um (trials r14g and r14s, ``runs/r14_clean.rst``).
  The reroute does not yet do what it is for; this is open. In trial
  r14i the ECO's way of marking a net for the incremental router
  (reconnecting its driver) gave ``GRT-0009 rerouting 0 nets``.
  Since commit a82d232 the base flow keeps the trunk nets out of the
  antenna repair at global route: ``flow/post_route.tcl`` runs both
  passes itself with the 54 nets that carry a non-default rule before
  global routing (the trunk stages and the tree roots) set aside as
  special nets, and their diodes come after detailed routing,
  where the repair does not route a net again globally. On cfba6fd's
  tree-stage database the stock repair moved five trunk nets onto 455
  to 2,988 um of met1 and met2 guides, and with the nets set aside none
  moved (trials r15a to r15d, ``runs/r15_trials.rst``). Since commit
  b8f099e the ECO leaves those ruled nets on their base route as well,
  with their diodes (``FLW-1031`` to ``FLW-1033``): in run r15 its slew
  step routed 35 of them again, and the incremental global route that
  this asked for gave the west trunk's first net a guide of 2.7 mm over
  its 828 um span, which the timing rounds followed when they laid the
  ruled nets anew; the west trunk's 639 sinks came 0.24 ns later and set
  the skew (trials r16a to r16c; run r17: skew 0.503 ns at ss against
  r15's 0.719, ``runs/r17_clean.rst``). There, reconnecting the driver
  did mark the net for the incremental router, unlike in trial r14i;
  the difference was not read. The ECO's reroute stays for the other
  clock nets until a run shows what it still does.
- Antenna diodes on clock nets. The 30% margin pass at global route put up
  to 93 diodes on one SRAM clock net (the SRAMs' clock pins have a small
  gate area); the stage removes them from every clock net that it routes
  again, and the antenna repair after routing puts back what the new wire
  needs.
- Clock slew. A clock net whose wire slews over 0.13 ns at tt loses its
  antenna diodes and is routed again on met3 and met4. No net takes a
  repeater, since each adds a stage to every sink behind it, and the side
  branches repeat their long wires at the tree stage. A ruled net over
  that slew is reported and left on its base route (its slews at ss were
  at most 0.564 ns on run r15's base route, against 0.75 ns).
- Slew, capacitance and fanout: ``repair_design`` with 10% and 15%
  margins, first on the extraction, then on placement estimates for the
  buffers that the first pass made.
- SRAM output load. Each SRAM output pin may drive 27.56 fF (its view's
  limit); ``repair_design`` cannot resize a macro and judges a net on its
  own estimate, so in run r15 ``u_hist3/u_macro/dout1[25]`` (108 um to one
  flop) reached 30.1 fF at sign-off. Since commit ca31390 each timing
  round gives a macro output pin loaded over 80% of its limit on the
  extraction a buf_4 just outside the macro (five pins in run r15b).
- Setup and hold at ss, tt and ff, with a hold margin of 0.15 ns (the
  repair reads placement estimates for the nets that are routed anew).

Only new and resized cells are legalized; every other cell stays locked.

Run r06 showed what the first session alone leaves: hold misses of up to
0.19 ns on scan links between branches, since the hold repair read
placement estimates for the rerouted clock nets, and 71 slew misses on
nets whose routed wire is longer than estimated. The timing session
(run r07 on) repairs both against an extraction of the routed wires, one
per corner with the kit's OpenRCX rules of that corner (max, nom and min
for ss, tt and ff) and the kit's contact resistances, which the tech LEF
lacks; it changes no clock net. From run r08 on it runs in two rounds, each
on the extraction of the database before it: func mode on ``6_0_eco.odb``,
then shift mode on the first round's routed result
(``6_0_eco_timing2.odb``). In run r07 the session read the func SDC alone,
and shift-mode hold at ff missed by 0.109 ns on 149 rx link reads. The two
modes take a session each, because the port-budget helper that both SDCs
source works in a session with one mode only (a second mode defined with
``define_scene -mode`` stopped its latency query). A net that a repair adds
or reconnects has no extraction and would count as having no wire: in run
r07 six clkbuf_1 repeaters sized that way drove up to 1.2 mm of routed wire
(262 fF against 81 fF). Each such net now gets a wire capacitance of
0.2 pF/mm of its pins' half-perimeter (``set_load``), and ``repair_design``
runs again until no changed net is left without one, before and after the
hold repair. The second round's extraction then shows the first round's
new nets with their routed wires.

``repair_design`` meets a slew miss on an extracted net by sizing its
driver up, and then judges the net on its own Steiner estimate, which does
not see the routed wire's resistance. In run r08, 41 pins of data nets
stayed over the 0.75 ns limit at ss that way, most of them far loads of
long nets (eight antenna diodes at 0.99 ns on one net behind a buf_12). So
each round then takes every non-clock net with a pin over 0.62 ns on the
extraction and puts a buf_8 on the way to the centre of its far loads
(those at least half as far from the driver as the farthest), which then
drives them: halfway, but at most 250 um from the driver, and 10 um clear
of every macro, moved back toward the driver until it is. In runs r10 and
r11 a repeater of a correlation flop on the bottom row (below the SRAM
``u_hist3``) landed on the SRAM and was legalized past its far edge, about
430 um from the driver, which then slewed 0.75 to 0.85 ns at ss once
routed; the buf_8 drives the longer rest with a steeper edge than a flop
does. Each load is looked up by its own name: handed a Tcl list of names,
``get_pins`` matched none with escaped brackets, so in run r11 41 and 45
nets of the two rounds were left unsplit and counted as split; a load that
is not found now stops the round. On the second timing round's database of run r08, a third func
round split 619 nets this way with no change of slack on the estimates,
and left one data net of nine pins at 0.80 ns once routed and extracted. A
fourth, shift round left one pin at 0.79 ns, the input of one of its own
repeaters.

The lumped wire estimate stays on the net under its name whatever
``repair_design`` puts in front of it, so a net whose estimated load no
buffer drives within the limits takes one more buffer at its driver on
every pass; the timing rounds can therefore leave a chain of buffers in
one place (run r22: 29 within 42 um, 2.6 ns of setup lost at ss). A mend
session (``flow/eco_mend.tcl``) runs on the extraction of the second
round's result and routes incrementally (``6_0_eco_mend.odb``), before
the finish:

- A chain of three or more buffers, each driving only the next, within
  100 um keeps its first buffer alone, sized to the smallest of buf_2 to
  buf_8 that drives the chain's loads within 0.45 ns at ss on the wire
  estimate.
- A data net with a pin over 0.70 ns at ss on the extraction gets its
  driver resized to the smallest stronger cell of its kind that brings
  it within 0.70 ns (the net keeps its extracted wire); a net that no
  size mends gets a buf_8 halfway to its loads.
- A clock net with a register or SRAM clock pin over 0.14 ns at tt, and a
  buffer or inverter for a driver, has its driver moved to the centre of
  its loads (against sign-off's 150 ps at tt).

Two faults of the router shape the sessions:

- The detailed route after an antenna repair can break nets with a
  non-default rule that it was not asked to change (run r06: four clock
  trunk nets, none given a diode, each lost a met3 or met4 segment between
  a pin's via stack and the trunk wire and came out open). The timing
  rounds remove the wires of every such net before each detailed route,
  so that the router lays them anew along their guides. In the finish, the
  antenna repair runs with the rule off every net, and the rule is back on
  for the detailed route (since commit 7f16233; see
  ``runs/r12_resumed.rst``): in run r12 the repair's incremental global route
  stopped with ``GRT-0183`` (heap underflow in 3D maze routing) on a data
  net across ``u_hist4``, right after it had dropped the rule of two clock
  nets for congestion. On a copy of r12's database the repair went through
  with the rule off all 54 nets that carried one, and failed the same way
  with ``-allow_congestion``. With the rule left off for the detailed route
  too (commit 2787ff5), six trunk nets came out open.
- An extraction in the session that routes afterwards rewrites the wires
  in an order that the detailed router misreads as slanted segments
  (DRT-1010 on 44 wires with none); the extractions therefore run in
  sessions of their own.

Power grid
----------

Standard cells take met1 rails. Straps run vertically on met4 and
horizontally on met5, and met5 carries nothing but power. The SRAMs' met4
rings join the met5 straps through a macro grid. The block's supply pins are
the met5 straps, fed at their west and east ends, and the sign-off drop run is
fed at those points only. Static drop stays within 3% per rail with 5 mW per
SRAM macro.

Main sizes and margins
----------------------

================================== ============================== ===========================================
Quantity                           Value at W = 6                 Derivation
================================== ============================== ===========================================
Window read                        18 cycles                      2 words a crossing, W + 3 crossings
Ring deadline                      46 cycles after the accept     128 - 3 - (L + 2) crossings at L = 100
Window buffer                      2,700 bits                     25 x (W + 3) x 12
Derandomizing slot                 77 of 128 words                2 + ceil(25W/2)
Readout copy slot                  85 of 128 words                ceil(75(W + 3)/8)
Fit time                           480 cycles                     4 sweeps x W x 5 crystals x 4 cycles
Worst event in output FIFO         160 of 256 words               2 + 2 x 9(W - 2) + 85 + 1
Lossless accept spacing            160 cycles                     window buffer free after at most 150 cycles
SRAM read                          6.25 ns                        falling-edge data, half a cycle
Core area at 46%                   see the floorplan run record   (macro area + cell area with scan) / 0.46
================================== ============================== ===========================================
