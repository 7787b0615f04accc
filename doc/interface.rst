Onyx-CLU interface
==================

These notes give what is seen at the ports and registers of ``onyx_clu``.
The function behind them is in the design plan (``doc/plan.rst``).

Ports
-----

Every input is driven by a sky130_fd_sc_hd__buf_4 and every output sees
20 fF. Budgets count from the mean clock arrival at the registers.

=================== ===== ===== ========= ==============================================================
Port                Dir   Edge  Clock     Meaning
=================== ===== ===== ========= ==============================================================
core_clk            in    east  core      80 MHz core clock
rx_clk              in    west  rx        40 MHz word clock of the five links
ro_clk              in    east  ro        50 MHz readout word clock
scan_clk            in    east  scan      25 MHz test clock, shift only
core_rst_n          in    east  async     core domain reset, active low
rx_rst_n            in    west  async     rx domain reset, active low
ro_rst_n            in    east  async     ro domain reset, active low
rx_data[319:0]      in    west  rx        link n at bits 64n + 63 to 64n; input delay 12 ns
rx_valid[4:0]       in    west  rx        a word on link n in this cycle; input delay 12 ns
tp_in[191:0]        in    north core      neighbor tower's bus; input delay 6.25 ns
tp_out[191:0]       out   south core      tp_in two core cycles later; output delay 5.6 ns
l0_accept           in    east  core      level-0 accept, one cycle per accept; input delay 5 ns
l0_bcid[11:0]       in    east  core      crossing number of the accepted crossing, with l0_accept
l0_busy             out   east  core      an accept now would not be served; output delay 5 ns
cfg_req             in    east  core      register request; input delay 5 ns
cfg_we              in    east  core      1 write, 0 read
cfg_addr[15:0]      in    east  core      word address
cfg_wdata[31:0]     in    east  core      write data
cfg_ack             out   east  core      acknowledge; output delay 5 ns
cfg_rdata[31:0]     out   east  core      read data, valid while cfg_ack is high
ro_data[31:0]       out   east  ro        output word; output delay 8 ns
ro_valid            out   east  ro        ro_data holds a word; output delay 8 ns
ro_ready            in    east  ro        the serializer takes the word; input delay 8 ns
scan_mode           in    east  static    selects scan_clk at every clock root
scan_en             in    east  scan      shift enable; input delay 10 ns in shift
scan_in[7:0]        in    east  scan      chain inputs; input delay 10 ns in shift
scan_out[7:0]       out   east  scan      chain outputs; output delay 10 ns in shift
=================== ===== ===== ========= ==============================================================

In functional use ``scan_mode``, ``scan_en`` and ``scan_in`` are held low and
``scan_clk`` is stopped. ``scan_out`` is low until scan insertion.

Trigger-primitive bus
---------------------

``tp_out`` at a core edge equals ``tp_in`` as sampled two core edges earlier,
for every bit and every cycle. The bus has no reset and no gate, and its value
is undefined until two edges after ``tp_in`` is driven.

Level-0 accept
--------------

The chip controller drives ``l0_accept`` high for one core cycle with the
crossing number in ``l0_bcid``. At exactly 2:1 the accept of crossing T is
expected while link 0's newest delivered word is T + L + 2 (L the accept
latency register). It is found by crossing ID from T + L to T + L + 4 and
flagged misaligned otherwise. A faster core clock moves that range by up to
one crossing earlier.

An accept is served exactly when ``l0_busy`` is low at the core edge that
samples it. ``l0_busy`` is high from that edge. An accept sampled while
``l0_busy`` is high is lost and counted; it is reported in the next served
event's header. An accept sampled during core reset is ignored and not
counted. An accept sampled at least 160 core cycles after the previous served
accept, with the ring contiguous, run set, no domain in reset and at most
three events in flight, is always served.

Register port
-------------

The port is a four-phase handshake on the core clock.

1. The controller raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
   ``cfg_wdata`` and holds all four until it sees ``cfg_ack`` high.
2. The block raises ``cfg_ack`` exactly two core edges after the first edge
   that samples ``cfg_req`` high with ``cfg_ack`` low. A write takes effect
   at the edge that raises ``cfg_ack``. For a read, ``cfg_rdata`` is valid
   from that edge while ``cfg_ack`` stays high. A read returns the register
   as it stands before the edge that raises ``cfg_ack``.
3. The controller lowers ``cfg_req``. The block lowers ``cfg_ack`` exactly two
   core edges after the first edge that samples ``cfg_req`` low, and a new
   request is taken only once ``cfg_ack`` is low. ``cfg_rdata`` is 0 while
   ``cfg_ack`` is low.

During core reset ``cfg_ack`` is low and no request is taken. A request held
across the end of reset is acknowledged at the fourth core edge after
``core_rst_n`` rises. Bits of ``cfg_wdata`` that belong to no
field are ignored, and every field reads back as written, zero-extended.

Registers
---------

Addresses are word addresses. "qs" marks a quasi-static register, written
only while run is clear and the idle bit is set; a write at any other time is
not applied and sets ``write_error``. Reads of unmapped addresses give 0, and
writes to them or to read-only registers are ignored without error. All
fields reset to 0 unless the table gives a value.

============= =========== ====== ========== ==========================================================
Address       Name        Access Reset      Fields
============= =========== ====== ========== ==========================================================
0x0000        CONTROL     rw     0          [0] run, [1] raw_enable (send the raw window of events
                                            accepted from now on)
0x0001        STATUS      ro     0x05       [0] idle (no event in flight), [1] ring_contiguous,
                                            [2] l0_busy, [5:3] events in flight (0 to 4)
0x0002        ERRORS      rw1c   0          [4:0] overrun, [9:5] parity, [14:10] id_gap,
                                            [19:15] skew, one bit a link; [20] write_error.
                                            Sticky; writing 1 to a bit clears it
0x0003        LOST        ro     0          [7:0] lost accepts not yet reported, [19:8] l0_bcid of
                                            the first of them. [19:8] is 0 while [7:0] is 0
0x0004        EVENTS      ro     0          [31:0] served accepts since reset, wrapping
0x0005        LATENCY     qs     100        [6:0] accept latency L in crossings, legal 16 to 100
0x0006        THRESHOLD   qs     0          [15:0] hit threshold
0x0007        GAIN        qs     0          [15:0] fit gain C, unsigned
0x0008-000B   GRAM0-3     qs     0          [15:0] G_0 to G_3, signed
0x000C-000F   TAP0-3      qs     0          [11:0] h_0 to h_3, signed
0x0010-0028   PEDESTAL    qs     0          [11:0] pedestal of crystal (r, c) at 0x0010 + 5r + c
============= =========== ====== ========== ==========================================================

The STATUS reset value is the value read once the reset synchronizer has
released with every link stopped: idle set, ring not contiguous, busy set.
Bits of ERRORS are set by the ring writer as it takes words: overrun when a
lead of 3 or more is seen, parity on a word with even parity, id_gap when a
valid word's crossing ID is not one more per entry than the link's previous
valid word (or a word is missing), skew when a word's skew lies outside -2 to
2. The ID check restarts at every resynchronization, so the first valid word
after one sets no id_gap.

Output words
------------

Every event leaves as: header word 0, header word 1, its cluster records in
order of position, row and column (two words each), the raw window if the
event's raw flag is set, and the trailer. Fields not listed are 0.

==================== ============================================================================
Word                 Fields
==================== ============================================================================
Header 0             [31:28] 0x8, [27:16] event number, [15:4] l0_bcid, [3] raw, [2] misaligned,
                     [1] gap, [0] overflow (lost accepts before this event)
Header 1             [31:28] 0x9, [27] parity error in the window, [19:8] first lost l0_bcid,
                     [7:0] lost accept count
Cluster word 0       [31:28] 0x2, [26:24] seed row, [22:20] seed column, [19:16] seed position k,
                     [15:0] energy
Cluster word 1       [31:28] 0x3, [27:16] event number, [8:0] hit pattern
Raw window           ceil(75(W + 3)/8) words packed as in the design plan, no type field
Trailer              [31:28] 0xC, [27:16] event number, [7:0] number of cluster records
==================== ============================================================================

The cluster record carries the fields of the cluster word in *Description and
Requirements for the Hall B Trigger Processor* (section 2.1): a 16-bit energy,
a 9-bit 3x3 hit pattern, the position and the time.

Position k = 3 is the accepted crossing; position k is crossing
``l0_bcid - 3 + k``. Hit-pattern bit ``3(dr + 1) + (dc + 1)`` belongs to the
crystal at row offset dr and column offset dc from the seed, so bit 4 (the
seed) is always set. The first lost
``l0_bcid`` and the count are 0 when the overflow flag is clear.

Readout port
------------

A word moves at a rising ``ro_clk`` edge with ``ro_valid`` and ``ro_ready``
both high. While ``ro_valid`` is high and ``ro_ready`` low, ``ro_data`` and
``ro_valid`` hold. While ``ro_valid`` is low, ``ro_data`` keeps the last word. ``ro_ready`` may be high or low in any cycle, and may stay
low for any time; the block then stops taking events once four are in
flight. Words leave in the order in which the formatter wrote them.

Where requests meet
-------------------

====================================================== =====================================================================
Case                                                   Outcome
====================================================== =====================================================================
Accept while ``l0_busy`` is high                       Not served; counted with its l0_bcid if first; reported in the next
                                                       served event's header with the overflow flag
Two accepts on successive edges                        The first is served (if busy was low), the second is lost
Accept at the edge on which the ring first becomes     Lost: ``l0_busy`` is still high at that edge and falls at the next
contiguous
Quasi-static write while running or not idle           Not applied; write_error set; acknowledged as usual
CONTROL write while running                            Applied. Clearing run raises ``l0_busy``; events in flight finish.
                                                       A raw_enable change affects only later accepts
ERRORS write-1-to-clear at the edge an error is set    The error wins: the bit stays set
Read of LOST at the edge an accept is lost             The read returns the value before that edge
Register access and accept on the same edge            Independent; the order is free
Output FIFO full with ``ro_ready`` low                 The formatter waits; nothing is dropped; accepts are served until
                                                       four events are in flight
Core reset in mid-traffic                              As in the design plan: configuration back to reset values, output
                                                       FIFO emptied, partly read event cut off, ``l0_busy`` high until run
                                                       is set again and the ring is contiguous
Register request in the first cycle after core reset   Acknowledged two edges after the reset synchronizer releases
Accept in the first cycle after core reset             An accept sampled up to the second core edge after ``core_rst_n``
                                                       rises is ignored. From the third edge on it is lost and counted
                                                       (run is clear)
rx reset in mid-traffic                                No word taken; gap counted; ``l0_busy`` high until L + 8 crossings
                                                       after the reset; events already past their window read are
                                                       unaffected
ro reset in mid-traffic                                ``ro_valid`` low; output FIFO emptied; the stream restarts at the
                                                       next event header after the reset; ``l0_busy`` high during it
Word on a link in the first rx cycle after rx reset    Not taken while the rx synchronizer holds reset; taken from the
                                                       first rx edge after it releases
``ro_ready`` in the first ro cycle after ro reset      No word moves until ``ro_valid`` rises
====================================================== =====================================================================
