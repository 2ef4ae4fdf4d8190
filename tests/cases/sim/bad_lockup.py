#!/usr/bin/env python3
# Bad top netlists with a broken lockup latch, each made from the stitched netlist by one edit
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts", "sim"))
from bad_netlist import get_pin, set_kind, set_pin, statement  # noqa: E402
from netlist import read_text, read_verilog  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["removed", "open_high"])
    parser.add_argument("good")
    parser.add_argument("bad")
    parser.add_argument("--instance", required=True, help="lockup latch")
    args = parser.parse_args()
    text = read_text(args.good)

    # Loads of the latch take its data net, so the clk_ctl flop samples the clk flop directly
    if args.case == "removed":
        instances = [i for m in read_verilog(args.good).values() for i in m.instances]
        latch = next((i for i in instances if i.name == args.instance), None)
        if latch is None:
            raise SystemExit(f"bad_lockup: no instance {args.instance}")
        output = latch.pins["Q"][0]
        loads = [(i.name, pin) for i in instances if i is not latch for pin, bits in i.pins.items() if output in bits]
        if not loads:
            raise SystemExit(f"bad_lockup: {args.instance} drives nothing")

        # A space ends an escaped net name ahead of the closing parenthesis
        source = get_pin(text, args.instance, "D") + " "
        for name, pin in loads:
            text = set_pin(text, name, pin, source)
            print(f"bad_lockup: {name}/{pin} moved ahead of {args.instance}")

    # Latch open while its clock is high, which passes the new bit on in the same cycle
    else:
        start, end = statement(text, args.instance)
        kind = text[start:end].split()[0]
        if not kind.startswith("DLL"):
            raise SystemExit(f"bad_lockup: {args.instance} is a {kind}, not a DLL latch")
        text = set_kind(text, args.instance, kind.replace("DLL", "DHL", 1))
        print(f"bad_lockup: {args.instance} ({kind}) now open while its clock is high")

    with open(args.bad, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
