#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_x_check.py : four-state check of control outputs after reset
# ---------------------------------------------------------------------------
import argparse
import fnmatch
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import LIBERTY_DIR, LIBERTY_GLOBS, CheckError, model_source, read_cells, read_netlists

KIT_CELL = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_(?:L|R|SL))\b")
DEFINE = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)(?:=(.*))?$")
SLICE_DEFINE = "DSP_SLICES"
SLICE_PARAMETER = "SLICES"


# ===========================================================================
# Design description
# ===========================================================================

def read_design(path):
    """Source files, include folders and defines of a design description."""
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError("cannot read %s: %s" % (path, error))
    files = design.get("files")
    if not isinstance(files, list) or not files:
        raise CheckError("%s lists no source files" % path)
    defines = []
    entries = design.get("defines", [])
    if not isinstance(entries, list):
        raise CheckError("the defines of %s are not a list" % path)
    for entry in entries:
        match = DEFINE.match(entry) if isinstance(entry, str) else None
        if match is None:
            raise CheckError("cannot parse the define %r of %s" % (entry, path))
        defines.append((match.group(1), match.group(2)))
    return files, design.get("inc", []), defines


def define_options(defines):
    return ["-D%s" % name if value is None else "-D%s=%s" % (name, value) for name, value in defines]


def defined_slices(design, defines):
    """The slice count that the design description defines, or None."""
    values = dict(defines)
    if SLICE_DEFINE not in values:
        return None
    text = values[SLICE_DEFINE]
    if text is None or not re.fullmatch(r"[0-9]+", text.strip()):
        raise CheckError("cannot parse the slice count %s in %s" % (
            SLICE_DEFINE if text is None else "%s=%s" % (SLICE_DEFINE, text), design))
    return int(text)


# ===========================================================================
# Ports of the top
# ===========================================================================

def rtl_ports(path, top):
    """Parameters and ports of an ANSI module header: (name, direction, width text)."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    header = re.search(r"\bmodule\s+%s\s*(#\s*\((.*?)\))?\s*\((.*?)\);" % top, text, re.S)
    if header is None:
        raise CheckError("no ANSI header of %s in %s" % (top, path))
    parameters = []
    values = {}
    for name, text in re.findall(r"parameter\s+(?:int\s+)?(\w+)\s*=\s*([^,\)]+)", header.group(2) or ""):
        try:
            values[name] = int(eval(text.strip(), {"__builtins__": {}}, dict(values)))
        except Exception:
            raise CheckError("cannot evaluate the default %s = %s of %s in %s" % (name, text.strip(), top, path))
        parameters.append((name, values[name]))
    ports = re.findall(r"\b(input|output)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)", header.group(3))
    return parameters, [(name, direction, width) for direction, width, name in ports]


def netlist_ports(modules, top):
    module = modules[top]
    ports = []
    for name in module.ports:
        width = "[%d:%d]" % module.ranges[name] if name in module.ranges else ""
        ports.append((name, module.directions[name], width))
    return [], ports


def width_of(width, parameters):
    if not width:
        return 1
    high, low = width.strip("[]").split(":")
    values = dict(parameters)
    try:
        return abs(eval(high, {"__builtins__": {}}, values) - eval(low, {"__builtins__": {}}, values)) + 1
    except Exception:
        raise CheckError("cannot evaluate the port width %s" % width)


# ===========================================================================
# Testbench
# ===========================================================================

def matching(name, patterns):
    return any(fnmatch.fnmatch(name, pattern) for pattern in patterns)


def write_bench(path, top, parameters, ports, options):
    clocks = dict(item.split(":") if ":" in item else (item, "1") for item in options.clock)
    period = int(round(options.period_ns * 1000))
    inputs = [(name, width) for name, direction, width in ports if direction == "input"]
    checked = [(name, width) for name, direction, width in ports
               if direction == "output" and matching(name, options.check)]
    missing = [pattern for pattern in options.check if not any(fnmatch.fnmatch(name, pattern) for name, _ in checked)]
    if missing:
        raise CheckError("no output of %s matches %s" % (top, " ".join(missing)))
    for name in list(clocks) + options.reset:
        if name not in dict(inputs):
            raise CheckError("%s is not an input of %s" % (name, top))

    lines = ["`timescale 1ps/1ps", "module reset_x_tb;"]
    lines += ["  localparam int %s = %s;" % (name, value) for name, value in parameters]
    lines += ["  logic %s %s;" % (width, name) for name, direction, width in ports]
    lines.append("  %s dut (%s);" % (top, ", ".join(".%s(%s)" % (name, name) for name, _, _ in ports)))
    lines += ["  integer cycle;", "  integer slice;", "  integer unknown;", "  integer checked;", ""]

    # Parameters as the simulator elaborates them
    if parameters:
        lines.append("  initial begin")
        lines += ['    $display("PARAMETER %s %%0d", dut.%s);' % (name, name) for name, _ in parameters]
        lines += ["  end", ""]

    # Clocks
    lines.append("  initial begin")
    for name in clocks:
        lines.append("    %s = 1'b0;" % name)
    lines.append("    forever begin")
    lines.append("      #%d;" % (period // 2))
    for name, divide in clocks.items():
        lines.append("      %s = %s;" % (name, "1'b1" if divide == "1" else "!%s" % name))
    lines.append("      #%d;" % (period - period // 2))
    for name, divide in clocks.items():
        if divide == "1":
            lines.append("      %s = 1'b0;" % name)
    lines += ["    end", "  end", ""]

    # Known inputs from the start, changed at each falling edge
    lines.append("  task automatic drive_inputs();")
    for name, width in inputs:
        if name in clocks or name in options.reset:
            continue
        if matching(name, options.high):
            lines.append("    %s = '1;" % name)
        elif matching(name, options.low):
            lines.append("    %s = '0;" % name)
        elif matching(name, options.high_after_reset):
            lines.append("    %s = (cycle < %d) ? '0 : '1;" % (name, options.reset_cycles))
        else:
            words = (width_of(width, parameters) + 31) // 32
            lines.append("    %s = {%s};" % (name, ", ".join(["$urandom"] * words)))
    lines += ["  endtask", ""]

    # Checks at the falling edge of the first clock
    lines += ["  initial begin", "    unknown = 0;", "    checked = 0;", "    cycle = 0;"]
    lines += ["    %s = 1'b0;" % name for name in options.reset]
    lines.append("    drive_inputs();")
    lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % (options.reset_cycles + options.run_cycles))
    lines.append("      @(negedge %s);" % options.clock[0].split(":")[0])
    lines.append("      if (cycle == 0 || cycle >= %d) begin" % options.check_from)
    for name, width in checked:
        bits = width_of(width, parameters)
        if matching(name, options.per_slice):
            lines += ["        for (slice = 0; slice < %d; slice = slice + 1) begin" % bits,
                      "          checked = checked + 1;",
                      "          if ((^%s[slice]) === 1'bx) begin" % name,
                      '            $display("UNKNOWN %%0d %s[%%0d] %%b", cycle, slice, %s[slice]);' % (name, name),
                      "            unknown = unknown + 1;",
                      "          end",
                      "        end"]
        else:
            lines += ["        checked = checked + 1;",
                      "        if ((^{%s}) === 1'bx) begin" % name,
                      '          $display("UNKNOWN %%0d %s %%b", cycle, %s);' % (name, name),
                      "          unknown = unknown + 1;",
                      "        end"]
    lines.append("      end")
    lines.append("      if (cycle == %d) begin" % options.reset_cycles)
    lines += ["        %s = 1'b1;" % name for name in options.reset]
    lines.append("      end")
    lines.append("      drive_inputs();")
    lines += ["    end",
              '    $display("CHECKED %0d %0d", checked, unknown);',
              "    $finish;",
              "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return checked


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    sources = parser.add_mutually_exclusive_group(required=True)
    sources.add_argument("--files", nargs="+")
    sources.add_argument("--design", help="a design description, whose files and defines are read")
    parser.add_argument("--netlist", action="store_true", help="the files are a netlist of kit cells")
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", help="a patch applied to a copy of the files")
    parser.add_argument("--clock", action="append", required=True, help="NAME, or NAME:2 for a clock at half rate")
    parser.add_argument("--period-ns", type=float, default=1.176)
    parser.add_argument("--reset", action="append", required=True, help="an active-low reset")
    parser.add_argument("--reset-cycles", type=int, default=24)
    parser.add_argument("--check-from", type=int, default=20)
    parser.add_argument("--run-cycles", type=int, default=64)
    parser.add_argument("--check", type=lambda text: text.split(","), required=True)
    parser.add_argument("--per-slice", type=lambda text: text.split(","), default=[])
    parser.add_argument("--high", type=lambda text: text.split(","), default=[])
    parser.add_argument("--low", type=lambda text: text.split(","), default=[])
    parser.add_argument("--high-after-reset", type=lambda text: text.split(","), default=[])
    options = parser.parse_args()
    started = time.time()
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)

    # Sources and defines
    paths, includes, defines = options.files, [], []
    if options.design:
        if options.netlist:
            raise CheckError("--design names RTL, not a netlist")
        paths, includes, defines = read_design(options.design)
        count = defined_slices(options.design, defines)

    # Sources, patched in a copy
    files = [os.path.abspath(path) for path in paths]
    if options.patch:
        copy = os.path.join(work, "src")
        shutil.rmtree(copy, ignore_errors=True)
        for path in paths:
            target = os.path.join(copy, path)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy(path, target)
        with open(options.patch) as handle:
            status = subprocess.call(["patch", "-p1", "-d", copy], stdin=handle, stdout=subprocess.DEVNULL)
        if status != 0:
            raise CheckError("%s does not apply to %s" % (options.patch, " ".join(paths)))
        files = [os.path.join(copy, path) for path in paths]
    compile_options = define_options(defines) + ["-I%s" % os.path.abspath(path) for path in includes]

    # Ports and kit cells
    if options.netlist:
        modules = read_netlists(files)
        if options.top not in modules:
            raise CheckError("module %s is not in %s" % (options.top, " ".join(paths)))
        parameters, ports = netlist_ports(modules, options.top)
        used = sorted({cell for module in modules.values() for cell, _, _ in module.instances
                       if cell not in modules})
    else:
        header = next((path for path in files if re.search(r"\bmodule\s+%s\b" % options.top, open(path).read())), None)
        if header is None:
            raise CheckError("no file holds module %s" % options.top)

        # The header's defaults are read after the preprocessor, with the
        # description's defines, as the simulator will see them
        preprocessed = os.path.join(work, "preprocessed.sv")
        log = os.path.join(work, "preprocess.log")
        with open(log, "w") as handle:
            status = subprocess.call(["iverilog", "-g2012", "-E", "-o", preprocessed] + compile_options + files,
                                     stdout=handle, stderr=subprocess.STDOUT)
        if status != 0:
            raise CheckError("the preprocessor failed (exit %d), see %s" % (status, log))
        parameters, ports = rtl_ports(preprocessed, options.top)
        used = sorted({cell for path in files for cell in KIT_CELL.findall(open(path).read())})
        if options.design:
            default = dict(parameters).get(SLICE_PARAMETER)
            if default is None:
                raise CheckError("%s has no %s parameter" % (options.top, SLICE_PARAMETER))
            if count is None:
                print("%s %d from the default in %s, since %s defines no %s" % (
                    SLICE_PARAMETER, default, paths[files.index(header)], options.design, SLICE_DEFINE))
            else:
                print("%s %d from %s" % (SLICE_PARAMETER, count, options.design))
                if default != count:
                    raise CheckError("the top's %s is %d with %s=%d, so the RTL does not take the define" % (
                        SLICE_PARAMETER, default, SLICE_DEFINE, count))

    libraries = sorted(path for pattern in LIBERTY_GLOBS for path in glob.glob(os.path.join(LIBERTY_DIR, pattern)))
    cells = read_cells(used, libraries)
    missing = [cell for cell in used if cell not in cells]
    if missing:
        raise CheckError("no Liberty cell for %s" % " ".join(missing))
    models = os.path.join(work, "cells.v")
    with open(models, "w") as handle:
        handle.write("// Generated by scripts/reset_x_check.py from the kit's Liberty\n")
        for cell in used:
            handle.write(model_source(cell, cells[cell]))

    # Simulation
    bench = os.path.join(work, "reset_x_tb.sv")
    checked = write_bench(bench, options.top, parameters, ports, options)
    simulation = os.path.join(work, "reset_x.vvp")
    log = os.path.join(work, "compile.log")
    with open(log, "w") as handle:
        status = subprocess.call(["iverilog", "-g2012", "-o", simulation, "-s", "reset_x_tb"] + compile_options +
                                 [bench, models] + files, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0:
        raise CheckError("iverilog failed (exit %d), see %s" % (status, log))
    with open(log) as handle:
        mismatch = next((line.strip() for line in handle if re.search(r"expects \d+ bit\(s\), given \d+", line)), None)
    if mismatch:
        raise CheckError("a port of the bench and the top differ in width: %s" % mismatch)
    log = os.path.join(work, "simulate.log")
    with open(log, "w") as handle:
        status = subprocess.call(["vvp", "-n", simulation], stdout=handle, stderr=subprocess.STDOUT)
    if status != 0:
        raise CheckError("vvp failed (exit %d), see %s" % (status, log))

    # Verdict
    unknown = {}
    before = 0
    summary = None
    elaborated = {}
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "PARAMETER":
                elaborated[fields[1]] = int(fields[2])
            elif fields and fields[0] == "UNKNOWN" and fields[1] == "0":
                before += 1
            elif fields and fields[0] == "UNKNOWN":
                unknown.setdefault(fields[2], []).append((int(fields[1]), fields[3]))
            elif fields and fields[0] == "CHECKED":
                summary = (int(fields[1]), int(fields[2]))
    if summary is None:
        raise CheckError("the simulation ended early, see %s" % log)
    for name, value in parameters:
        if elaborated.get(name) != value:
            raise CheckError("the simulator elaborates %s = %s, the bench was written for %d" % (
                name, elaborated.get(name, "nothing"), value))
    print("%s: %d outputs checked (%s) in cycles %d to %d, resets released after cycle %d, %.0f s" % (
        options.top, len(checked), " ".join(name for name, _ in checked), options.check_from,
        options.reset_cycles + options.run_cycles - 1, options.reset_cycles, time.time() - started))
    print("%d checked bits or slices were unknown in cycle 0, before the resets acted" % before)
    failures = []
    if before == 0:
        failures.append("no checked output is unknown before the resets act, so a missing reset could not show")
    for name, seen in sorted(unknown.items(), key=lambda item: item[1][0]):
        failures.append("%s is %s in cycle %d, unknown in %d cycles up to %d" % (
            name, seen[0][1], seen[0][0], len(seen), seen[-1][0]))
    for failure in failures:
        print("FAIL: %s" % failure)
    print("reset x %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print("ERROR: %s" % error)
        print("reset x FAIL")
        sys.exit(1)
