#!/usr/bin/env python3
"""Bad inputs for scripts/handoff/handoff.py, on a stub run of record of two small levels."""

import hashlib
import json
import os
import shutil
import subprocess
import sys

SCRIPT = "scripts/handoff/handoff.py"
CORNERS = ("SS", "TT", "FF")
PORTS = ("clk", "d[0]", "d[1]", "q")


def write(path, content):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "wb" if isinstance(content, bytes) else "w") as stream:
        stream.write(content)


def sha256(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def liberty(cell, corner, ports=PORTS):
    pins = "\n".join(f'    pin("{port}") {{\n    }}' for port in ports)
    return f"library ({cell}_{corner}) {{\n  cell ({cell}) {{\n{pins}\n  }}\n}}\n"


def lef(macro):
    pins = "".join(f"  PIN {port}\n    USE SIGNAL ;\n  END {port}\n" for port in PORTS)
    return f"VERSION 5.8 ;\nMACRO {macro}\n{pins}  PIN VDD\n    USE POWER ;\n  END VDD\nEND {macro}\nEND LIBRARY\n"


def netlist(module):
    return (f"module {module} (clk,\n    q,\n    d);\n input clk;\n output q;\n input [1:0] d;\n\n"
            f" wire _0_;\nendmodule\n")


# Stub run of record: flow results, partition views, the top's views and both sign-off runs
def stub(root):
    shutil.rmtree(root, ignore_errors=True)
    paths = {}
    for level in ("lbank", "gcu"):
        results = f"{root}/flow/{level}/results"
        signoff = f"{root}/signoff/{level}"
        write(f"{results}/6_final.gds", b"\x00\x06\x00\x02\x02\x58" + level.encode())
        write(f"{results}/6_final.odb", f"{level} database".encode())
        write(f"{results}/6_final.v", netlist(level))
        for corner in CORNERS:
            write(f"{signoff}/parasitics/{corner}.spef", f'*SPEF "ieee 1481-1999"\n*DESIGN "{level}"\n')
            for mode in ("func", "shift"):
                write(f"{signoff}/timing/{mode}/{corner}/effective.sdc",
                      f"current_design {level}\ncreate_clock -name clk -period 1.111 [get_ports {{clk}}]\n")
        paths[level] = (results, signoff)
    views = f"{root}/flow/lbank/views"
    top_views = f"{root}/work/views"
    for level, folder in (("lbank", views), ("gcu", top_views)):
        write(f"{folder}/{level}.lef", lef(level))
        for corner in ("slow", "typical", "fast"):
            write(f"{folder}/{level}_{corner}.lib", liberty(level, corner))
    read = {
        "lbank": [f"{paths['lbank'][0]}/6_final.gds", f"{paths['lbank'][0]}/6_final.odb"],
        "gcu": [f"{paths['gcu'][0]}/6_final.gds", f"{paths['gcu'][0]}/6_final.odb", f"{paths['lbank'][0]}/6_final.gds",
                f"{views}/lbank.lef", f"{views}/lbank_slow.lib", f"{views}/lbank_fast.lib"],
    }
    for level, files in read.items():
        report = {"verdict": "PASS", "inputs": {os.path.abspath(path): sha256(path) for path in files}}
        write(f"{paths[level][1]}/report.json", json.dumps(report))
    return [
        "--out", f"{root}/out",
        "--partition-results", paths["lbank"][0], "--partition-views", views,
        "--partition-signoff", paths["lbank"][1], "--partition-run", "stub partition run",
        "--top-results", paths["gcu"][0], "--top-views", top_views,
        "--top-signoff", paths["gcu"][1], "--top-run", "stub top run",
    ]


def remove(path):
    os.remove(path)


def append(path, text):
    with open(path, "a") as stream:
        stream.write(text)


# (name, step, change to the stub, text that the failure must contain)
CASES = [
    ("missing_spef", "check", lambda root: remove(f"{root}/signoff/gcu/parasitics/TT.spef"),
     "missing or empty: " + "{root}/signoff/gcu/parasitics/TT.spef"),
    ("empty_sdc", "check", lambda root: write(f"{root}/signoff/lbank/timing/shift/FF/effective.sdc", ""),
     "missing or empty: " + "{root}/signoff/lbank/timing/shift/FF/effective.sdc"),
    ("layout_after_signoff", "check", lambda root: append(f"{root}/flow/lbank/results/6_final.gds", "x"),
     "{root}/flow/lbank/results/6_final.gds changed after the sign-off run"),
    ("views_after_signoff", "check", lambda root: append(f"{root}/flow/lbank/views/lbank_fast.lib", "\n"),
     "{root}/flow/lbank/views/lbank_fast.lib changed after the sign-off run"),
    ("missing_top_liberty", "collect", lambda root: remove(f"{root}/work/views/gcu_typical.lib"),
     "missing or empty: " + "{root}/work/views/gcu_typical.lib"),
    ("liberty_ports", "collect",
     lambda root: write(f"{root}/work/views/gcu_fast.lib", liberty("gcu", "fast", PORTS[:-1])),
     "gcu_fast.lib: ports differ from the netlist (extra [], missing ['q'])"),
]


def run(step, arguments):
    result = subprocess.run([sys.executable, SCRIPT, step, *arguments], capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip()


def main():
    base = os.path.abspath(sys.argv[1])
    passed = failed = 0

    # The complete stub must pass, so that each failure below comes from its own change.
    root = f"{base}/complete"
    status, output = run("collect", stub(root))
    manifest = f"{root}/out/MANIFEST.rst"
    if status == 0 and os.path.isfile(manifest) and open(manifest).read().count("* - ``") == 32:
        print(f"handoff passes on complete: {output.splitlines()[0]}")
        passed += 1
    else:
        print(f"SELFTEST FAIL handoff on complete: exit {status}, {output}")
        failed += 1

    for name, step, change, expected in CASES:
        root = f"{base}/{name}"
        arguments = stub(root)
        change(root)
        status, output = run(step, arguments)
        expected = expected.format(root=root)
        if status != 0 and expected in output and not os.path.exists(f"{root}/out/MANIFEST.rst"):
            print(f"handoff fails on {name}: {output}")
            passed += 1
        else:
            print(f"SELFTEST FAIL handoff on {name}: exit {status}, {output}")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
