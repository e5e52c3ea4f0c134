#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_equiv_netlist.py : registers cut to named next-state ports
# ---------------------------------------------------------------------------
import argparse
import json
import sys

GATE_CELL = "ICGx1_ASAP7_75t_L"


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def width(cell):
    return int(cell["parameters"]["WIDTH"], 2)


def one_bit(cell, port):
    bits = cell["connections"][port]
    if len(bits) != 1:
        fail(f"{port} of a clock gate has {len(bits)} bits")
    return bits[0]


def bit_names(module):
    # Each bit takes the name of a public wire that holds it, preferring a
    # register variable (*_q) and then the wire nearest the top, so that a
    # port alias such as u_slice0.u_alu.p does not name the P register
    ranked = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        rank = (not name.split(".")[-1].endswith("_q"), name.count("."), name)
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and (bit not in ranked or rank < ranked[bit][0]):
                ranked[bit] = (rank, f"{name}[{index}]")
    return {bit: entry[1] for bit, entry in ranked.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--ports", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        design = json.load(stream)
    module = design["modules"][arguments.top]
    cells = module["cells"]
    ports = module["ports"]
    root = ports[arguments.clock]["bits"]
    if len(root) != 1:
        fail(f"the clock {arguments.clock} is not one bit")
    root = root[0]
    names = bit_names(module)
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

    def new_cell(name, kind, parameters, inputs, bits):
        nonlocal next_bit
        result = list(range(next_bit, next_bit + bits))
        next_bit += bits
        directions = {port: "input" for port in inputs}
        directions["Y"] = "output"
        connections = dict(inputs)
        connections["Y"] = result
        cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                       "port_directions": directions, "connections": connections}
        return result

    # ----- Clock gates ------------------------------------------------------

    # The kit gate's latch holds ENA or SE through the high phase of clk, so
    # a register behind it takes its input at an edge exactly when that
    # enable was high in the cycle before, as a register enable does
    enables = {}
    for name, cell in list(cells.items()):
        if cell["type"] != GATE_CELL:
            continue
        if one_bit(cell, "CLK") != root:
            fail(f"clock gate {name} is not on {arguments.clock}")
        parameters = {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"}
        enable = new_cell(f"$equiv_enable${name}", "$or", parameters,
                          {"A": [one_bit(cell, "ENA")], "B": [one_bit(cell, "SE")]}, 1)
        enables[one_bit(cell, "GCLK")] = enable[0]
        del cells[name]

    # ----- Registers --------------------------------------------------------

    # Each register bit becomes an input (its content) and an output (its
    # next content, the enable folded in), both named after the register
    register_ports = {}
    gated = 0
    plain = 0
    for name, cell in list(cells.items()):
        kind = cell["type"]
        if kind != "$dff":
            if any(word in kind for word in ("dff", "latch", "mem")) or kind in ("$ff", "$sr") or not kind.startswith("$"):
                fail(f"{name} is a {kind}, which the proof does not model")
            continue
        if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
            fail(f"register {name} takes the falling edge")
        clock = cell["connections"]["CLK"][0]
        content = cell["connections"]["Q"]
        following = cell["connections"]["D"]
        if clock in enables:
            parameters = {"WIDTH": cell["parameters"]["WIDTH"]}
            following = new_cell(f"$equiv_hold${name}", "$mux", parameters,
                                 {"A": content, "B": following, "S": [enables[clock]]}, width(cell))
            gated += width(cell)
        elif clock == root:
            plain += width(cell)
        else:
            fail(f"register {name} has a clock that is neither {arguments.clock} nor a clock gate's")
        for bit, next_state in zip(content, following):
            if bit not in names:
                fail(f"register {name} has a bit with no public name")
            register_ports["state:" + names[bit]] = {"direction": "input", "bits": [bit]}
            register_ports["next:" + names[bit]] = {"direction": "output", "bits": [next_state]}
        del cells[name]

    # A gated clock may reach register clocks alone
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and set(bits) & set(enables):
                fail(f"a gated clock drives {port} of {name}")
    for name, port in ports.items():
        if set(port["bits"]) & set(enables):
            fail(f"a gated clock drives the port {name}")
    module["netnames"] = {name: net for name, net in module["netnames"].items()
                          if not set(net["bits"]) & set(enables)}

    # Ports in one order in both designs, so that the proof matches them by
    # name and reports a failing output by its name
    for name in sorted(register_ports):
        ports[name] = register_ports[name]
    with open(arguments.ports, "w") as stream:
        for name, port in ports.items():
            stream.write(f"{port['direction']:6}  {len(port['bits']):3}  {name}\n")

    design["modules"] = {arguments.top: module}
    with open(arguments.output, "w") as stream:
        json.dump(design, stream)
    print(f"{arguments.top}: {len(enables)} clock gates, {gated} gated and {plain} plain register bits")


if __name__ == "__main__":
    main()
