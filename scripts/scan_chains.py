#!/usr/bin/env python3
"""Scan chains of a stitched netlist: length and inversion of each."""

import argparse
import collections
import re
import sys

import netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^DFF\w*_ASAP7_75t_(R|L|SL)$")
SPARE = re.compile(r"^spare_g\d+_\w+$")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
INVERTING = ("INV", "CKINV")
MOST_REPEATERS = 64


class ChainError(Exception):
    pass


class Block:
    """One flat module: the loads of each net on the scan path, and what drives the next net."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = collections.defaultdict(list)
        self.flop_output = {}
        self.repeater_output = {}
        self.block_pins = {}
        self.flops = []
        self.plain_flops = []
        for instance in module.instances:
            if PLAIN_FLOP.match(instance.master):
                self.plain_flops.append(instance.name)
            if SCAN_FLOP.match(instance.master):
                self.flops.append(instance.name)
                self.loads[instance.pins.get("SI")].append(("flop", instance.name, None))
                self.flop_output[instance.name] = instance.pins.get("QN")
            elif REPEATER.match(instance.master):
                self.loads[instance.pins.get("A")].append(("repeater", instance.name, None))
                self.repeater_output[instance.name] = (instance.pins.get("Y"), instance.master.startswith(INVERTING))
            elif instance.master in blocks:
                inner = blocks[instance.master].module
                pins = {}
                for pin, expression in instance.pins.items():
                    for bit, net in zip(netlist.bits(f"{pin}", inner.ranges.get(pin)), netlist.bits(expression)):
                        pins[bit] = net
                self.block_pins[instance.name] = (instance.master, pins)
                for bit, net in pins.items():
                    match = re.fullmatch(r"scan_in\[(\d+)\]", bit)
                    if match:
                        self.loads[net].append(("block", instance.name, int(match.group(1))))
        for words in module.assigns:
            if "=" not in words:
                raise ChainError(f"{module.name}: unparsed assign {' '.join(words)}")
            at = words.index("=")
            target, source = "".join(words[:at]), "".join(words[at + 1:])
            self.loads[source].append(("alias", target, None))

    def next_stop(self, net, chain):
        """The one scan input, block chain or scan output that a net reaches through repeaters."""
        found = []
        queue = [(net, 0, 0)]
        seen = {net}
        while queue:
            current, inversions, depth = queue.pop()
            if current == f"scan_out[{chain}]":
                found.append(("port", None, None, inversions))
            for kind, name, index in self.loads.get(current, []):
                if kind in ("repeater", "alias"):
                    output, inverting = self.repeater_output[name] if kind == "repeater" else (name, False)
                    if depth >= MOST_REPEATERS:
                        raise ChainError(f"{self.module.name} chain {chain}: more than {MOST_REPEATERS} repeaters "
                                         f"after {net}")
                    if output and output not in seen:
                        seen.add(output)
                        queue.append((output, inversions + inverting, depth + 1))
                else:
                    found.append((kind, name, index, inversions))
        if len(found) != 1:
            where = ", ".join(f"{kind} {name or ''}" for kind, name, _, _ in found) or "nothing"
            raise ChainError(f"{self.module.name} chain {chain}: {net} reaches {where}, not exactly one scan input")
        return found[0]

    def trace(self, chain):
        """Flops, inversions and block chains from scan_in[chain] to scan_out[chain]."""
        net = f"scan_in[{chain}]"
        flops = []
        inversions = 0
        passed = []
        on_chain = set()
        while True:
            kind, name, index, inverted = self.next_stop(net, chain)
            inversions += inverted
            if kind == "port":
                return flops, inversions, passed
            if kind == "flop":
                if name in on_chain:
                    raise ChainError(f"{self.module.name} chain {chain} comes back to {name}")
                on_chain.add(name)
                flops.append(name)
                inversions += 1
                net = self.flop_output[name]
                if net is None:
                    raise ChainError(f"{self.module.name} chain {chain}: {name} has no QN net")
            else:
                master, pins = self.block_pins[name]
                inner_flops, inner_inversions, _ = self.blocks[master].trace(index)
                flops.extend(f"{name}/{flop}" for flop in inner_flops)
                inversions += inner_inversions
                passed.append((name, index))
                net = pins.get(f"scan_out[{index}]")
                if net is None:
                    raise ChainError(f"{self.module.name} chain {chain}: {name} has no scan_out[{index}] net")

    def all_plain_flops(self):
        found = list(self.plain_flops)
        for name, (master, _) in self.block_pins.items():
            found.extend(f"{name}/{flop}" for flop in self.blocks[master].all_plain_flops())
        return found

    def all_flops(self):
        found = list(self.flops)
        for name, (master, _) in self.block_pins.items():
            found.extend(f"{name}/{flop}" for flop in self.blocks[master].all_flops())
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("NETLIST", "TOP"),
                        help="a hardened block's netlist and module, placed as a macro")
    parser.add_argument("--block-chains", type=int, default=0,
                        help="chain B * this + C must pass chain C of block instance B")
    parser.add_argument("--block-instance", default="u_engine{}", help="block instance name, with {} for B")
    parser.add_argument("--table", required=True, help="hex table for the shift bench: length * 2 + inversion")
    args = parser.parse_args()

    try:
        blocks = {}
        for path, top in args.block:
            print(f"scan_chains: reading block {top} from {path}", flush=True)
            modules = netlist.read(path)
            if top not in modules:
                raise ChainError(f"no module {top} in {path}")
            blocks[top] = Block(modules[top], {})
        print(f"scan_chains: reading {args.top} from {args.netlist}", flush=True)
        modules = netlist.read(args.netlist)
        if args.top not in modules:
            raise ChainError(f"no module {args.top} in {args.netlist}")
        top = Block(modules[args.top], blocks)

        rows = []
        stitched = set()
        failures = 0
        for chain in range(args.chains):
            flops, inversions, passed = top.trace(chain)
            stitched.update(flops)
            inverted = inversions % 2
            via = ", ".join(f"{name} chain {index}" for name, index in passed) or "own flops"
            print(f"scan_chains: chain {chain}: {len(flops)} flops, {'inverting' if inverted else 'not inverting'}, "
                  f"through {via}", flush=True)
            if args.block_chains:
                instances = len(top.block_pins)
                owner = chain // args.block_chains
                wanted = [(args.block_instance.format(owner), chain % args.block_chains)] if owner < instances else []
                if passed != wanted:
                    print(f"scan_chains: FAIL chain {chain} should pass {wanted or 'no block'}")
                    failures += 1
            if not flops:
                print(f"scan_chains: FAIL chain {chain} holds no flop")
                failures += 1
            rows.append((len(flops), inverted))
        every = top.all_flops()
        left = sorted(set(every) - stitched)
        print(f"scan_chains: {len(stitched)} of {len(every)} scan flops on the chains")
        if left:
            print(f"scan_chains: FAIL {len(left)} scan flops on no chain, such as {', '.join(left[:3])}")
            failures += 1

        # Plain flops stay off the chains only as spare cells
        plain = sorted(top.all_plain_flops())
        spares = [name for name in plain if SPARE.match(name.rsplit("/", 1)[-1])]
        others = [name for name in plain if name not in spares]
        print(f"scan_chains: {len(spares)} plain flops off the chains as spare cells"
              + (f": {', '.join(spares)}" if spares else ""))
        if others:
            print(f"scan_chains: FAIL {len(others)} plain flops that are no spare cells, such as {', '.join(others[:3])}")
            failures += 1
    except (OSError, netlist.NetlistError, ChainError) as error:
        print(f"scan_chains: FAIL {error}")
        return 2

    with open(args.table, "w") as table:
        table.write("// Generated by scripts/scan_chains.py: chain length * 2 + inversion, chain 0 first\n")
        for chain, (length, inverted) in enumerate(rows):
            table.write(f"{length * 2 + inverted:x} // chain {chain}: {length} flops\n")
    print(f"scan_chains: wrote {args.table}")
    print(f"FIGURE scan_chain_lengths {' '.join(str(length) for length, _ in rows)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
