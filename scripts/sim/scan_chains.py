#!/usr/bin/env python3
# Length and inversions of each scan chain of a stitched netlist, traced from scan_out back to scan_in
import argparse
import re
import sys

from netlist import evaluate, port_bits, read_liberty, read_text, read_verilog


class ChainError(Exception):
    pass


def classify(cell, latch=False):
    """'buffer', 'inverter', 'tie', ('scan', invert, output_pin), ('latch', invert, output_pin, data_pin,
    open_low) or None, from the Liberty functions."""
    if latch:
        return classify_latch(cell)
    if cell.state is None:
        if not cell.inputs and len(cell.outputs) == 1 and list(cell.outputs.values())[0] in ("0", "1"):
            return "tie"
        if len(cell.inputs) != 1 or len(cell.outputs) != 1:
            return None
        (source,), (function,) = cell.inputs, cell.outputs.values()
        if not function:
            return None
        table = [evaluate(function, {source: value}) for value in (False, True)]
        return {(False, True): "buffer", (True, False): "inverter"}.get(tuple(table))
    if not {"SI", "SE"} <= set(cell.inputs) or not cell.next_state:
        return None

    # Shift data: SE high, every other data input at both values, must give the state from SI alone
    others = [pin for pin in cell.inputs if pin not in ("SI", "SE") and pin not in cell.clocked_on]
    outputs = {}
    for si in (False, True):
        seen = set()
        for pattern in range(1 << len(others)):
            values = {pin: bool(pattern >> i & 1) for i, pin in enumerate(others)}
            values.update(SI=si, SE=True)
            state = evaluate(cell.next_state, values)
            states = {cell.state[0]: state}
            if len(cell.state) > 1:
                states[cell.state[1]] = not state
            seen.add(tuple(evaluate(f, states) for f in cell.outputs.values() if f))
        if len(seen) != 1:
            return None
        outputs[si] = seen.pop()
    pins = [pin for pin, f in cell.outputs.items() if f]
    if len(pins) != 1 or outputs[False] == outputs[True]:
        return None
    return ("scan", outputs[True][0] is False, pins[0])


def classify_latch(cell):
    pins = [pin for pin, f in cell.outputs.items() if f]
    clocks = [pin for pin in cell.inputs if pin != cell.next_state]
    if len(pins) != 1 or cell.next_state not in cell.inputs or len(clocks) != 1 or not cell.clocked_on:
        return None
    open_while = [evaluate(cell.clocked_on, {clocks[0]: value}) for value in (False, True)]
    if open_while[0] == open_while[1]:
        return None
    outputs = []
    for state in (False, True):
        states = {cell.state[0]: state}
        if len(cell.state) > 1:
            states[cell.state[1]] = not state
        outputs.append(evaluate(cell.outputs[pins[0]], states))
    if outputs[0] == outputs[1]:
        return None
    return ("latch", outputs[1] is False, pins[0], cell.next_state, open_while[0])


def latch_cells(paths, wanted):
    """Names of the wanted cells that hold a latch group, which read_liberty does not tell from a flop."""
    found = set()
    heading = re.compile(r"^\s*(cell|latch)\s*\(\s*\"?([^\")]*)", flags=re.M)
    for path in paths:
        cell = None
        for kind, name in heading.findall(read_text(path)):
            if kind == "cell":
                cell = name.strip()
            elif cell in wanted:
                found.add(cell)
    return found


class Design:
    def __init__(self, module, cells, blocks, latches=()):
        self.module = module
        self.blocks = blocks
        self.drivers = {}
        self.kinds = {}
        for instance in module.instances:
            if instance.kind in blocks:
                block = blocks[instance.kind]
                for pin, bits in instance.pins.items():
                    if block.module.ports.get(pin) == "output":
                        for index, bit in enumerate(bits):
                            self.drivers[bit] = (instance, pin, index)
                continue
            cell = cells.get(instance.kind)
            if cell is None:
                continue
            kind = self.kinds.setdefault(instance.kind, classify(cell, instance.kind in latches))
            for pin, bits in instance.pins.items():
                if pin in cell.outputs:
                    for index, bit in enumerate(bits):
                        self.drivers[bit] = (instance, pin, index)
        for left, right in module.assigns:
            self.drivers[left] = ("assign", right)
        self.scan_in = port_bits(module, "scan_in")
        self.scan_out = port_bits(module, "scan_out")
        self.scan_flops = [i for i in module.instances if isinstance(self.kinds.get(i.kind), tuple)
                           and self.kinds[i.kind][0] == "scan"]
        self.chains = {}

    def trace(self, chain):
        """Walk chain from its scan_out bit to its scan_in bit."""
        if chain not in self.scan_out:
            raise ChainError(f"chain {chain}: no scan_out[{chain}]")
        bit = self.scan_out[chain]
        target = self.scan_in.get(chain)
        length = inversions = 0
        flops = []
        lockups = []
        blocks_passed = set()
        visited = set()
        while bit != target:
            if bit in visited:
                raise ChainError(f"chain {chain}: loop at net {bit}")
            visited.add(bit)
            if bit.startswith("1'b"):
                raise ChainError(f"chain {chain}: tied to {bit[3:]} after {length} flops, not stitched")
            driver = self.drivers.get(bit)
            if driver is None:
                raise ChainError(f"chain {chain}: net {bit} has no driver after {length} flops")
            if driver[0] == "assign":
                bit = driver[1]
                continue
            instance, pin, index = driver
            if instance.kind in self.blocks:
                sub = self.blocks[instance.kind].chains.get(index)
                if pin != "scan_out" or sub is None:
                    raise ChainError(f"chain {chain}: reaches {instance.name}/{pin}[{index}], not a traced chain")
                length += sub["length"]
                inversions += sub["inversions"]
                lockups += sub["lockups"]
                flops.append(f"{instance.name}:chain{index}")
                blocks_passed.add(len(flops) - 1)
                bit = instance.pins["scan_in"][index]
                continue
            kind = self.kinds.get(instance.kind)
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                (source,) = [b for p, b in instance.pins.items() if p != pin]
                bit = source[0]
            elif kind == "tie":
                raise ChainError(f"chain {chain}: tied off by {instance.name} after {length} flops, not stitched")
            elif isinstance(kind, tuple) and kind[0] == "latch" and pin == kind[2]:
                # A lockup latch holds the bit through the high phase and passes it on while the clock is
                # low, so it retimes the bit by half a cycle and adds no stage to the chain.
                if not kind[4]:
                    raise ChainError(f"chain {chain}: latch {instance.name} ({instance.kind}) is open while its "
                                     "clock is high, not a lockup latch")
                inversions += kind[1]
                lockups.append(instance.name)
                bit = instance.pins[kind[3]][0]
            elif isinstance(kind, tuple) and kind[0] == "scan" and pin == kind[2]:
                length += 1
                inversions += kind[1]
                flops.append(instance.name)
                bit = instance.pins["SI"][0]
            else:
                raise ChainError(f"chain {chain}: passes through {instance.name} ({instance.kind}) pin {pin}")
        own = [f for i, f in enumerate(flops) if i not in blocks_passed]
        self.chains[chain] = {"length": length, "inversions": inversions, "flops": flops[::-1], "own": own,
                              "lockups": lockups[::-1]}
        return self.chains[chain]


def parse_bits(text, available):
    if text in ("", "all"):
        return sorted(available)
    bits = set()
    for part in text.split(","):
        low, _, high = part.partition("-")
        bits.update(range(int(low), int(high or low) + 1))
    return sorted(bits)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME=NETLIST of a hardened block")
    parser.add_argument("--bits", default="all", help="chains to trace, e.g. 0-31; all by default")
    parser.add_argument("--table", required=True, help="chain table for the testbench")
    parser.add_argument("--order", help="flops of each chain, scan_in first")
    args = parser.parse_args()

    modules = {}
    for entry in args.block:
        name, _, path = entry.partition("=")
        modules[name] = read_verilog(path)[name]
    modules[args.top] = read_verilog(args.netlist)[args.top]
    wanted = {i.kind for m in modules.values() for i in m.instances}
    cells = read_liberty(args.liberty, wanted)
    latches = latch_cells(args.liberty, wanted)

    failures = []
    blocks = {}
    designs = []
    for name in list(modules)[:-1]:
        blocks[name] = Design(modules[name], cells, blocks, latches)
        designs.append((name, blocks[name], "all"))
    designs.append((args.top, Design(modules[args.top], cells, blocks, latches), args.bits))

    for name, design, bits in designs:
        chosen = parse_bits(bits, design.scan_out)
        for chain in chosen:
            try:
                found = design.trace(chain)
                through = found["lockups"]
                lockups = f", lockup latch {' '.join(through)}" if through else ""
                print(f"{name} chain {chain}: {found['length']} flops, {found['inversions']} inversions{lockups}")
            except ChainError as error:
                failures.append(f"{name} {error}")
                print(f"{name} {error}")

        # Every scan flop of the level on exactly one chain
        chained = [f for c in design.chains.values() for f in c["own"]]
        doubled = len(chained) - len(set(chained))
        loose = len(design.scan_flops) - len(set(chained))
        print(f"{name}: {len(design.scan_flops)} scan flops, {len(set(chained))} on the {len(chosen)} chains traced")
        if doubled:
            failures.append(f"{name}: {doubled} flops on two chains")
        if loose and len(chosen) == len(design.scan_out):
            failures.append(f"{name}: {loose} scan flops on no chain")
        elif loose:
            print(f"{name}: chains {sorted(set(design.scan_out) - set(chosen))} left out, {loose} scan flops not traced")
        unknown = sorted(k for k in {i.kind for i in design.module.instances} if k not in cells and k not in blocks)
        if unknown:
            print(f"{name}: no Liberty for {', '.join(unknown)}")

    top = designs[-1][1]
    with open(args.table, "w") as table:
        for chain, found in sorted(top.chains.items()):
            table.write(f"{chain} {found['length']} {found['inversions']}\n")
    if args.order:
        with open(args.order, "w") as order:
            for name, design, _ in designs:
                for chain, found in sorted(design.chains.items()):
                    order.write(f"{name} {chain} {' '.join(found['flops'])}\n")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"scan chains: {len(top.chains)} traced, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
