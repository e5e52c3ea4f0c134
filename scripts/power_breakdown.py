#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_breakdown.py : sign-off power by unit, cell role and register bank
# ---------------------------------------------------------------------------
import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

# The group sums must match report.json's own cell power within this share
REPORT_TOLERANCE_PCT = 0.1

# The groups must add up to the per-instance file to rounding alone
INSTANCE_TOLERANCE_PCT = 1e-6

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PHYSICAL_CELLS = ("FILLER", "TAPCELL", "DECAP")
SEQUENTIAL_CELLS = ("SDF", "DFF", "DHL", "DLL", "ICG")
BANK_NAMES = {"a1": "A1", "a2": "A2", "b": "B", "c": "C", "d": "D", "ctrl": "CTRL", "ad": "AD",
              "m": "M", "p": "P"}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def base_name(cell_type):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", cell_type)


# ===== Inputs ===============================================================

def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as channel:
        try:
            report = json.load(channel)
        except json.JSONDecodeError as error:
            fail(f"{path}: {error}")
    figures = report.get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "macro_power_mw", "workload_ns"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path}: no figure {key}")
    return report


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = []
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                if fields != header:
                    fail(f"{path} line 1: header is not {' '.join(header)}")
                continue
            if len(fields) != 6:
                fail(f"{path} line {number}: {len(fields)} fields, 6 expected")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: a power field is not a number")
            if any(math.isnan(value) or value < 0 for value in values):
                fail(f"{path} line {number}: a power field is negative or not a number")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-6 * max(total, 1e-15) + 1e-18:
                fail(f"{path} line {number}: total_w is not the sum of its parts")
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_activity(folder):
    path = os.path.join(folder, "activity", "activity.tcl")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            # The loop that applies the rates ends the list
            if line.startswith("foreach {objects setter}"):
                break
            match = pattern.match(line)
            if not match:
                fail(f"{path} line {number}: not an activity line")
            try:
                rate = float(match.group(2))
                high = float(match.group(3))
            except ValueError:
                fail(f"{path} line {number}: rate or probability is not a number")
            activity[match.group(1).replace("\\", "")] = (rate, high)
    return activity


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+\[", "[", text).strip()


def split_bus(text):
    """Bits of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)]


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.drivers = {}
        self.loads = defaultdict(list)
        self.read(path)
        self.connect()

    def read(self, path):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        with open(path) as channel:
            text = channel.read()
        aliases = []
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            words = statement.split()
            keyword = words[0]
            if keyword == "endmodule":
                statement = statement[len("endmodule"):].strip()
                if not statement:
                    continue
                words = statement.split()
                keyword = words[0]
            if keyword in ("module", "wire"):
                continue
            if keyword in ("input", "output"):
                match = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
                if not match:
                    fail(f"{path}: port declaration not read: {statement[:80]}")
                name = net_name(match.group(4))
                side = self.inputs if keyword == "input" else self.outputs
                if match.group(2) is None:
                    side.add(name)
                else:
                    high, low = int(match.group(2)), int(match.group(3))
                    for bit in range(min(low, high), max(low, high) + 1):
                        side.add(f"{name}[{bit}]")
                continue
            if keyword == "assign":
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement)
                if not match:
                    fail(f"{path}: assignment not read: {statement[:80]}")
                aliases.append((net_name(match.group(1)), net_name(match.group(2))))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                fail(f"{path}: statement not read: {statement[:80]}")
            cell_type, name, body = match.group(1), net_name(match.group(2)), match.group(3)
            pins = {}
            for pin, connection in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", body):
                bits = split_bus(connection)
                if len(bits) == 1 and not connection.strip().startswith("{"):
                    if bits[0]:
                        pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            self.cells[name] = (cell_type, pins)
        self.aliases = aliases

    def connect(self):
        # An assignment makes its two sides one net
        self.alias = {}
        for left, right in self.aliases:
            self.alias[left] = right
        macro_pins = []
        for name, (cell_type, pins) in self.cells.items():
            macro = not cell_type.endswith(("_L", "_R", "_SL"))
            for pin, net in pins.items():
                net = self.alias.get(net, net)
                if macro:
                    macro_pins.append((name, pin, net))
                elif pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.drivers[port] = (None, port)
        # A macro pin drives its net when no cell or port does
        for name, pin, net in macro_pins:
            if net not in self.drivers:
                self.drivers[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))
        for port in self.outputs:
            self.loads[self.alias.get(port, port)].append((None, port))

    def output_nets(self, name):
        cell_type, pins = self.cells[name]
        return [self.alias.get(net, net) for pin, net in pins.items() if pin in OUTPUT_PINS]

    def input_nets(self, name):
        cell_type, pins = self.cells[name]
        return [self.alias.get(net, net) for pin, net in pins.items() if pin not in OUTPUT_PINS]

    def pin_net(self, name, pin):
        net = self.cells[name][1].get(pin)
        return self.alias.get(net, net)

    def is_sequential(self, name):
        cell_type = self.cells[name][0]
        return cell_type.startswith(SEQUENTIAL_CELLS) or not cell_type.endswith(("_L", "_R", "_SL"))


# ===== Cones ================================================================

def port_class(port):
    port = re.sub(r"\[\d+\]$", "", port)
    for prefix in ("s_axi", "cfg_clk", "scan", "west", "east", "south", "north"):
        if port.startswith(prefix):
            return prefix
    return port


# In the rated configuration the depth attributes are held by case analysis,
# so each stage select passes its register's output: the cone stops there
STAGE_NET = re.compile(r"u_slice\d+\.(a1|a2|b|c|d|ad|m0|m1|p)_stage\[")


def source_classes(netlist):
    """Per net, the port prefixes reached backward through logic."""
    memo = {}

    def visit(net):
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        driver = netlist.drivers.get(net)
        if STAGE_NET.match(net):
            result = frozenset(["register"])
        elif driver is None:
            result = frozenset()
        elif driver[0] is None:
            result = frozenset([port_class(driver[1])])
        elif netlist.is_sequential(driver[0]):
            result = frozenset(["register"])
        else:
            result = frozenset()
            for source in netlist.input_nets(driver[0]):
                result |= visit(source)
        memo[net] = result
        return result

    sys.setrecursionlimit(200000)
    return visit


def backward_cells(netlist, nets, keep):
    """Cells in the logic cone behind the nets whose names pass keep."""
    found = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] is None or netlist.is_sequential(driver[0]):
            continue
        if not keep(driver[0]):
            continue
        found.add(driver[0])
        stack.extend(netlist.input_nets(driver[0]))
    return found


def forward_cells(netlist, nets, keep):
    found = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in netlist.loads.get(net, []):
            if load is None or netlist.is_sequential(load) or not keep(load) or load in found:
                continue
            found.add(load)
            stack.extend(netlist.output_nets(load))
    return found


def clock_roots(netlist):
    """Each clock cell's nearest gate or root port, from the clock ports forward."""
    root = {}
    clock_ports = [port for port in netlist.inputs if port in ("clk", "cfg_clk")]
    stack = [(port, port) for port in clock_ports]
    while stack:
        net, origin = stack.pop()
        for load, pin in netlist.loads.get(net, []):
            if load is None or load in root:
                continue
            cell_type = netlist.cells[load][0]
            if cell_type.startswith("ICG") and pin == "CLK":
                root[load] = origin
                stack.append((netlist.pin_net(load, "GCLK"), load))
            elif not netlist.is_sequential(load) and re.match(r"(BUF|INV|CKINV)", cell_type):
                root[load] = origin
                for out in netlist.output_nets(load):
                    stack.append((out, origin))
    return root


def gate_root(netlist, roots, gate):
    """The clock port at the top of a gate's branch."""
    origin = roots.get(gate)
    while origin in netlist.cells:
        origin = roots.get(origin)
    return origin


# ===== Groups ===============================================================

TILE_ORDER = [
    "pre-adder", "Booth multiplier with its 4:2 tree", "ALU compressor and operand selects",
    "ALU adder", "ALU logic unit", "ALU result select", "ALU mode decode and carry kills",
    "pattern detector", "slice input and stage selects, clears, enables",
    "registers A1", "registers A2", "registers B", "registers C", "registers D", "registers CTRL",
    "registers AD", "registers M", "registers P",
    "attributes", "debug capture", "configuration stage and reset",
    "clock tree buffers", "clock gates", "west-input hold padding", "other hold buffers",
    "input port buffers", "output port buffers", "placement buffers", "tie cells",
    "taps, fillers and end caps", "remainder",
]

SEGMENT_ORDER = [
    "tiles (macro power)", "AXI slave", "bridge", "debug chain end", "boundary bank A",
    "boundary bank B", "boundary bank P", "strip reset stage", "clock spine", "strip clk tree",
    "cfg_clk tree", "clock gates", "hold buffers, south cascade inputs", "hold buffers, AXI4-Lite inputs",
    "other hold buffers",
    "input port buffers", "output port buffers", "placement buffers", "tie cells",
    "taps, fillers and end caps", "remainder",
]


class Classifier:
    def __init__(self, level, netlist):
        self.level = level
        self.netlist = netlist
        self.sources = source_classes(netlist)
        self.roots = clock_roots(netlist)
        self.alu_roles = {}
        self.chain_cells = set()
        self.hold_sources = {}
        if level == "tile":
            self.find_alu_roles()
        else:
            self.find_chain_cells()

    # ----- ALU split --------------------------------------------------------

    def find_alu_roles(self):
        netlist = self.netlist
        slices = sorted({name.split(".")[0] for name in netlist.cells if re.match(r"u_slice\d+\.u_alu\.", name)})
        for slice_name in slices:
            prefix = f"{slice_name}.u_alu."
            adder = f"{slice_name}.u_alu.u_adder."

            def in_alu(name, prefix=prefix, adder=adder):
                return name.startswith(prefix) and not name.startswith(adder)

            def passable(name, prefix=prefix, adder=adder):
                return in_alu(name) or "." not in name

            compressed = [net for net in netlist.drivers
                          if net.startswith((f"{prefix}compressed_sum[", f"{prefix}compressed_carry["))]
            adder_out = [net for net in netlist.drivers
                         if net.startswith((f"{prefix}half_sum[", f"{slice_name}.alu_carry["))]
            compressor = {cell for cell in backward_cells(netlist, compressed, passable) if in_alu(cell)}
            result = {cell for cell in forward_cells(netlist, adder_out, passable)
                      if in_alu(cell) and cell not in compressor}
            behind_result = set()
            for cell in result:
                behind_result |= backward_cells(netlist, netlist.input_nets(cell), passable)
            logic = {cell for cell in behind_result if in_alu(cell)} - compressor - result
            for cell in compressor:
                self.alu_roles[cell] = "ALU compressor and operand selects"
            for cell in result:
                self.alu_roles[cell] = "ALU result select"
            for cell in logic:
                self.alu_roles[cell] = "ALU logic unit"

    # ----- Debug chain end in the bridge ------------------------------------

    def find_chain_cells(self):
        netlist = self.netlist
        chain = {name for name in netlist.cells if name.startswith("u_strip.u_bridge.chain_q_reg")}
        members = set(chain)
        candidates = {name for name in netlist.cells
                      if name.startswith("u_strip.u_bridge.") and not netlist.is_sequential(name)}
        changed = True
        while changed:
            changed = False
            for cell in candidates - members:
                loads = [load for net in netlist.output_nets(cell) for load, pin in netlist.loads.get(net, [])]
                if loads and all(load in members for load in loads):
                    members.add(cell)
                    changed = True
        self.chain_cells = members

    # ----- Cell roles -------------------------------------------------------

    def hold_role(self, name):
        sources = set()
        for net in self.netlist.input_nets(name):
            sources |= self.sources(net)
        self.hold_sources[name] = sources
        return "west" in sources

    def physical_role(self, name, cell_type):
        base = base_name(cell_type)
        if base.startswith(PHYSICAL_CELLS):
            return "taps, fillers and end caps"
        if base.startswith(("TIELO", "TIEHI")):
            return "tie cells"
        return None

    def driven_prefix(self, name):
        """Hierarchy of an unnamed cell, from the nets it drives or the loads beyond them."""
        if name not in self.netlist.cells:
            return None
        for net in self.netlist.output_nets(name):
            if "." in net:
                return net.rsplit(".", 1)[0]
        nets = self.netlist.output_nets(name)
        seen = set(nets)
        while nets:
            counts = defaultdict(int)
            following = []
            for net in nets:
                for load, pin in self.netlist.loads.get(net, []):
                    if load is None:
                        counts[PORT_UNITS.get(port_class(pin), "")] += 1
                    elif "." in load:
                        counts[load.rsplit(".", 1)[0]] += 1
                    else:
                        following.extend(net for net in self.netlist.output_nets(load) if net not in seen)
            counts.pop("", None)
            if counts:
                return max(counts, key=counts.get)
            seen.update(following)
            nets = following

        # Failing that, a named net that drives it
        for net in self.netlist.input_nets(name):
            if not re.match(r"(net\d+|_\d+_)$", net):
                return net.rsplit(".", 1)[0] if "." in net else net
        return None

    def classify(self, name, cell_type):
        role = self.physical_role(name, cell_type)
        if role:
            return role
        if self.level == "tile":
            return self.tile_role(name, cell_type)
        return self.segment_role(name, cell_type)

    def buffer_role(self, name):
        if re.match(r"(hold|delay_)\d+$", name):
            self.hold_role(name)
            sources = self.hold_sources[name]
            if self.level == "tile":
                return "west-input hold padding" if "west" in sources else "other hold buffers"
            if "south" in sources:
                return "hold buffers, south cascade inputs"
            if "s_axi" in sources:
                return "hold buffers, AXI4-Lite inputs"
            return "other hold buffers"
        if re.match(r"(input\d+|scan_in_buffer\d*|scan_enable_buffer\d*)$", name):
            return "input port buffers"
        if re.match(r"(output\d+|scan_out_buffer\d*)$", name):
            return "output port buffers"
        if re.match(r"(place\d+|wire\d+|load_slew\d+|rebuffer\d+|split\d+)$", name):
            return "placement buffers"
        return None

    def tile_role(self, name, cell_type):
        if name in self.roots and not cell_type.startswith("ICG"):
            return "clock tree buffers"
        if cell_type.startswith("ICG"):
            return "clock gates"
        role = self.buffer_role(name)
        if role:
            return role
        if re.match(r"_\d+_$", name):
            prefix = self.driven_prefix(name)
            if prefix is None:
                return "remainder"
            name = f"{prefix}._unnamed_"
        if name in self.alu_roles:
            return self.alu_roles[name]
        match = re.match(r"u_slice\d+\.(.*)$", name)
        if match:
            rest = match.group(1)
            if rest.startswith("u_preadder."):
                return "pre-adder"
            if rest.startswith("u_multiplier."):
                return "Booth multiplier with its 4:2 tree"
            if rest.startswith("u_alu.u_adder."):
                return "ALU adder"
            if rest.startswith("u_alu."):
                return "ALU mode decode and carry kills"
            if rest.startswith("u_pattern_detect."):
                return "pattern detector"
            register = re.match(r"(a1|a2|b|c|d|ctrl|ad|m0|m1|p|detect|bdetect)_q_reg", rest)
            if register:
                key = register.group(1)
                key = {"m0": "m", "m1": "m", "detect": "p", "bdetect": "p"}.get(key, key)
                return f"registers {BANK_NAMES[key]}"
            return "slice input and stage selects, clears, enables"
        if name.startswith("u_attributes"):
            return "attributes"
        if name.startswith("u_debug"):
            return "debug capture"
        if name.startswith(("u_config_stage", "rst_stage", "tile_rst")):
            return "configuration stage and reset"
        return "remainder"

    def segment_role(self, name, cell_type):
        if not cell_type.endswith(("_L", "_R", "_SL")):
            return "tiles (macro power)"
        if cell_type.startswith("ICG"):
            return "clock gates"
        if name.startswith("port_buffer_"):
            net = self.netlist.pin_net(name, "A") if name in self.netlist.cells else None
            return "input port buffers" if net in self.netlist.inputs else "output port buffers"
        if name in self.roots:
            if re.match(r"clock_(spine|feed)_", name):
                return "clock spine"
            origin = self.roots[name]
            while origin in self.netlist.cells:
                origin = self.roots.get(origin)
            return "cfg_clk tree" if origin == "cfg_clk" else "strip clk tree"
        role = self.buffer_role(name)
        if role:
            return role
        if re.match(r"_\d+_$", name):
            prefix = self.driven_prefix(name)
            if prefix is None:
                return "remainder"
            name = f"{prefix}._unnamed_"
        if name in self.chain_cells:
            return "debug chain end"
        for prefix, role in (("u_strip.u_axi_slave.", "AXI slave"), ("u_strip.u_bridge.", "bridge"),
                             ("u_strip.u_boundary_a.", "boundary bank A"),
                             ("u_strip.u_boundary_b.", "boundary bank B"),
                             ("u_strip.u_boundary_p.", "boundary bank P"),
                             ("u_strip.", "strip reset stage")):
            if name.startswith(prefix):
                return role
        return "remainder"


# Unit of an unnamed cell that drives a port of the level directly
PORT_UNITS = {"s_axi": "u_strip.u_axi_slave"}


def slice_of(name):
    match = re.match(r"u_slice(\d+)\.", name)
    return int(match.group(1)) if match else None


# ===== Banks ================================================================

def bank_label(gate):
    parts = gate.split(".")
    if parts[-1] == "u_cell":
        parts = parts[:-1]
    unit = ".".join(parts[:-1])
    key = parts[-1][len("u_gate_"):] if parts[-1].startswith("u_gate_") else parts[-1]
    bank = BANK_NAMES.get(key, key.replace("_", " "))
    return unit_label(unit), bank


def unit_label(unit):
    names = {"": "top", "u_config_stage": "configuration stage", "u_strip": "strip",
             "u_strip.u_axi_slave": "AXI slave", "u_strip.u_bridge": "bridge",
             "u_strip.u_boundary_a": "boundary A", "u_strip.u_boundary_b": "boundary B",
             "u_strip.u_boundary_p": "boundary P"}
    if unit in names:
        return names[unit]
    match = re.match(r"u_(slice|attributes|debug)(\d+)$", unit)
    if match:
        return f"{match.group(1)} {match.group(2)}"
    return unit


def banks(netlist, roots, activity, power):
    """Flops by the gate or port that clocks them, with their activity and power."""
    members = defaultdict(list)
    for name, (cell_type, pins) in netlist.cells.items():
        if not cell_type.startswith(("SDF", "DFF")):
            continue
        net = netlist.pin_net(name, "CLK")
        origin = None
        while True:
            driver = netlist.drivers.get(net)
            if driver is None:
                break
            if driver[0] is None:
                origin = driver[1]
                break
            if netlist.cells[driver[0]][0].startswith("ICG"):
                origin = driver[0]
                break
            inputs = netlist.input_nets(driver[0])
            if len(inputs) != 1:
                break
            net = inputs[0]
        if origin is None:
            fail(f"no clock gate or clock port found behind {name}")
        members[origin].append(name)
    clock_cells = defaultdict(list)
    for cell, origin in roots.items():
        clock_cells[origin].append(cell)
    rows = []
    for origin, flops in members.items():
        if origin in netlist.cells:
            port = gate_root(netlist, roots, origin)
            unit, bank = bank_label(origin)
            clock_rate = activity_rate(activity, f"{origin}.GCLK")
            branch = [origin] + [cell for cell in clock_cells.get(origin, [])
                                 if not netlist.cells[cell][0].startswith("ICG")]
        else:
            port = origin
            prefixes = {flop.rsplit(".", 1)[0] if "." in flop else "" for flop in flops}
            unit = ", ".join(sorted(unit_label(prefix) for prefix in prefixes))
            bank = "ungated"
            clock_rate = activity_rate(activity, port)
            branch = []
        port_rate = activity_rate(activity, port)
        if port_rate <= 0:
            fail(f"clock port {port} does not toggle in activity.tcl")
        toggles = [activity_rate(activity, f"{flop}.QN") for flop in flops]
        frequency = port_rate / 2
        rows.append({
            "unit": unit, "bank": bank, "port": port, "flops": len(flops),
            "clock_share": clock_rate / port_rate,
            "data_rate": sum(toggles) / len(toggles) / frequency,
            "flops_mw": sum(power[flop][3] for flop in flops) * 1e3,
            "clock_mw": sum(power[cell][3] for cell in branch if cell in power) * 1e3,
        })
    return rows


def activity_rate(activity, name):
    if name not in activity:
        fail(f"activity.tcl gives no toggle rate for {name}")
    return activity[name][0]


# ===== Tables ===============================================================

def table(headers, rows, align):
    text = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(text):
        cells = []
        for column, cell in enumerate(row):
            if align[column] == "r" and index > 0:
                cells.append(cell.rjust(widths[column]))
            else:
                cells.append(cell.ljust(widths[column]))
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def milliwatts(value):
    return f"{value * 1e3:.4f}"


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by unit, cell role and register bank.")
    parser.add_argument("folder", help="a level's sign-off folder")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--run", default="", help="run name for the tables' introduction")
    arguments = parser.parse_args()
    folder = arguments.folder.rstrip("/")

    report = read_report(folder)
    figures = report["figures"]
    top = report.get("top")
    if top == "dsp_tile":
        level = "tile"
    elif top == "dsp_segment":
        level = "segment"
    else:
        fail(f"{folder}/report.json: top {top} is neither dsp_tile nor dsp_segment")
    rows = read_instances(folder)
    activity = read_activity(folder)
    netlist = Netlist(os.path.join(folder, "layout", "final.v"))

    # Groups
    classifier = Classifier(level, netlist)
    order = TILE_ORDER if level == "tile" else SEGMENT_ORDER
    groups = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in order}
    by_slice = defaultdict(lambda: [0, 0.0])
    power = {}
    missing = 0
    for name, cell_type, internal, switching, leakage, total in rows:
        power[name] = (internal, switching, leakage, total)
        if name not in netlist.cells and not base_name(cell_type).startswith(PHYSICAL_CELLS):
            missing += 1
        group = classifier.classify(name, cell_type)
        entry = groups[group]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
        owner = slice_of(name)
        if owner is None and re.match(r"_\d+_$", name):
            owner = slice_of(f"{classifier.driven_prefix(name) or ''}.")
        if level == "tile" and owner is not None and group not in ("tie cells", "remainder"):
            by_slice[owner][0] += 1
            by_slice[owner][1] += total
    if missing:
        fail(f"{missing} instances of instances.tsv are not in layout/final.v")

    # Sums against the instance file and the report
    instance_total = sum(row[5] for row in rows)
    group_total = sum(entry[4] for entry in groups.values())
    macro_mw = figures["macro_power_mw"]
    own_mw = figures["power_mw"] - macro_mw
    status = 0
    lines = []
    if abs(group_total - instance_total) > INSTANCE_TOLERANCE_PCT / 100 * instance_total:
        lines.append(f"FAIL: groups sum to {group_total * 1e3:.6f} mW, instances.tsv to {instance_total * 1e3:.6f} mW")
        status = 1
    for key, column in (("power_mw", 4), ("internal_power_mw", 1), ("switching_power_mw", 2),
                        ("leakage_power_mw", 3)):
        expected = own_mw if key == "power_mw" else figures[key]
        measured = sum(entry[column] for entry in groups.values()) * 1e3
        difference = (measured - expected) / expected * 100 if expected else float("inf")
        verdict = "ok" if abs(difference) <= REPORT_TOLERANCE_PCT else "FAIL"
        label = "power_mw less macro_power_mw" if key == "power_mw" else key
        lines.append(f"{verdict}: groups {measured:.4f} mW against report.json {label} {expected:.4f} mW "
                     f"({difference:+.4f}%, tolerance {REPORT_TOLERANCE_PCT}%)")
        if verdict == "FAIL":
            status = 1
    if level == "segment" and macro_mw <= 0:
        lines.append("FAIL: report.json gives no macro power for the tiles")
        status = 1
    clock_groups = [group for group in order if "clock" in group or group.endswith("clk tree")]
    clock_mw = sum(groups[group][4] for group in clock_groups) * 1e3
    lines.append(f"note: clock groups {clock_mw:.4f} mW, report.json clock_power_mw {figures['clock_power_mw']:.4f} mW")
    remainder = groups["remainder"]
    if remainder[0]:
        lines.append(f"note: {remainder[0]} instances fit no group, {remainder[4] * 1e3:.4f} mW in the remainder")

    # Placement buffers by the unit they drive
    placed = defaultdict(lambda: [0, 0.0])
    for name, cell_type, internal, switching, leakage, total in rows:
        if classifier.classify(name, cell_type) != "placement buffers":
            continue
        prefix = classifier.driven_prefix(name)
        unit = classifier.classify(f"{prefix}._unnamed_", "BUFx2_ASAP7_75t_L") if prefix else "remainder"
        # A net name alone cannot tell the ALU's parts apart
        if unit == "ALU mode decode and carry kills":
            unit = "ALU outside its adder"
        placed[unit][0] += 1
        placed[unit][1] += total

    # Banks
    bank_rows = banks(netlist, classifier.roots, activity, power)
    hold = defaultdict(lambda: [0, 0.0])
    for name, sources in classifier.hold_sources.items():
        ports = ", ".join(f"``{source}_``" for source in sorted(sources) if source != "register")
        if not ports:
            key = "registers"
        elif "register" in sources:
            key = f"{ports} and registers"
        else:
            key = ports
        hold[key][0] += 1
        hold[key][1] += power[name][3]

    # Report figures
    print(f"power_breakdown: {folder} ({level}), workload {figures['workload_ns']:.1f} ns")
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        print(f"  {key:24s} {figures[key]:10.4f}")
    for line in lines:
        print(line)

    write(arguments, folder, level, report, order, groups, by_slice, bank_rows, hold, placed, lines)
    if status:
        sys.exit(status)
    print(f"power_breakdown: {len(rows)} instances in {sum(1 for entry in groups.values() if entry[0])} groups, "
          f"written to {arguments.out}")


def write(arguments, folder, level, report, order, groups, by_slice, bank_rows, hold, placed, lines):
    figures = report["figures"]
    level_mw = figures["power_mw"]
    run = f" ({arguments.run})" if arguments.run else ""
    out = []
    out.append(f".. Generated by scripts/power_breakdown.py from {folder}. Do not edit.")
    out.append("")

    # Report figures
    out.append(f"The {level}'s sign-off{run} reports the following power over a workload of "
               f"{figures['workload_ns']:,.1f} ns, at the corner and mode of its configuration.")
    out.append("")
    figure_rows = []
    for key, label in (("power_mw", "Total"), ("internal_power_mw", "Internal"),
                       ("switching_power_mw", "Switching"), ("leakage_power_mw", "Leakage"),
                       ("clock_power_mw", "Clock network"), ("sequential_power_mw", "Sequential"),
                       ("combinational_power_mw", "Combinational"), ("macro_power_mw", "Macros (tiles)")):
        figure_rows.append([label, f"{figures[key]:.4f}"])
    out.append(table(["Figure", "mW"], figure_rows, "lr"))
    out.append("")
    out.append("The groups below are checked against the per-instance file and the report:")
    out.append("")
    out.append(".. code-block:: text")
    out.append("")
    for line in lines:
        out.append(f"   {line}")
    out.append("")

    # Groups
    own_mw = sum(entry[4] for entry in groups.values()) * 1e3
    out.append(f"Every instance of the {level}'s own is counted in one group below. Shares are of the "
               f"level's total of {level_mw:.4f} mW" + (", the tiles included, and of its own cells' "
                                                         f"{own_mw:.4f} mW." if level == "segment" else "."))
    out.append("")
    group_rows = []
    for group in order:
        count, internal, switching, leakage, total = groups[group]
        if group == "tiles (macro power)":
            group_rows.append([group, f"{count}", "", "", "", f"{figures['macro_power_mw']:.4f}",
                               f"{figures['macro_power_mw'] / level_mw * 100:.1f}", ""])
            continue
        if count == 0 and group == "remainder":
            continue
        group_rows.append([group, f"{count:,}", milliwatts(internal), milliwatts(switching),
                           milliwatts(leakage), milliwatts(total), f"{total * 1e3 / level_mw * 100:.1f}",
                           f"{total * 1e3 / own_mw * 100:.1f}"])
    own = sum(entry[4] for group, entry in groups.items())
    group_rows.append(["sum of groups", f"{sum(entry[0] for entry in groups.values()):,}",
                       milliwatts(sum(entry[1] for entry in groups.values())),
                       milliwatts(sum(entry[2] for entry in groups.values())),
                       milliwatts(sum(entry[3] for entry in groups.values())),
                       f"{own * 1e3 + figures['macro_power_mw']:.4f}",
                       f"{(own * 1e3 + figures['macro_power_mw']) / level_mw * 100:.1f}", ""])
    headers = ["Group", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share %"]
    if level == "segment":
        headers.append("Share of own %")
    else:
        group_rows = [row[:-1] for row in group_rows]
    out.append(table(headers, group_rows, "lrrrrrrr"[:len(headers)]))
    out.append("")

    if level == "tile" and by_slice:
        out.append("The slice units, banks, selects and gates of each slice add up as follows.")
        out.append("")
        slice_rows = [[f"slice {index}", f"{count:,}", f"{total * 1e3:.4f}", f"{total * 1e3 / level_mw * 100:.1f}"]
                      for index, (count, total) in sorted(by_slice.items())]
        out.append(table(["Slice", "Cells", "Total mW", "Share %"], slice_rows, "lrrr"))
        out.append("")

    # Hold buffers
    out.append("Hold buffers and delay cells are told apart by the ports and registers in the logic cone behind each one, "
               "traced through the final netlist to the nearest flop. The stage selects count as their "
               "registers, since the depth attributes are held in the rated configuration.")
    out.append("")
    hold_rows = [[key, f"{count:,}", f"{total * 1e3:.4f}", f"{total * 1e3 / level_mw * 100:.2f}"]
                 for key, (count, total) in sorted(hold.items(), key=lambda item: -item[1][1])]
    out.append(table(["Cone behind the buffer", "Buffers", "Total mW", "Share %"], hold_rows, "lrrr"))
    out.append("")

    # Placement buffers
    if placed:
        out.append("The placement buffers are listed below by the group of the cells that they drive.")
        out.append("")
        placed_rows = [[unit, f"{count:,}", f"{total * 1e3:.4f}", f"{total * 1e3 / level_mw * 100:.2f}"]
                       for unit, (count, total) in sorted(placed.items(), key=lambda item: -item[1][1])]
        out.append(table(["Driven group", "Buffers", "Total mW", "Share %"], placed_rows, "lrrr"))
        out.append("")

    # Banks
    out.append("Each register bank is the set of flops behind one clock gate, or behind the clock port with "
               "no gate. The clock share is the gate's output toggle rate over the clock port's, and the data "
               "rate is the mean toggle rate of the flops' outputs over the clock frequency, in toggles a flop "
               "a cycle. Clock power is the gate and the tree buffers below it.")
    out.append("")
    bank_rows = sorted(bank_rows, key=lambda row: (row["port"], row["unit"], row["bank"]))
    rows = []
    for row in bank_rows:
        ratio = row["data_rate"] / row["clock_share"] if row["clock_share"] > 0 else 0.0
        rows.append([row["unit"], row["bank"], row["port"], f"{row['flops']}", f"{row['clock_share'] * 100:.1f}",
                     f"{row['data_rate']:.3f}", f"{ratio:.3f}", f"{row['flops_mw']:.4f}", f"{row['clock_mw']:.4f}"])
    out.append(table(["Unit", "Bank", "Clock", "Flops", "Clock runs %", "Data rate", "Data per clock",
                      "Flops mW", "Clock mW"], rows, "lllrrrrrr"))
    out.append("")

    if level == "tile":
        merged = defaultdict(lambda: {"flops": 0, "clock": 0.0, "data": 0.0, "flops_mw": 0.0, "clock_mw": 0.0})
        for row in bank_rows:
            if not row["unit"].startswith("slice "):
                continue
            entry = merged[row["bank"]]
            entry["flops"] += row["flops"]
            entry["clock"] += row["clock_share"] * row["flops"]
            entry["data"] += row["data_rate"] * row["flops"]
            entry["flops_mw"] += row["flops_mw"]
            entry["clock_mw"] += row["clock_mw"]
        out.append("The slice banks of both slices together, with rates weighted by flops, are listed below.")
        out.append("")
        rows = []
        for bank in BANK_NAMES.values():
            if bank not in merged:
                continue
            entry = merged[bank]
            clock = entry["clock"] / entry["flops"]
            data = entry["data"] / entry["flops"]
            rows.append([bank, f"{entry['flops']}", f"{clock * 100:.1f}", f"{data:.3f}",
                         f"{data / clock if clock else 0:.3f}", f"{entry['flops_mw']:.4f}", f"{entry['clock_mw']:.4f}"])
        out.append(table(["Bank", "Flops", "Clock runs %", "Data rate", "Data per clock", "Flops mW", "Clock mW"],
                         rows, "lrrrrrr"))
        out.append("")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as channel:
        channel.write("\n".join(out))


if __name__ == "__main__":
    main()
