#!/usr/bin/env python3
"""Hand-off views of the partition and the top, collected from the run of record."""

import argparse
import datetime
import gzip
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
MODES = ("func", "shift")
GDS_HEADER = b"\x00\x06\x00\x02"


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as stream:
        return stream.read()


def same_file(first, second):
    return os.path.realpath(first) == os.path.realpath(second)


# Files of one level
# Each item: (name in the hand-off, source, view, description of how it was made)
def level_items(level, results, views, signoff, run, top_views):
    items = [
        (f"{level}.gds", f"{results}/6_final.gds", "GDS",
         f"final layout of {run} (the flow's 6_final.gds"
         + (", with the partition's GDS merged in" if level == "gcu" else "") + ")"),
        (f"{level}.v", f"{results}/6_final.v", "netlist",
         f"final netlist of {run} (the flow's 6_final.v, physical-only cells left out)"),
    ]
    if level == "lbank":
        items.append((f"{level}.lef", f"{views}/{level}.lef", "LEF",
                      f"write_abstract_lef -bloat_occupied_layers on 6_final.odb of {run} (make lbank-views)"))
        for corner, _ in CORNERS:
            items.append((f"{level}_{corner}.lib", f"{views}/{level}_{corner}.lib", f"Liberty, {corner}",
                          f"write_timing_model on 6_final.odb of {run} with the flow's 6_final.spef, "
                          f"{corner} libraries alone (make lbank-views)"))
    else:
        items.append((f"{level}.lef", f"{top_views}/{level}.lef", "LEF",
                      f"write_abstract_lef -bloat_occupied_layers on 6_final.odb of {run} (make handoff)"))
        for corner, extraction in CORNERS:
            items.append((f"{level}_{corner}.lib", f"{top_views}/{level}_{corner}.lib", f"Liberty, {corner}",
                          f"write_timing_model on 6_final.odb of {run} with sign-off's {extraction}.spef, "
                          f"{corner} libraries and the partition's {corner} Liberty alone (make handoff)"))
    for corner, extraction in CORNERS:
        items.append((f"{level}_{corner}.spef", f"{signoff}/parasitics/{extraction}.spef", f"SPEF, {corner}",
                      f"sign-off's extraction of {run} for {extraction}"))
    for mode in MODES:
        for corner, extraction in CORNERS:
            items.append((f"{level}_{mode}_{corner}.sdc", f"{signoff}/timing/{mode}/{extraction}/effective.sdc",
                          f"SDC, {mode}, {corner}",
                          f"constraints/{level}_{mode}.sdc as sign-off applied it to {run} at {extraction} "
                          f"(write_sdc, port budgets resolved against the mean clock arrival)"))
    return items


class Level:
    def __init__(self, name, results, views, signoff, run, top_views=None):
        self.name = name
        self.results = results
        self.signoff = signoff
        self.run = run
        self.items = level_items(name, results, views, signoff, run, top_views)
        self.generated = {source for _, source, _, _ in self.items if top_views and source.startswith(top_views)}
        self.report = None

    def inputs(self):
        listed = [source for _, source, _, _ in self.items if source not in self.generated]
        return listed + [f"{self.results}/6_final.odb", f"{self.signoff}/report.json"]


def check_present(paths):
    missing = [path for path in paths if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if missing:
        raise HandoffError("missing or empty: " + ", ".join(missing))


# The sign-off run must have read this very layout, or its parasitics and constraints belong to another.
def check_signoff(level, sources):
    path = f"{level.signoff}/report.json"
    try:
        with open(path) as stream:
            report = json.load(stream)
        recorded = report["inputs"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise HandoffError(f"{path} cannot be read: {error}")
    level.report = report
    by_path = {os.path.realpath(name): digest for name, digest in recorded.items()}
    for source in (f"{level.results}/6_final.odb", f"{level.results}/6_final.gds"):
        if os.path.realpath(source) not in by_path:
            raise HandoffError(f"{path}: sign-off did not read {source}")
    for source in sources:
        digest = by_path.get(os.path.realpath(source))
        if digest is not None and digest != sha256(source):
            raise HandoffError(f"{source} changed after the sign-off run in {level.signoff}")
    return verdict


# Sign-off's inputs from the repository that differ from the checkout
def checkout_differences(levels):
    changed = set()
    for level in levels:
        for name, digest in level.report["inputs"].items():
            if name.startswith("build/") or os.path.isabs(name):
                continue
            if not os.path.isfile(name) or sha256(name) != digest:
                changed.add(name)
    return sorted(changed)


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise HandoffError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.strip()


# Port names, one per bit
def verilog_ports(text, module):
    found = re.search(rf"^module\s+{module}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not found:
        raise HandoffError(f"no module {module}")
    ports = set()
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", found.group(2), re.M):
        for name in (part.strip() for part in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(name)
    return ports


def liberty_ports(text, cell):
    found = re.search(rf'^\s*cell\s*\(\s*"?{cell}"?\s*\)', text, re.M)
    if not found:
        raise HandoffError(f"no cell {cell}")
    ports = set()
    for name in re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', text[found.end():], re.M):
        ports.add(name.replace("\\", ""))
    return ports


# Signal pins and supply pins
def lef_ports(text, macro):
    found = re.search(rf"^MACRO\s+{macro}\s*$(.*?)^END\s+{macro}\s*$", text, re.S | re.M)
    if not found:
        raise HandoffError(f"no MACRO {macro}")
    pins = re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", found.group(1), re.S | re.M)
    signals, supplies = set(), set()
    for name, body in pins:
        (supplies if re.search(r"USE\s+(POWER|GROUND)", body) else signals).add(name.replace("\\", ""))
    return signals, supplies


def compare_ports(label, ports, reference):
    if ports != reference:
        extra = sorted(ports - reference)[:5]
        short = sorted(reference - ports)[:5]
        raise HandoffError(f"{label}: ports differ from the netlist (extra {extra}, missing {short})")


# Each copied file is read back for its kind, and its ports must be the netlist's.
def check_contents(level, folder):
    name = level.name
    netlist = verilog_ports(read_text(f"{folder}/{name}.v"), name)
    if not netlist:
        raise HandoffError(f"{name}.v: module {name} has no ports")
    with open(f"{folder}/{name}.gds", "rb") as stream:
        if stream.read(4) != GDS_HEADER:
            raise HandoffError(f"{name}.gds is not a GDS stream")
    signals, supplies = lef_ports(read_text(f"{folder}/{name}.lef"), name)
    compare_ports(f"{name}.lef", signals, netlist)
    for file_name, _, view, _ in level.items:
        path = f"{folder}/{file_name}"
        if view.startswith("Liberty"):
            text = read_text(path)
            if not re.search(r"^\s*library\s*\(", text, re.M):
                raise HandoffError(f"{file_name}: no library group")
            # write_timing_model lists the supplies as plain inputs without arcs.
            compare_ports(file_name, liberty_ports(text, name) - supplies, netlist)
        elif view.startswith("SPEF"):
            with open(path, errors="replace") as stream:
                head = stream.read(4096)
            if not re.search(rf'^\*DESIGN\s+"{name}"', head, re.M):
                raise HandoffError(f"{file_name}: not a SPEF of {name}")
        elif view.startswith("SDC"):
            text = read_text(path)
            if not re.search(rf"^current_design\s+{name}\s*$", text, re.M) or "create_clock" not in text:
                raise HandoffError(f"{file_name}: no current_design {name} or no clock")


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def write_manifest(out, levels, verdicts, changed):
    commit = git("rev-parse", "HEAD")
    modified = git("diff", "--name-only", "HEAD").split()
    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")

    lines = ["Hand-off views", "==============", "",
             f"Generated by scripts/handoff/handoff.py (make handoff) on {now}, from the checkout at commit "
             f"``{commit[:12]}``" + (" with changes to " + ", ".join(f"``{name}``" for name in modified)
                                     if modified else "") + ".", ""]
    if changed:
        lines += ["These sign-off inputs differ in the checkout from what the sign-off runs read: "
                  + ", ".join(f"``{name}``" for name in changed) + ".", ""]
    elif any(not name.startswith("build/") and not os.path.isabs(name)
             for level in levels for name in level.report["inputs"]):
        lines += ["Every sign-off input taken from the repository (RTL, constraints, testbench and design "
                  "files) is the same in the checkout as in the sign-off runs.", ""]
    lines += rst_table("runs", ["level", "run", "flow results", "sign-off run", "sign-off verdict"],
                       [[f"``{level.name}``", level.run, f"``{level.results}``", f"``{level.signoff}``",
                         verdicts[level.name]] for level in levels])
    rows = []
    for level in levels:
        for file_name, _, view, made in level.items:
            rows.append([f"``{level.name}/{file_name}``", view, made,
                         f"``{sha256(os.path.join(out, level.name, file_name))}``"])
    lines += rst_table("files", ["file", "view", "made by", "SHA-256"], rows)
    with open(f"{out}/MANIFEST.rst.part", "w") as stream:
        stream.write("\n".join(lines))
    os.replace(f"{out}/MANIFEST.rst.part", f"{out}/MANIFEST.rst")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("check", "collect"))
    parser.add_argument("--out", required=True)
    for level in ("partition", "top"):
        for field in ("results", "views", "signoff", "run"):
            parser.add_argument(f"--{level}-{field}", required=True)
    arguments = parser.parse_args()

    levels = [
        Level("lbank", arguments.partition_results, arguments.partition_views, arguments.partition_signoff,
              arguments.partition_run),
        Level("gcu", arguments.top_results, None, arguments.top_signoff, arguments.top_run,
              top_views=arguments.top_views),
    ]

    try:
        if arguments.step == "collect" and os.path.exists(f"{arguments.out}/MANIFEST.rst"):
            os.remove(f"{arguments.out}/MANIFEST.rst")
        sources = [path for level in levels for path in level.inputs()]
        check_present(sources)
        verdicts = {level.name: check_signoff(level, sources) for level in levels}
        changed = checkout_differences(levels)
        if arguments.step == "check":
            print("handoff: every input present, sign-off runs read these layouts")
            return 0

        check_present(sorted(set().union(*(level.generated for level in levels))))
        for level in levels:
            folder = os.path.join(arguments.out, level.name)
            shutil.rmtree(folder, ignore_errors=True)
            os.makedirs(folder)
            for file_name, source, _, _ in level.items:
                shutil.copyfile(source, os.path.join(folder, file_name))
            check_contents(level, folder)
        write_manifest(arguments.out, levels, verdicts, changed)
    except (HandoffError, OSError, UnicodeError) as error:
        print(f"handoff: FAIL {error}", file=sys.stderr)
        return 1

    count = sum(len(level.items) for level in levels)
    print(f"handoff: {count} files in {arguments.out}, manifest {arguments.out}/MANIFEST.rst")
    for name in changed:
        print(f"handoff: {name} differs from the sign-off run's copy")
    return 0


if __name__ == "__main__":
    sys.exit(main())
