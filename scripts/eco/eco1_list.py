#!/usr/bin/env python3
"""Writes the change list of ECO 1 (the SCALE bit of TIMEOUT) for flow/eco.tcl.

The new logic comes from eco/eco1_timer.v (once per port) and eco/eco1_ahb.v,
mapped to cells by Yosys. Its inputs are joined to the release 1.0 nets that
carry the same signals, found here by instance name and checked by structure,
and the new flops are stitched into the scan chains and clocked from new leaf
buffers.
"""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
# tap buffers: LVT like the mapped logic, the larger one where the driver is
# over 30 um from the logic that the tap feeds
TAP_SHORT = "BUFx2_ASAP7_75t_L"
TAP_LONG = "BUFx4_ASAP7_75t_L"
ROW_HEIGHT = 0.27


def fail(message):
    sys.exit(f"eco1_list: {message}")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


def read_netlist(path):
    text = open(path).read()
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[plain(name)] = (master, pins)
    return cells


def read_module(path):
    """Cells and ports of a mapped Yosys module, with bus bits as name[i]."""
    text = open(path).read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([\w, ]+);", text, re.M):
        for name in names.split(","):
            ports[name.strip()] = direction
    cells = read_netlist(path)
    if re.search(r"^\s*assign\b", text, re.M):
        fail(f"{path} has assign statements")
    return ports, cells


def index(cells):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


def read_dump(path):
    places = {}
    ports = {}
    for line in open(path):
        fields = line.split()
        if fields[0] == "I":
            places[plain(fields[1])] = (float(fields[3]) + float(fields[5]) / 2, float(fields[4]) + ROW_HEIGHT / 2)
        elif fields[0] == "P":
            ports[fields[5]] = (float(fields[3]), float(fields[4]))
    return places, ports


def one(cells, pattern):
    found = [name for name in cells if re.fullmatch(pattern, name)]
    if len(found) != 1:
        fail(f"{len(found)} instances match {pattern}")
    return found[0]


class Change:
    """The list being built: new cells with their connections, and pin moves."""

    def __init__(self, release, places, ports):
        self.release = release
        self.drivers, self.loads = index(release)
        self.places = places
        self.ports = ports
        self.cells = {}
        self.order = []
        self.moves = []
        self.comments = {}
        self.fixed = set()
        self.taps = {}

    def tap(self, net, name, long_master, short_master, toward):
        """A release net that the new logic reads goes through one new buffer
        beside the net's driver, so that the release paths on it see a single
        added load and no new wire beyond that buffer's pin. The buffer's size
        follows the distance to the logic that it drives."""
        if net in self.taps:
            return self.taps[net]
        if net in self.drivers:
            driver = self.drivers[net][0]
            x, y = self.places[driver]
        else:
            driver = f"port {net}"
            x, y = self.ports[net]
        far = abs(x - toward[0]) + abs(y - toward[1]) > 30
        self.cell(name, long_master if far else short_master, {"A": net, "Y": name + "_out"},
                  f"tap of {net}, driven by {driver}")
        self.fixed.add(name)
        self.taps[net] = name + "_out"
        return name + "_out"

    def cell(self, name, master, pins, comment=None):
        if name in self.cells or name in self.release:
            fail(f"instance {name} exists")
        self.cells[name] = (master, dict(pins))
        self.order.append(name)
        if comment:
            self.comments[name] = comment

    def move(self, name, pin, net):
        if pin not in self.release[name][1]:
            fail(f"{name} has no pin {pin}")
        self.moves.append((name, pin, self.release[name][1][pin], net))

    def place(self, anchors):
        """Each new cell goes to the mean place of the pins on its nets,
        leaving out wide nets such as clocks and resets."""
        points = collections.defaultdict(list)
        for name, (master, pins) in self.release.items():
            for pin, net in pins.items():
                points[net].append(name)
        for net, place in self.ports.items():
            points[net].append(place)
        for name, pin, old, new in self.moves:
            points[old].remove(name)
            points[new].append(name)
        for name in self.order:
            for pin, net in self.cells[name][1].items():
                points[net].append(name)
        where = dict(anchors)
        for _ in range(40):
            for name in self.order:
                if name in self.fixed:
                    continue
                xs, ys = [], []
                for pin, net in self.cells[name][1].items():
                    others = [other for other in points[net] if other != name]
                    if len(others) > 30:
                        continue
                    for other in others:
                        if isinstance(other, tuple):
                            x, y = other
                        elif other in where:
                            x, y = where[other]
                        else:
                            x, y = self.places[other]
                        xs.append(x)
                        ys.append(y)
                if xs:
                    where[name] = (sum(xs) / len(xs), sum(ys) / len(ys))
        return where


def write(change, path, where):
    with open(path, "w") as out:
        out.write("# ECO 1: the SCALE bit of TIMEOUT on the routed release 1.0 block.\n")
        out.write("# Generated by scripts/eco/eco1_list.py (make eco1-list) from eco/eco1_timer.v,\n")
        out.write("# eco/eco1_ahb.v and the release database; do not edit by hand.\n")
        out.write("# cell NAME MASTER at X Y PIN=NET...: a new cell near X Y (um), legalized by the ECO stage\n")
        out.write("# move INST/PIN NET: a pin taken from its net to another\n\n")
        out.write("prefix eco1_\n\n")
        for name in change.order:
            master, pins = change.cells[name]
            x, y = where[name]
            if name in change.comments:
                out.write(f"# {change.comments[name]}\n")
            connections = " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))
            out.write(f"cell {name} {master} at {x:.3f} {y - ROW_HEIGHT / 2:.3f} {connections}\n")
        out.write("\n")
        for name, pin, old, new in change.moves:
            out.write(f"# was {old}\nmove {name}/{pin} {new}\n")
    print(f"eco1_list: {len(change.order)} cells, {len(change.moves)} moves in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="release 1.0 final netlist")
    parser.add_argument("--dump", required=True, help="instance places of the release database")
    parser.add_argument("--timer", required=True, help="mapped eco/eco1_timer.v")
    parser.add_argument("--ahb", required=True, help="mapped eco/eco1_ahb.v")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    release = read_netlist(args.netlist)
    places, ports = read_dump(args.dump)
    change = Change(release, places, ports)
    drivers, loads = change.drivers, change.loads

    def pin_net(name, pin):
        return release[name][1][pin]

    def qn(pattern):
        return pin_net(one(release, pattern), "QN")

    def leaf_parent(flop):
        leaf = pin_net(flop, "CLK")
        buffer, _ = drivers[leaf]
        if not release[buffer][0].startswith("BUFx12"):
            fail(f"{leaf} is driven by {release[buffer][0]}")
        return pin_net(buffer, "A")

    def nearest_net(nets, place):
        def distance(net):
            x, y = places[drivers[net][0]]
            return abs(x - place[0]) + abs(y - place[1])
        return min(nets, key=distance)

    def buffered(net):
        """Every net that carries net through buffers."""
        found = [net]
        for current in found:
            for name, pin in loads[current]:
                if release[name][0].startswith(("BUFx", "HB")) and pin == "A":
                    found.append(pin_net(name, "Y"))
        return found

    def successor(net):
        scan = [(name, pin) for name, pin in loads[net] if pin == "SI"]
        if len(scan) != 1:
            fail(f"{net} feeds {len(scan)} scan inputs")
        return scan[0][0]

    timer_ports, timer_cells = read_module(args.timer)
    ahb_ports, ahb_cells = read_module(args.ahb)
    anchors = {}

    # SCALE registers and their write, beside each port's TIMEOUT register
    # ahb_hwdata[16] gets the input buffers of ahb_hwdata[15], its neighbour on the edge
    source = "ahb_hwdata[15]"
    net = "ahb_hwdata[16]"
    stage = 0
    while len(loads[source]) == 1 and release[loads[source][0][0]][0].startswith(("BUFx", "HB")):
        buffer = loads[source][0][0]
        name = f"eco1_hwdata16_buffer{stage}"
        change.cell(name, release[buffer][0], {"A": net, "Y": name + "_out"})
        anchors[name] = places[buffer]
        net = name + "_out"
        source = pin_net(buffer, "Y")
        stage += 1
    if stage == 0:
        fail("ahb_hwdata[15] has no input buffer")
    hwdata16 = net

    scale_n = []
    scale_flops = []
    for port in range(4):
        timeout0 = one(release, rf"u_ahb_regs\.cfg_timeout\[{16 * port}\]\$_SDFFE_PN0P_")
        write_gate = drivers[pin_net(timeout0, "D")][0]
        master, pins = release[write_gate]
        if not master.startswith("OA211") or pins["A1"] not in buffered("ahb_hwdata[0]"):
            fail(f"{timeout0} is not loaded through OA211 from ahb_hwdata[0] ({master})")
        hold = drivers[pins["B"]][0]
        if not release[hold][0].startswith("NAND2") or set(release[hold][1].values()) != {pins["A2"], pin_net(timeout0, "QN"), pins["B"]}:
            fail(f"{write_gate} does not hold {timeout0} through a NAND2 of its enable")
        if pins["C"] not in buffered("hrst_n"):
            fail(f"{write_gate} is not cleared by hrst_n")
        flop = f"u_ahb_regs.cfg_scale[{port}]$_SDFFE_PN0P_"
        scale_flops.append((flop, timeout0))
        # The write enable is tapped like the timer's inputs. The reset comes
        # from a new buffer on the input of the buffer that drives the TIMEOUT
        # write gates' reset: that net (105 pins) then keeps its pins and
        # wire, where in run eco1b three more loads took its slew to 325.6 ps
        # at SS against 320.
        if pins["A2"] not in change.taps:
            anchors[f"eco1_scale{port}_tap_enable"] = places[drivers[pins["A2"]][0]]
        enable = change.tap(pins["A2"], f"eco1_scale{port}_tap_enable", TAP_LONG, TAP_SHORT, places[timeout0])
        reset_buffer = drivers[pins["C"]][0]
        if not release[reset_buffer][0].startswith("BUFx"):
            fail(f"the reset of {write_gate} is driven by {release[reset_buffer][0]}")
        reset_parent = pin_net(reset_buffer, "A")
        if reset_parent not in change.taps:
            anchors[f"eco1_scale{port}_tap_reset"] = ports.get(reset_parent, places[reset_buffer])
        reset = change.tap(reset_parent, f"eco1_scale{port}_tap_reset", TAP_LONG, TAP_SHORT, places[timeout0])
        change.cell(f"eco1_scale{port}_hold", release[hold][0], {"A": f"eco1_scale{port}_n", "B": enable, "Y": f"eco1_scale{port}_held"})
        change.cell(f"eco1_scale{port}_write", master, {"A1": hwdata16, "A2": enable, "B": f"eco1_scale{port}_held", "C": reset, "Y": f"eco1_scale{port}_d"})
        change.cell(flop, release[timeout0][0], {"CLK": pin_net(timeout0, "CLK"), "D": f"eco1_scale{port}_d", "SE": pin_net(timeout0, "SE"), "QN": f"eco1_scale{port}_n"})
        for name in (flop, f"eco1_scale{port}_hold", f"eco1_scale{port}_write"):
            anchors[name] = places[timeout0]
        scale_n.append(f"eco1_scale{port}_n")

    # the four SCALE flops as one run of the hclk chain, after the first
    first = scale_flops[0][1]
    after = successor(pin_net(first, "QN"))
    previous = pin_net(first, "QN")
    for flop, _ in scale_flops:
        change.cells[flop][1]["SI"] = previous
        previous = change.cells[flop][1]["QN"]
    change.move(after, "SI", previous)

    # read-back of SCALE in bit 16
    read16 = one(release, r"u_ahb_regs\.read_data\[16\]\$_SDFF_PN0_")
    gate = drivers[pin_net(read16, "D")][0]
    if not release[gate][0].startswith("OA21x"):
        fail(f"{read16} is not loaded through OA21 ({release[gate][0]})")
    value_old = pin_net(gate, "A1")
    nets = {"value16_old": value_old, "value16": "eco1_value16"}
    for bit in range(10):
        word = one(release, rf"u_ahb_regs\.data_word\[{bit}\]\$_SDFFE_PN0P_")
        nets[f"data_word_n[{bit}]"] = change.tap(pin_net(word, "QN"), f"eco1_ahb_tap_data_word{bit}",
                                                 TAP_LONG, TAP_SHORT, places[gate])
        anchors[f"eco1_ahb_tap_data_word{bit}"] = places[word]
    for port in range(4):
        nets[f"scale_n[{port}]"] = scale_n[port]
    for name, (master, pins) in ahb_cells.items():
        cell_pins = {pin: nets.get(net, f"eco1_ahb_{net.strip('_')}") for pin, net in pins.items()}
        change.cell(f"eco1_ahb_{name.strip('_')}", master, cell_pins)
        anchors[f"eco1_ahb_{name.strip('_')}"] = places[gate]
    change.move(gate, "A1", "eco1_value16")

    # per port: the long count, its compare and the choice of scale
    for port in range(4):
        control = f"u_port{port}.u_port_ctrl"
        expired = one(release, rf"u_port{port}\.u_port_ctrl\.timeout_expired\$_SDFF_PN0_")
        ticks15 = one(release, rf"u_port{port}\.u_port_ctrl\.ticks\[15\]\$_SDFFE_PP0P_")
        tick_flops = [one(release, rf"u_port{port}\.u_port_ctrl\.ticks\[{bit}\]\$_SDFFE_PP0P_") for bit in range(16)]
        center = (sum(places[f][0] for f in tick_flops) / 16, sum(places[f][1] for f in tick_flops) / 16)
        prefix = f"eco1_p{port}_"

        nets = {
            "rst_n": nearest_net(buffered("core_rst_n")[1:], center),
            "link_up_n": qn(rf"u_port{port}\.u_link_sync\.sync_out\$_SDFF_PN0_"),
            "freeze_enable_n": qn(rf"u_ahb_regs\.cfg_freeze_enable\[{port}\]\$_SDFFE_PN1P_"),
            "scale_n": scale_n[port],
            "expired_old": pin_net(expired, "D"),
            "expired_d": prefix + "expired_d",
        }
        for bit in range(3):
            nets[f"state_n[{bit}]"] = qn(rf"u_port{port}\.u_port_ctrl\.state\[{bit}\]\$_SDFFE_PN[01]P_")
        for bit in range(6):
            nets[f"prescale_n[{bit}]"] = qn(rf"u_port{port}\.u_port_ctrl\.prescale\[{bit}\]\$_SDFFE_PP0P_")
        for bit in range(16):
            nets[f"timeout_n[{bit}]"] = qn(rf"u_ahb_regs\.cfg_timeout\[{16 * port + bit}\]\$_SDFFE_PN[01]P_")

        # Release nets that the timer reads, each through one tap buffer; the
        # release 1.0 next state of timeout_expired is not tapped, since its
        # flop's D pin moves off it.
        for key in list(nets):
            if key in ("scale_n", "expired_old", "expired_d"):
                continue
            tap_name = prefix + "tap_" + re.sub(r"\W", "", key.replace("[", "_"))
            if nets[key] not in change.taps:
                anchors[tap_name] = places[change.drivers[nets[key]][0]]
            nets[key] = change.tap(nets[key], tap_name, TAP_LONG, TAP_SHORT, center)

        # new flops, stitched after ticks[15] and clocked from a leaf of their own
        flops = [(f"long_prescale", bit) for bit in range(6)] + [(f"long_ticks", bit) for bit in range(16)]
        clock = prefix + "clk"
        enable = prefix + "scan_enable"
        change.cell(prefix + "clkbuf", "BUFx12_ASAP7_75t_SL", {"A": leaf_parent(ticks15), "Y": clock})
        change.cell(prefix + "scan_enable_buf", "BUFx2_ASAP7_75t_R", {"A": pin_net(ticks15, "SE"), "Y": enable})
        after = successor(pin_net(ticks15, "QN"))
        previous = pin_net(ticks15, "QN")
        for register, bit in flops:
            name = f"{control}.{register}[{bit}]$_SDFFE_PP0P_"
            nets[f"{register}_n[{bit}]"] = f"{prefix}{register}_n{bit}"
            nets[f"{register}_d[{bit}]"] = f"{prefix}{register}_d{bit}"
            change.cell(name, release[ticks15][0], {
                "CLK": clock, "D": f"{prefix}{register}_d{bit}", "SE": enable, "SI": previous,
                "QN": f"{prefix}{register}_n{bit}"})
            previous = f"{prefix}{register}_n{bit}"
        change.move(after, "SI", previous)
        change.move(expired, "D", prefix + "expired_d")

        for name, (master, pins) in timer_cells.items():
            cell_pins = {}
            for pin, net in pins.items():
                cell_pins[pin] = nets[net] if net in nets else prefix + net.strip("_")
            change.cell(prefix + name.strip("_"), master, cell_pins)
        for name in change.order:
            if name.startswith(prefix) or name.startswith(control):
                anchors.setdefault(name, center)

    missing = [name for name in change.order if name not in anchors]
    if missing:
        fail(f"no anchor for {missing[:5]}")
    write(change, args.out, change.place(anchors))


if __name__ == "__main__":
    main()
