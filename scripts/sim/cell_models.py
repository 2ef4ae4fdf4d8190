#!/usr/bin/env python3
# Models for the cells that Yosys read_liberty leaves out: clock gates, and pinless physical cells
import argparse
import re
import sys

from netlist import read_liberty, read_text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", required=True, help="cell models written by Yosys")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    defined = set(re.findall(r"^module\s+([\w$]+)", read_text(args.models), flags=re.M))
    instance = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", flags=re.M | re.S)
    used = {}
    for path in args.netlist:
        for kind, _, pins in instance.findall(read_text(path)):
            if kind not in defined and kind not in ("module", "assign"):
                used.setdefault(kind, bool(pins.strip()))
    cells = read_liberty(args.liberty, set(used))

    # Kinds that are neither kit cells nor pinless are the design's own modules and macros
    lines = []
    written = []
    failures = 0
    for kind, has_pins in sorted(used.items()):
        cell = cells.get(kind)
        if not has_pins:
            lines.append(f"module {kind}; endmodule")
        elif cell and cell.clock_gate == "latch_posedge_precontrol" and {"CLK", "ENA", "SE"} <= set(cell.inputs):
            lines.append(f"module {kind} (input CLK, input ENA, input SE, output GCLK);")
            lines.append("  asap7_icg u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));")
            lines.append("endmodule")
        elif cell is not None:
            print(f"cell_models: no model for {kind}")
            failures += 1
            continue
        else:
            continue
        written.append(kind)
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"cell_models: {', '.join(written) or 'nothing'} written")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
