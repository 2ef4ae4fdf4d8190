#!/usr/bin/env python3
# Idle against full-load standard-cell power of one level, from the bench's workload on the final netlist
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

NAME = "idle_power"
WINDOWS = ("load", "idle")
TOP = "idle_power_top"
KIT_LIBRARIES = "platforms/asap7/lib/NLDM"
CORNER = "TT"
ANNOTATED_MIN_PCT = 95.0


def fail(message):
    print(f"CHECK FAIL {NAME}: {message}")
    sys.exit(1)


def read_json(path):
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def window_argument(text):
    match = re.fullmatch(r"([\d.]+):([\d.]+)", text)
    if not match or float(match.group(1)) >= float(match.group(2)):
        raise argparse.ArgumentTypeError(f"'{text}' is not FROM_NS:TO_NS")
    return float(match.group(1)), float(match.group(2))


def run_tool(command, log, cwd=None):
    with log.open("w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode:
        fail(f"{Path(command[0]).name} failed (exit {result.returncode}), see {log}")


def modules_of(path):
    try:
        return set(re.findall(r"^\s*module\s+(\\?[\w$]+)", path.read_text(errors="replace"), re.MULTILINE))
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def without_edge_arcs(liberty):
    kept = []
    position = 0
    for start in (match.start() for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", liberty)):
        if start < position:
            continue
        depth = 0
        for end in range(liberty.index("{", start), len(liberty)):
            depth += {"{": 1, "}": -1}.get(liberty[end], 0)
            if not depth:
                break
        if depth:
            fail("a Liberty timing group does not close")
        if re.search(r"timing_type\s*:\s*\"?(rising|falling)_edge\b", liberty[start:end]):
            kept.append(liberty[position:start])
            position = end + 1
    return "".join(kept) + liberty[position:]


# Typical views that the sign-off configurations give a hardened block
def configured_views(root, macro):
    views = []
    for path in sorted((root / "signoff").glob("*.toml")):
        try:
            configuration = tomllib.loads(path.read_text())
        except (OSError, tomllib.TOMLDecodeError):
            continue
        for entry in configuration.get("macro", []):
            view = entry.get("lib", {})
            if entry.get("name") == macro and isinstance(view, dict) and "typical" in view:
                views.append(root / view["typical"])
    return views


# Simulation sources: the final netlist, kit cells from Liberty, own clock gate models, macro models
# or RTL, and the bench
def gather_sources(root, design, inputs, netlist, work):
    text = netlist.read_text()
    defined = modules_of(netlist)
    used = set(re.findall(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", text, re.MULTILINE)) - {"module"} - defined

    # Design files that define a module of the netlist would clash with it
    design_files = [root / name for name in design.get("files", [])]
    rtl = [path for path in design_files if not (modules_of(path) & defined)]
    rtl_modules = set().union(*(modules_of(path) for path in rtl)) if rtl else set()

    models = []
    for macro in design.get("macros", []):
        if macro in rtl_modules or macro in defined:
            continue
        found = [path for path in sorted((root / "models").glob("*.*v")) if macro in modules_of(path)]
        if not found:
            fail(f"no model of macro {macro} under models/")
        models.append(found[0])
    model_modules = set().union(*(modules_of(path) for path in models)) if models else set()

    # The latch-based clock gate has no function in Liberty, so its model is written here
    gates = sorted(cell for cell in used if cell.startswith("ICG"))
    gate_file = work / "clock_gates.v"
    gate_file.write_text("".join(
        f"module {cell}(output GCLK, input CLK, input ENA, input SE);\n"
        "  reg enable;\n"
        "  always_latch if (!CLK) enable = ENA | SE;\n"
        "  assign GCLK = CLK & enable;\n"
        "endmodule\n" for cell in gates))

    cells = sorted(used - set(gates) - rtl_modules - model_modules)
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / KIT_LIBRARIES
    libraries = [path for vt in ("RVT", "LVT", "SLVT")
                 for path in sorted(kit.glob(f"asap7sc7p5t_*_{vt}_{CORNER}_nldm_*.lib*")) if "FAKE" not in path.name]
    if not libraries:
        fail(f"no {CORNER} Liberty in {kit}")

    script = work / "cells.ys"
    script.write_text("".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
                      + f"select {' '.join(cells)}\nwrite_verilog -noattr -selected {work / 'cells.v'}\n")
    run_tool(["yosys", "-q", "-s", str(script)], work / "cells.log")
    # Physical cells (taps, fill) have no function and no connection, so an empty module serves
    missing = set(cells) - modules_of(work / "cells.v")
    physical = {cell for cell in missing
                if len(re.findall(rf"^\s*{cell}\s+\S+\s*\(", text, re.MULTILINE))
                == len(re.findall(rf"^\s*{cell}\s+\S+\s*\(\s*\)\s*;", text, re.MULTILINE))}
    if missing - physical:
        fail(f"no model for {len(missing - physical)} cells of the netlist: {', '.join(sorted(missing - physical)[:5])}")
    with (work / "cells.v").open("a") as stream:
        stream.writelines(f"module {cell}();\nendmodule\n" for cell in sorted(physical))

    # Macros bring their own Liberty, for their pin loads. OpenSTA takes the activity of a pin that a
    # clock-to-output arc drives from its own register model and drops the VCD's, along with that of
    # every load on the net. Read as combinational, the arc carries the clock into the logic behind
    # it instead, so run-time copies leave the clock-to-output arcs out.
    for macro in sorted(used & set(design.get("macros", []))):
        views = ([kit / f"{macro}.lib"] + [root / name for name in inputs if name.endswith(f"{macro}_typical.lib")]
                 + configured_views(root, macro))
        view = next((path for path in views if path.is_file()), None)
        if not view:
            fail(f"no typical Liberty of macro {macro}")
        copy = work / f"{macro}.lib"
        copy.write_text(without_edge_arcs(view.read_text()))
        libraries.append(copy)

    bench = design.get("bench", {})
    if not bench.get("top") or not bench.get("files"):
        fail("the design's JSON names no bench")
    (work / "top.sv").write_text(
        f"module {TOP};\n"
        f"  {bench['top']} bench();\n"
        "  initial begin\n"
        "    string file;\n"
        "    if ($value$plusargs(\"vcd=%s\", file)) begin\n"
        "      $dumpfile(file);\n"
        "      $dumpvars(0, bench.dut);\n"
        "    end\n"
        "  end\n"
        "endmodule\n")

    macro_instances = {name.lstrip("\\") for macro in design.get("macros", []) if macro in used
                       for name in re.findall(rf"^\s*{re.escape(macro)}\s+(\\?\S+)\s*\(", text, re.MULTILINE)}
    sources = ([work / "cells.v", gate_file] + models + [netlist] + rtl
               + [root / name for name in bench["files"]] + [work / "top.sv"])
    includes = {root} | {path.parent for path in sources} | {root / name for name in design.get("inc", []) + bench.get("inc", [])}
    return sources, sorted(includes), libraries, macro_instances


def build(sources, includes, work):
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTITOP",
               "--x-initial", "unique", "--x-assign", "unique", "-j", "2", "--Mdir", str(work / "obj"),
               "--top-module", TOP, "-o", "sim"] + [f"-I{path}" for path in includes] + [str(path) for path in sources]

    # Verilating a netlist takes minutes, so an unchanged build is kept
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        digest.update(path.read_bytes())
    stamp = work / "obj" / "sources.sha256"
    if (work / "obj" / "sim").exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        return work / "obj" / "sim"
    shutil.rmtree(work / "obj", ignore_errors=True)
    run_tool(command, work / "build.log")
    stamp.write_text(digest.hexdigest())
    return work / "obj" / "sim"


def simulate(binary, root, plusargs, period_ns, vcd, log):
    command = [str(binary)] + plusargs.split() + [f"+period_ns={period_ns}"] + ([f"+vcd={vcd}"] if vcd else [])
    with log.open("w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=root)
    lines = log.read_text(errors="replace").splitlines()
    if result.returncode or "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        fail(f"the bench run '{plusargs}' did not pass on the final netlist, see {log}")
    figures = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE (\w+) (-?[\d.]+)", line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


# Identifier codes of letters and digits only, because OpenSTA misreads a code that holds a backslash
def short_code(number):
    digits = "abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789"
    code = ""
    while True:
        code += digits[number % len(digits)]
        number //= len(digits)
        if not number:
            return code


# Cut the run's VCD into one VCD per window, holding the design's signals one bit each (a bus port
# then maps to its pins bit by bit) and of a macro or partition only its own ports. Each window starts
# with the values at its start and ends with a time stamp at its end.
def cut_windows(vcd, windows, macro_instances, work):
    scope = [TOP, "bench", "dut"]
    kept = {}
    count = 0
    header = []
    stack = []
    scale_ps = None
    with vcd.open() as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                match = re.fullmatch(r"(\d+)(ps|ns|fs)", "".join(words[1:-1]))
                if not match:
                    fail(f"{vcd}: cannot read timescale '{line.strip()}'")
                scale_ps = int(match.group(1)) * {"fs": 0.001, "ps": 1, "ns": 1000}[match.group(2)]
            elif words[0] == "$scope":
                stack.append(words[2])
                if stack[: len(scope)] == scope[: len(stack)]:
                    header.append(line)
            elif words[0] == "$upscope":
                if stack[: len(scope)] == scope[: len(stack)]:
                    header.append(line)
                stack.pop()
            elif words[0] == "$var":
                if stack[: len(scope)] != scope or words[1] == "real":
                    continue
                if len(stack) > len(scope) + 1 and stack[len(scope)] in macro_instances:
                    continue
                width = int(words[2])
                if words[3] not in kept:
                    kept[words[3]] = [short_code(count + bit) for bit in range(width)]
                    count += width
                if width == 1:
                    header.append(f"$var wire 1 {kept[words[3]][0]} {words[4]} $end\n")
                    continue
                match = re.fullmatch(r"\[(-?\d+):(-?\d+)\]", words[5]) if len(words) > 6 else None
                msb, lsb = (int(match.group(1)), int(match.group(2))) if match else (width - 1, 0)
                step = -1 if msb >= lsb else 1
                for code, bit in zip(kept[words[3]], range(msb, lsb + step, step)):
                    header.append(f"$var wire 1 {code} {words[4]} [{bit}] $end\n")
            elif words[0] == "$enddefinitions":
                break
        if scale_ps is None or not kept:
            fail(f"{vcd} has no timescale or no signal under {'.'.join(scope)}")

        outputs = {}
        for name, (start_ns, end_ns) in windows.items():
            output = (work / f"{name}.vcd").open("w")
            output.write(f"$timescale {round(scale_ps * 1000)}fs $end\n")
            output.writelines(header)
            output.write("$enddefinitions $end\n")
            outputs[name] = {"stream": output, "start": round(start_ns * 1000 / scale_ps),
                             "end": round(end_ns * 1000 / scale_ps), "phase": "before"}

        state = {}
        inside = []
        time = 0
        for line in stream:
            first = line[0]
            if first == "#":
                now = int(line[1:])
                for window in outputs.values():
                    if window["phase"] == "before" and now > window["start"]:
                        window["stream"].write("#0\n$dumpvars\n")
                        window["stream"].writelines(f"{value}{code}\n" for code, value in state.items())
                        window["stream"].write("$end\n")
                        window["phase"] = "inside"
                    if window["phase"] == "inside":
                        if now > window["end"]:
                            window["stream"].write(f"#{window['end'] - window['start']}\n")
                            window["phase"] = "done"
                        else:
                            window["stream"].write(f"#{now - window['start']}\n")
                inside = [window["stream"] for window in outputs.values() if window["phase"] == "inside"]
                time = now
                if all(window["phase"] == "done" for window in outputs.values()):
                    break
                continue
            if first in "01xzXZ":
                codes = kept.get(line[1:].strip())
                bits = first
            elif first in "bB":
                value, code = line[1:].split()
                codes = kept.get(code)
                if codes:
                    pad = value[0] if value[0] in "xXzZ" else "0"
                    bits = value.rjust(len(codes), pad)[-len(codes):]
            elif first in "$rR\n":
                continue
            else:
                fail(f"{vcd}: cannot read value change '{line.strip()}'")
            if not codes:
                continue
            for code, bit in zip(codes, bits):
                if state.get(code) != bit:
                    state[code] = bit
                    for output in inside:
                        output.write(f"{bit}{code}\n")
    for name, window in outputs.items():
        window["stream"].close()
        if window["phase"] != "done":
            fail(f"the simulation ends at {time * scale_ps / 1000:.1f} ns, before the {name} window ends")
    return {name: work / f"{name}.vcd" for name in outputs}


def power(root, run, design, libraries, vcd, work, name):
    environment = dict(os.environ,
                       CHECK_LIBS=" ".join(str(path) for path in libraries),
                       CHECK_ODB=str(run / "layout" / "final.odb"),
                       CHECK_SPEF=str(run / "parasitics" / f"{CORNER}.spef"),
                       CHECK_SDC=" ".join(str(root / path) for path in design.get("flow", {}).get("sdc", [])),
                       CHECK_ROOT=str(root), CHECK_VCD=str(vcd), CHECK_SCOPE=f"{TOP}/bench/dut")
    log = work / f"{name}_power.log"
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(Path(__file__).with_suffix(".tcl"))]
    with log.open("w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment, cwd=work)
    found = re.findall(r"^POWER (\S+) (\S+) (\S+) (\S+) (\d+) (\d+) (\d+)$", log.read_text(errors="replace"), re.MULTILINE)
    if result.returncode or len(found) != 1:
        fail(f"power of the {name} window did not run, see {log}")
    total, internal, switching, leakage = (float(value) * 1000.0 for value in found[0][:4])
    cells, annotated, pins = (int(value) for value in found[0][4:])
    if not pins or 100.0 * annotated / pins < ANNOTATED_MIN_PCT:
        fail(f"{annotated} of {pins} pins of the {name} window take activity from the simulation "
             f"(at least {ANNOTATED_MIN_PCT:g}%)")
    return {"total": total, "internal": internal, "switching": switching, "leakage": leakage, "cells": cells}


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the bench's idle window against its "
                                     "full-load window, on the final netlist of a sign-off run.")
    parser.add_argument("run", type=Path, help="sign-off run folder, e.g. build/signoff/gcu")
    parser.add_argument("--workload", help="plusargs of the bench run that gives both windows "
                        "(default: the first run of the design that prints them)")
    parser.add_argument("--load", type=window_argument, help="FROM_NS:TO_NS in place of the bench's load window")
    parser.add_argument("--idle", type=window_argument, help="FROM_NS:TO_NS in place of the bench's idle window")
    parser.add_argument("--work", type=Path, help="build folder (default build/checks-reports/idle_power/RUN)")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    args = parser.parse_args()
    root = Path.cwd()
    args.run = args.run.absolute()

    report = read_json(args.run / "report.json")
    if not isinstance(report.get("figures"), dict) or not isinstance(report.get("checks"), dict):
        fail(f"{args.run / 'report.json'} has no figures or checks section")
    if "power" not in report["checks"]:
        fail(f"{args.run / 'report.json'} has no power check, so the run holds no power inputs")
    designs = [name for name in report.get("inputs", {}) if re.fullmatch(r"designs/[\w.-]+\.json", name)]
    if len(designs) != 1:
        fail(f"{args.run / 'report.json'} names {len(designs)} design files among its inputs, not one")
    design = read_json(root / designs[0])

    # Windows from the bench's figures, or from the command line
    windows = {}
    given = {"load": args.load, "idle": args.idle}
    for name in WINDOWS:
        if given[name]:
            windows[name] = given[name]
            continue
        keys = [f"bench_{name}_start_ns", f"bench_{name}_end_ns"]
        if not all(key in report["figures"] for key in keys):
            fail(f"{args.run / 'report.json'} has no figures {' and '.join(keys)}, so the bench gives no {name} window")
        windows[name] = tuple(float(report["figures"][key]) for key in keys)
        if windows[name][0] >= windows[name][1]:
            fail(f"the {name} window {windows[name][0]:g} to {windows[name][1]:g} ns is empty")

    for path in (args.run / "layout" / "final.v", args.run / "layout" / "final.odb",
                 args.run / "parasitics" / f"{CORNER}.spef"):
        if not path.is_file():
            fail(f"{path} is missing")

    runs = [args.workload] if args.workload else design.get("bench", {}).get("plusargs", [])
    clocks = design.get("clocks", [])
    if not runs or not clocks or "period_ns" not in clocks[0]:
        fail(f"{designs[0]} names no bench run or no clock period")
    work = (args.work or root / "build" / "checks-reports" / NAME / args.run.name).absolute()
    work.mkdir(parents=True, exist_ok=True)

    sources, includes, libraries, macro_instances = gather_sources(root, design, report.get("inputs", {}), args.run / "layout" / "final.v", work)
    binary = build(sources, includes, work)

    # The workload is the first run that prints the bench's windows on the final netlist, as sign-off
    # takes a figure from the first run that prints it
    expected = {f"{name}_{end}_ns": value for name in WINDOWS if not given[name]
                for end, value in zip(("start", "end"), windows[name])}
    workload = None
    for number, run in enumerate(runs):
        if not expected:
            workload = run
            break
        printed = simulate(binary, root, run, clocks[0]["period_ns"], None, work / f"search{number}.log")
        if all(key in printed and abs(printed[key] - value) <= 0.5 for key, value in expected.items()):
            workload = run
            break
    if not workload:
        fail(f"no run of {', '.join(repr(run) for run in runs)} prints the windows of report.json on the final netlist")
    vcd = work / "run.vcd"
    simulate(binary, root, workload, clocks[0]["period_ns"], vcd, work / "run.log")
    cut = cut_windows(vcd, windows, macro_instances, work)
    vcd.unlink()

    results = {}
    for name in WINDOWS:
        results[name] = power(root, args.run, design, libraries, cut[name], work, name)
        cut[name].unlink()
    load, idle = results["load"], results["idle"]
    if load["total"] <= 0.0:
        fail(f"standard-cell power under load is {load['total']:.4f} mW")
    for name in WINDOWS:
        value = results[name]
        print(f"  {name} {windows[name][0]:g} to {windows[name][1]:g} ns: {value['total']:.4f} mW in {value['cells']} cells "
              f"(internal {value['internal']:.4f}, switching {value['switching']:.4f}, leakage {value['leakage']:.4f})")
    share = 100.0 * idle["total"] / load["total"]
    source = "command line" if any(given.values()) else f"bench run '{workload}'"
    figure = (f"{share:.1f}% idle {idle['total']:.3f} mW against load {load['total']:.3f} mW, windows from the "
              f"{source} (at most {args.limit_pct:g}%)")
    if share > args.limit_pct:
        fail(figure)
    print(f"CHECK PASS {NAME}: {figure}")


if __name__ == "__main__":
    main()
