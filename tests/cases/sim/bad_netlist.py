#!/usr/bin/env python3
# Bad netlists for the gate-level checks, each made from a good netlist by one edit
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts", "sim"))
from netlist import read_liberty, read_text, read_verilog  # noqa: E402
from scan_chains import classify  # noqa: E402


def statement(text, name):
    """Start and end of the instance statement of name, escaped or plain."""
    escaped = re.escape("\\" + name) + r"\s+\("
    plain = r"(?<![\w\\$.])" + re.escape(name) + r"\s+\("
    found = re.search(r"^\s*\w+\s+(?:" + escaped + "|" + plain + ")", text, flags=re.M)
    if not found:
        raise SystemExit(f"bad_netlist: no instance {name}")
    return found.start(), text.index(";", found.end()) + 1


def pin_span(body, pin):
    """Start and end of the text inside .pin( ), skipping escaped names."""
    found = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(", body)
    if not found:
        raise SystemExit(f"bad_netlist: no pin {pin} in {body[:80]!r}")
    depth, position = 1, found.end()
    while depth:
        char = body[position]
        if char == "\\":
            while not body[position].isspace():
                position += 1
            continue
        depth += {"(": 1, ")": -1}.get(char, 0)
        position += 1
    return found.end(), position - 1


def get_pin(text, name, pin):
    start, end = statement(text, name)
    body = text[start:end]
    inner = pin_span(body, pin)
    return body[inner[0]:inner[1]].strip()


def set_pin(text, name, pin, value):
    start, end = statement(text, name)
    body = text[start:end]
    inner = pin_span(body, pin)
    body = body[:inner[0]] + value + body[inner[1]:]
    return text[:start] + body + text[end:]


def set_kind(text, name, kind):
    start, end = statement(text, name)
    body = re.sub(r"^(\s*)\w+", lambda m: m.group(1) + kind, text[start:end], count=1)
    return text[:start] + body + text[end:]


def take_out(text, path, liberty, instance_name, pin, source):
    """Tie every input in the fan-in of instance_name/pin (or of port pin) that source feeds, directly or
    through buffers and inverters, to its value while source is inactive. source is an active-high net, or
    a register that holds one."""
    modules = read_verilog(path).values()
    if instance_name is None:
        module = next(m for m in modules if pin in m.ports)
    else:
        module = next(m for m in modules if any(i.name == instance_name for i in m.instances))
    cells = read_liberty(liberty, {i.kind for i in module.instances})
    kinds = {kind: classify(cell) for kind, cell in cells.items()}
    drivers = {}
    for instance in module.instances:
        cell = cells.get(instance.kind)
        for name, bits in instance.pins.items():
            if cell and name in cell.outputs:
                for bit in bits:
                    drivers[bit] = (instance, cell)
    aliases = dict(module.assigns)

    # Inactive value of the source and of every buffer or inverter behind it
    quiet = {}
    register = next((i for i in module.instances if i.name == source), None)
    if register is None:
        quiet[source] = "0"
    else:
        (state_pin,) = [p for p in register.pins if p in cells[register.kind].outputs]
        quiet[register.pins[state_pin][0]] = "1" if state_pin == "QN" else "0"
    grown = True
    while grown:
        grown = False
        for instance in module.instances:
            if kinds.get(instance.kind) not in ("buffer", "inverter") or "Y" not in instance.pins or instance.pins["Y"][0] in quiet:
                continue
            value = quiet.get(instance.pins["A"][0])
            if value is not None:
                quiet[instance.pins["Y"][0]] = str(int(value) ^ (kinds[instance.kind] == "inverter"))
                grown = True

    if instance_name is None:
        pending = [aliases.get(pin, pin)]
    else:
        pending = [next(i for i in module.instances if i.name == instance_name).pins[pin][0]]
    seen = set()
    tied = []
    while pending:
        bit = pending.pop()
        bit = aliases.get(bit, bit)
        if bit in seen or bit not in drivers:
            continue
        seen.add(bit)
        instance, cell = drivers[bit]
        if cell.state is not None:
            continue
        for name in cell.inputs:
            feed = instance.pins[name][0]
            if feed in quiet and kinds.get(instance.kind) not in ("buffer", "inverter"):
                tied.append((instance.name, name, quiet[feed]))
            else:
                pending.append(feed)
    if not tied:
        raise SystemExit(f"bad_netlist: {source} does not reach {instance_name or 'port'} {pin}")

    # Edit inside the module alone, since generated cell names repeat between modules
    header = re.search(r"^module\s+\\?" + re.escape(module.name.lstrip("\\")) + r"\s*\(", text, flags=re.M)
    start = header.start()
    end = text.index("endmodule", start)
    body = text[start:end]
    for name, pin_name, value in tied:
        body = set_pin(body, name, pin_name, f"1'b{value}")
        print(f"bad_netlist: {module.name} {name}/{pin_name} tied to {value} in place of {source}")
    return text[:start] + body + text[end:]


def chain_flops(order, level, chain):
    for line in open(order):
        fields = line.split()
        if fields[0] == level and int(fields[1]) == chain:
            return fields[2:]
    raise SystemExit(f"bad_netlist: chain {chain} of {level} not in {order}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["falling_edge", "test_enable", "bypass", "inversion", "reset_removed",
                                         "hold_removed"])
    parser.add_argument("good")
    parser.add_argument("bad")
    parser.add_argument("--order", help="chain order written by scan_chains.py")
    parser.add_argument("--level", default="lbank")
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--position", type=int, default=100, help="flop index along the chain, from scan_in")
    parser.add_argument("--instance", help="clock gate or register to edit")
    parser.add_argument("--pin", default="ENA")
    parser.add_argument("--reset", default="reset$_DFF_P_", help="reset register or net taken out")
    parser.add_argument("--port", default="rf_valid", help="output whose hold-low in shift is taken out")
    parser.add_argument("--liberty", nargs="*", default=[])
    args = parser.parse_args()
    text = read_text(args.good)

    if args.case in ("falling_edge", "bypass", "inversion"):
        flops = chain_flops(args.order, args.level, args.chain)
        flop, successor = flops[args.position], flops[args.position + 1]
        # A falling-edge flop passes its input on within the cycle, so the chain loses a stage in shift
        if args.case == "falling_edge":
            start, end = statement(text, flop)
            kind = text[start:end].split()[0]
            text = set_kind(text, flop, kind.replace("SDFH", "SDFL"))
            print(f"bad_netlist: {flop} ({kind}) now falling-edge, chain {args.chain} position {args.position}")
        # Successor's SI takes the flop's own SI net
        elif args.case == "bypass":
            text = set_pin(text, successor, "SI", get_pin(text, flop, "SI"))
            print(f"bad_netlist: {flop} bypassed, {successor} SI moved, chain {args.chain} position {args.position}")
        # Inverter spliced in ahead of the successor
        else:
            source = get_pin(text, successor, "SI")
            text = set_pin(text, successor, "SI", "scan_inversion_net")
            start, _ = statement(text, flops[0])
            text = (text[:start] + "\n wire scan_inversion_net;\n INVx1_ASAP7_75t_R scan_inversion (.A("
                    + source + "), .Y(scan_inversion_net));\n" + text[start:])
            print(f"bad_netlist: inverter ahead of {successor}, chain {args.chain} position {args.position + 1}")

    # Clock gate's test enable tied low, so its flops stop in shift
    elif args.case == "test_enable":
        name = args.instance
        if name is None:
            found = re.search(r"^\s*ICG\w+\s+(\\\S+|\w+)\s*\(", text, flags=re.M)
            name = found.group(1).lstrip("\\")
        text = set_pin(text, name, "SE", "1'b0")
        print(f"bad_netlist: {name} SE tied low")

    # Reset term taken out of a register's enable or data, or scan_en out of an output's hold-low gate
    elif args.case == "reset_removed":
        text = take_out(text, args.good, args.liberty, args.instance, args.pin, args.reset)
    else:
        text = take_out(text, args.good, args.liberty, None, args.port, "scan_en")

    with open(args.bad, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
