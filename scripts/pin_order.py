#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pin_order.py : pin order table of the abstracts for the documents
# ---------------------------------------------------------------------------
import argparse
import os
import re
import sys

SIDES = ("south", "west", "north", "east")

# A bus whose runs of neighbouring bits average fewer pins than this shares
# its stretch of the edge with other buses, and gets one row for the stretch
MIN_RUN = 4


def fail(message):
    sys.exit(f"pin_order.py: {message}")


# ===== LEF ==================================================================

def read_macros(path):
    macros = []
    macro = None
    pin = None
    layer = None
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro = {"name": words[1], "size": None, "pins": []}
            elif macro is None:
                continue
            elif keyword == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
            elif pin is not None and keyword == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif pin is not None and keyword == "USE":
                pin["use"] = words[1]
            elif pin is not None and keyword == "LAYER":
                layer = words[1]
            elif pin is not None and keyword == "RECT":
                if layer is None:
                    fail(f"{path}:{number}: shape of {pin['name']} without a layer")
                pin["shapes"].append((layer, *map(float, words[-4:])))
            elif keyword == "END" and pin is not None and words[1:2] == [pin["name"]]:
                macro["pins"].append(pin)
                pin = None
                layer = None
            elif keyword == "END" and pin is None and words[1:2] == [macro["name"]]:
                if macro["size"] is None:
                    fail(f"{path}: macro {macro['name']} has no size")
                macros.append(macro)
                macro = None
    if not macros:
        fail(f"{path} defines no macro")
    return macros


# ===== Order ================================================================

# Each signal pin with its side, its place along the side and its layer
def place(macro):
    width, height = macro["size"]
    placed = {side: [] for side in SIDES}
    for pin in macro["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            fail(f"{macro['name']}: pin {pin['name']} has no shape")
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        edges = {"west": x0 <= 0.0, "east": x1 >= width, "south": y0 <= 0.0, "north": y1 >= height}
        sides = [side for side in SIDES if edges[side]]
        if len(sides) != 1:
            fail(f"{macro['name']}: pin {pin['name']} lies on {len(sides)} edges")
        side = sides[0]
        along = (y0 + y1) / 2 if side in ("west", "east") else (x0 + x1) / 2
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        bus, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        placed[side].append({"along": along, "layer": layer, "bus": bus, "bit": bit, "name": pin["name"]})
    for pins in placed.values():
        pins.sort(key=lambda pin: (pin["along"], pin["layer"], pin["name"]))
        for order, pin in enumerate(pins, 1):
            pin["order"] = order
    return placed


# Neighbouring pins of one bus whose bits step by one in one direction
def runs(pins):
    found = []
    for pin in pins:
        last = found[-1] if found else None
        if last and last["bus"] == pin["bus"] and pin["bit"] is not None and last["pins"][-1]["bit"] is not None:
            step = pin["bit"] - last["pins"][-1]["bit"]
            if abs(step) == 1 and last["step"] in (0, step):
                last["pins"].append(pin)
                last["step"] = step
                continue
        found.append({"bus": pin["bus"], "pins": [pin], "step": 0})
    return found


def names(bus, pins):
    bits = [pin["bit"] for pin in pins]
    if bits[0] is None:
        return bus
    if len(bits) == 1:
        return f"{bus}[{bits[0]}]"
    steps = {later - earlier for earlier, later in zip(bits, bits[1:])}
    if steps == {1} or steps == {-1}:
        return f"{bus}[{bits[0]}:{bits[-1]}]"
    return f"{bus}[{min(bits)}:{max(bits)}], bits out of order"


def rows(pins):
    by_bus = {}
    for run in runs(pins):
        by_bus.setdefault(run["bus"], []).append(run)
    found = []
    for bus, bus_runs in by_bus.items():
        count = sum(len(run["pins"]) for run in bus_runs)
        if len(bus_runs) > 1 and count / len(bus_runs) < MIN_RUN:
            members = sorted((pin for run in bus_runs for pin in run["pins"]), key=lambda pin: pin["order"])
            found.append((members, True))
        else:
            found.extend((run["pins"], False) for run in bus_runs)
    found.sort(key=lambda row: row[0][0]["order"])
    return found


# ===== Table ================================================================

def table(macro):
    width, height = macro["size"]
    placed = place(macro)
    count = sum(len(pins) for pins in placed.values())
    lines = [
        f"The {count} signal pins of ``{macro['name']}`` ({width:g} by {height:g} um) are listed below.",
        "",
        f".. list-table:: Pin order of {macro['name']}",
        "   :header-rows: 1",
        "   :widths: 8 8 22 8 54",
        "",
        "   * - Side",
        "     - Layer",
        "     - Order",
        "     - Pins",
        "     - Names",
    ]
    for side in SIDES:
        for members, interleaved in rows(placed[side]):
            first = members[0]["order"]
            last = members[-1]["order"]
            order = str(first) if first == last else f"{first} to {last}"
            if interleaved:
                order += ", interleaved"
            layers = ", ".join(sorted({pin["layer"] for pin in members}))
            lines += [
                f"   * - {side}",
                f"     - {layers}",
                f"     - {order}",
                f"     - {len(members)}",
                f"     - ``{names(members[0]['bus'], members)}``",
            ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Pin order table of abstract LEF views")
    parser.add_argument("lefs", nargs="+", help="abstract LEF files, one table for each macro")
    parser.add_argument("-o", "--output", default="doc/generated/pin_order.rst")
    arguments = parser.parse_args()

    text = [
        ".. Generated by `make pin-order` (scripts/pin_order.py) from the abstract LEF of each level. Do not edit.",
        "",
        "Pins are counted along each edge from its south end on the west and east",
        "edges, and from its west end on the south and north edges. A range such as",
        "``south_a[0:12]`` names the bits in that order. An interleaved bus shares",
        "its stretch of the edge with other buses, pin by pin, and the hand-off pin",
        "files give the place of every pin. Supply pins are left out.",
    ]
    for path in arguments.lefs:
        for macro in read_macros(path):
            text += ["", table(macro)]

    os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
    with open(arguments.output + ".tmp", "w") as channel:
        channel.write("\n".join(text) + "\n")
    os.replace(arguments.output + ".tmp", arguments.output)


if __name__ == "__main__":
    main()
