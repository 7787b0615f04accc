"""Check the trigger-primitive bus of onyx_clu in a placed or routed database.

The requirements give the neighbour tower's 192-bit bus exactly two cycles
of latency through its own two register stages, with ungated flops. For each
bit this script follows tp_in[i] through buffers and inverters to the cells
it reaches and requires: one flip-flop D pin (stage 1); from its Q, one
flip-flop D pin (stage 2), scan data inputs, lockup latches and antenna
diodes aside; from that Q, the port
tp_out[i] and no other functional load; an even number of inversions on each
leg; and both clock pins fed from the core_clk root mux through buffers and
inverters only, with no clock gate.

Run with: openroad -python -no_init -no_splash -exit scripts/bus_latency.py ODB
Prints 'PASS  bus_latency: ...' or 'FAIL  bus_latency: ...'. Exit status 1
on a failure, 2 when the database cannot be read.
"""
import re
import sys

import odb

BITS = 192
REPEATER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|inv|clkinv\w*)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv\w*)_\d+$")
SCAN_DATA = {"SCD", "SCE"}
# Antenna diodes hang on routed nets as inputs with no function.
DIODE = re.compile(r"sky130_fd_sc_hd__diode_\d+$")


def input_pin(inst):
    pins = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return pins[0] if len(pins) == 1 else None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def scan_only(inst):
    """A lockup latch of the scan chains: a latch whose output reaches,
    through repeaters, only scan data inputs and scan_out ports."""
    if not inst.getMaster().getName().startswith("sky130_fd_sc_hd__dlxtn_"):
        return False
    q = inst.findITerm("Q")
    net = q.getNet() if q else None
    if net is None:
        return False
    found, ports = loads(net)
    return not found and all(port.startswith("scan_out[") for port, _ in ports)


def loads(net, inversions=0, seen=None):
    """Functional loads of a net through repeaters: (iterm, inversions) and ports."""
    seen = seen if seen is not None else set()
    found, ports = [], [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if REPEATER.match(master):
            following = output_net(inst)
            if following is None or following.getId() in seen:
                continue
            seen.add(following.getId())
            more, more_ports = loads(following, inversions + bool(INVERTER.match(master)), seen)
            found += more
            ports += [(name, inversions + bool(INVERTER.match(master))) if isinstance(name, str) else name
                      for name in more_ports]
        elif DIODE.match(master) or scan_only(inst):
            continue
        elif iterm.getMTerm().getName() not in SCAN_DATA:
            found.append((iterm, inversions))
    ports = [(port, inversions) if isinstance(port, str) else port for port in ports]
    return found, ports


def clock_source(inst):
    """Walk back from the clock pin through repeaters; the first other cell."""
    clock = inst.findITerm("CLK")
    net = clock.getNet() if clock else None
    steps = 0
    while net is not None and steps < 64:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        if not REPEATER.match(driver.getMaster().getName()):
            return driver
        net = input_pin(driver).getNet()
        steps += 1
    return None


def main(path):
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
        block = db.getChip().getBlock()
    except Exception as error:
        print(f"FAIL  bus_latency: cannot read {path}: {error}")
        return 2
    core_port = block.findBTerm("core_clk")
    if core_port is None or core_port.getNet() is None:
        print("FAIL  bus_latency: no core_clk port")
        return 2
    core_pins = {iterm.getInst().getName() for iterm in core_port.getNet().getITerms()}

    problems = []
    for bit in range(BITS):
        name_in, name_out = f"tp_in[{bit}]", f"tp_out[{bit}]"
        port = block.findBTerm(name_in)
        if port is None or port.getNet() is None:
            problems.append(f"{name_in} is missing or unconnected")
            continue
        stages = []
        found, _ = loads(port.getNet())
        for leg in (1, 2):
            flops = [(iterm, inv) for iterm, inv in found if iterm.getMTerm().getName() == "D"]
            others = [iterm for iterm, _ in found if iterm.getMTerm().getName() != "D"]
            if len(flops) != 1 or others:
                problems.append(f"leg {leg} of bit {bit} reaches {len(flops)} D pins and "
                                f"{len(others)} other functional inputs")
                break
            iterm, inversions = flops[0]
            if inversions % 2:
                problems.append(f"leg {leg} of bit {bit} inverts")
            flop = iterm.getInst()
            stages.append(flop)
            q = flop.findITerm("Q")
            if q is None or q.getNet() is None:
                problems.append(f"{flop.getName()} has no Q net")
                break
            found, ports = loads(q.getNet())
        else:
            if found:
                problems.append(f"stage 2 of bit {bit} ({stages[1].getName()}) drives "
                                f"{len(found)} functional inputs beside the port")
            if [port for port, _ in ports] != [name_out]:
                problems.append(f"stage 2 of bit {bit} drives {[port for port, _ in ports]}, not {name_out}")
            elif ports[0][1] % 2:
                problems.append(f"the output leg of bit {bit} inverts")
            for flop in stages:
                source = clock_source(flop)
                if source is None or source.getName() not in core_pins:
                    problems.append(f"{flop.getName()} is clocked from "
                                    f"{source.getName() if source else 'nothing'}, not the core_clk root mux")
    if problems:
        print(f"FAIL  bus_latency: {len(problems)} problems, first: {'; '.join(problems[:3])}")
        return 1
    print(f"PASS  bus_latency: all {BITS} bits pass exactly two ungated core_clk flip-flops from tp_in to tp_out")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
