#!/usr/bin/env python3
# Bad top netlist whose register-file data bit is unknown in every cycle, made from a good netlist
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good")
    parser.add_argument("bad")
    parser.add_argument("--module", default="gcu")
    parser.add_argument("--port", default="rf_data")
    parser.add_argument("--bit", type=int, default=0)
    parser.add_argument("--flop", default="DFFHQNx1_ASAP7_75t_R")
    parser.add_argument("--xor", default="XOR2xp5_ASAP7_75t_R")
    args = parser.parse_args()
    with open(args.good) as stream:
        text = stream.read()

    header = re.search(r"^module\s+" + re.escape(args.module) + r"\s*\(.*?\);", text, flags=re.M | re.S)
    if not header:
        raise SystemExit(f"bad_lane: no module {args.module}")
    end = text.index("endmodule", header.end())
    body = text[header.end():end]
    declaration = re.search(r"^\s*output\s*\[(\d+):0\]\s*" + re.escape(args.port) + r"\s*;", body, flags=re.M)
    if not declaration:
        raise SystemExit(f"bad_lane: no output bus {args.port} in {args.module}")
    msb = int(declaration.group(1))

    # Every reference in the body, bus or bit, moves to an inner wire, and the port takes that wire
    # back with one bit XORed with a flop that is never clocked
    inner = args.port + "_inner"
    reference = re.compile(r'(?<![\w\\.$"])' + re.escape(args.port) + r"(?![\w$])")
    lines = []
    moved = 0
    for line in body.splitlines(keepends=True):
        if re.match(r"^\s*(output|wire)\b[^;]*\b" + re.escape(args.port) + r"\s*;", line):
            lines.append(line)
            continue
        line, count = reference.subn(inner, line)
        moved += count
        lines.append(line)
    if not moved:
        raise SystemExit(f"bad_lane: {args.port} has no reference in {args.module}")
    rest = [f"assign {args.port}[{high}:{low}] = {inner}[{high}:{low}];\n"
            for high, low in ((msb, args.bit + 1), (args.bit - 1, 0)) if high >= low]
    edit = (f"  wire [{msb}:0] {inner};\n  wire unknown_bit;\n"
            f"  {args.flop} unknown_flop (.CLK(1'b0), .D(1'b0), .QN(unknown_bit));\n"
            f"  {args.xor} unknown_xor (.A({inner}[{args.bit}]), .B(unknown_bit), .Y({args.port}[{args.bit}]));\n"
            + "".join("  " + line for line in rest))
    body = "".join(lines)
    declaration = re.search(r"^\s*output\s*\[\d+:0\]\s*" + re.escape(args.port) + r"\s*;", body, flags=re.M)
    body = body[:declaration.end()] + "\n" + edit + body[declaration.end():]
    with open(args.bad, "w") as stream:
        stream.write(text[:header.end()] + body + text[end:])
    print(f"bad_lane: {args.module} {args.port}[{args.bit}] XORed with a flop that is never clocked, "
          f"{moved} references moved to {inner}")


if __name__ == "__main__":
    main()
