include = ["signoff/onyx_clu.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[vars]
results = "build/flow/results/sky130hd/onyx_clu/base"
eco = "build/flow/results/sky130hd/onyx_clu/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The flow's run-time LEF copies add ANTENNAGATEAREA to each input pin
# (flow/flow.mk), and the layout is made with them.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next (flow/scan_stitch.tcl); transparent only while the launching clock is low"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]",
         "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register field is wider than 21 bits (ERRORS, 20 to 0) and the EVENTS counter is read-only; the interface keeps 32 bits of write data"

[[inserted]]
hold = { scan_mode = 0, scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched at placement, and scan_mode and scan_en are low in functional use"

[[timing.macro_pin]]
name = ["u_*/u_macro/addr0*", "u_*/u_macro/addr1*", "u_*/u_macro/wmask0*"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, which no cell meets; the SDC's 0.75 ns holds these pins"

# CROSSINGS
# The receive buffers and the readout port are dual-clock FIFOs whose
# pointers cross in Gray code through two-stage synchronizers (Onyx-CLU
# design plan, Memories; Clocks, resets and modes). The five rx write
# pointers are one value, and link 0's Gray copy alone crosses.
[[crossing]]
scheme = "synchroniser"
from = ["u_readout.read_gray", "u_readout.write_gray", "u_rx0.write_gray"]
reason = "Gray-coded FIFO pointers into two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_rx*.entry"]
to = ["u_ring_writer.entry_valid", "u_ring_writer.entry_word"]
reason = "receive-buffer entries are read by the core only below the synchronized Gray write pointer, so an entry is stable for at least two core edges before it is taken"

# Each reset pin is asynchronous at the pin and passes a two-stage
# synchronizer in its own domain and in the domain across each crossing
# (Onyx-CLU design plan, Clocks, resets and modes). Shift mode bypasses no
# reset and is not searched for crossings.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_reset.u_core_reset_sync.stage1", "u_clock_reset.u_core_reset_to_ro.stage1"]
modes = ["func"]
reason = "core reset, synchronized in the core and ro domains"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_clock_reset.u_rx_reset_sync.stage1", "u_clock_reset.u_rx_reset_to_core.stage1"]
modes = ["func"]
reason = "rx reset, synchronized in the rx and core domains"

[[crossing]]
scheme = "reset"
from = ["ro_rst_n"]
to = ["u_clock_reset.u_ro_reset_sync.stage1", "u_clock_reset.u_ro_reset_to_core.stage1"]
modes = ["func"]
reason = "ro reset, synchronized in the ro and core domains"
