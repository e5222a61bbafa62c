#!/usr/bin/env python3
"""Scan chain trace of a placed netlist"""

import argparse
import fnmatch
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, cell_directions, read_netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
SYNCHRONIZER_RESET_FLOP = re.compile(r"^DFFASRHQN")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
LIMIT = 1200


class Level:
    """Connectivity of one flat module, with its scan chains once traced"""

    def __init__(self, module, directions, blocks, spares=None, unscanned=()):
        self.module = module
        self.blocks = blocks
        self.idle_spares = []
        self.unscanned = list(unscanned)
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.loads = {}
        self.driver = {}
        for port in module.ports:
            for bit in module.bits(port):
                if module.direction[port] == "input":
                    self.driver[self.find(bit)] = ("port", bit)
                else:
                    self.loads.setdefault(self.find(bit), []).append(("port", bit, None))
        for instance in module.instances:
            pins = self.pin_bits(instance, directions)
            for pin, (direction, nets) in pins.items():
                for bit_name, net in nets:
                    net = self.find(net)
                    if direction == "output":
                        self.driver[net] = ("instance", instance, bit_name)
                    else:
                        self.loads.setdefault(net, []).append(("instance", instance, bit_name))
        self.chains = {}
        self.errors = []

        # Find the spare cells that drive nothing
        # A spare flop still unused by an ECO stays off the chains; once its output has a load it is held to the
        # rules of every other flop.
        if spares:
            for instance in module.instances:
                if not fnmatch.fnmatchcase(instance.name, spares):
                    continue
                outputs = [net for direction, nets in self.pin_bits(instance, directions).values()
                           if direction == "output" for _, net in nets]
                if not any(self.loads.get(self.find(net)) for net in outputs):
                    self.idle_spares.append(instance.name)

    def tied_low(self, instance, pin):
        """Whether a pin is driven by a tie-low cell or a constant 0"""
        net = self.net_of(instance, pin)
        if net is None:
            return False
        if net == "1'b0":
            return True
        driver = self.driver.get(net)
        return driver is not None and driver[0] == "instance" and driver[1].master.startswith("TIELO")

    def check_unscanned(self):
        """Hold each flop kept off the chains on purpose to a scan input and scan enable tied low"""
        instances = {instance.name: instance for instance in self.module.instances}
        for name in self.unscanned:
            instance = instances.get(name)
            if instance is None:
                self.errors.append(f"unscanned flop {name} is not in {self.module.name}")
                continue
            if not SCAN_FLOP.match(instance.master):
                self.errors.append(f"unscanned flop {name} is a {instance.master}, not a scan flop")
                continue
            for pin in ("SI", "SE"):
                if not self.tied_low(instance, pin):
                    self.errors.append(f"unscanned flop {name}: {pin} is not tied low")

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def pin_bits(self, instance, directions):
        """Direction and (pin bit, net) pairs of each pin of an instance"""
        if instance.master in self.blocks:
            block = self.blocks[instance.master].module
            result = {}
            for pin, nets in instance.pins.items():
                bits = block.bits(pin)
                if len(bits) != len(nets):
                    raise NetlistError(f"{instance.name}.{pin}: {len(nets)} bits for {len(bits)}")
                result[pin] = (block.direction[pin], list(zip(bits, nets)))
            return result
        model = directions.get(FLAVOUR.sub("_ASAP7_75t_R", instance.master))
        if model is None:
            raise NetlistError(f"no model for {instance.master} ({instance.name})")
        result = {}
        for pin, nets in instance.pins.items():
            if pin not in model["pins"]:
                raise NetlistError(f"{instance.master} has no pin {pin} ({instance.name})")
            if len(nets) == 1:
                result[pin] = (model["pins"][pin], [(pin, nets[0])])
            else:
                result[pin] = (model["pins"][pin], [(f"{pin}[{len(nets) - 1 - index}]", net)
                                                    for index, net in enumerate(nets)])
        return result

    def net_of(self, instance, pin_bit):
        pin = pin_bit.split("[")[0]
        nets = instance.pins.get(pin, [])
        if instance.master in self.blocks:
            bits = self.blocks[instance.master].module.bits(pin)
            return self.find(nets[bits.index(pin_bit)]) if nets else None
        if len(nets) == 1:
            return self.find(nets[0])
        return None

    def chain_sinks(self, net, parity=0, seen=None):
        """Scan inputs, block scan inputs and scan outputs that a net reaches through buffers and inverters"""
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        sinks = []
        for kind, target, pin in self.loads.get(net, []):
            if kind == "port":
                if target.startswith("scan_out["):
                    sinks.append(("out", target, None, parity))
                continue
            master = target.master
            if target.master in self.blocks:
                if pin.startswith("scan_in["):
                    sinks.append(("block", target, pin, parity))
            elif SCAN_FLOP.match(master) and pin == "SI":
                sinks.append(("flop", target, pin, parity))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                output = self.net_of(target, "Y")
                if output is not None:
                    step = 1 if INVERTER.match(master) else 0
                    sinks.extend(self.chain_sinks(output, parity ^ step, seen))
        return sinks

    def clock_source(self, instance, pin):
        """Port that clocks a pin, through buffers and clock gates, or a reason why none does"""
        net = self.net_of(instance, pin)
        for _ in range(64):
            if net is None:
                return "unconnected"
            driver = self.driver.get(net)
            if driver is None:
                return "undriven"
            if driver[0] == "port":
                return driver[1]
            cell = driver[1]
            if BUFFER.match(cell.master):
                net = self.net_of(cell, "A")
            elif CLOCK_GATE.match(cell.master):
                net = self.net_of(cell, "CLK")
            elif INVERTER.match(cell.master):
                return f"inverted by {cell.name}"
            else:
                return f"{cell.master} {cell.name}"
        return "too deep"

    def trace(self, chain_clocks):
        """Follow every chain from scan_in[j] to scan_out[j]"""
        module = self.module
        scan_flops = [instance for instance in module.instances if SCAN_FLOP.match(instance.master)]
        on_chain = {}
        block_chains_used = {}
        idle = set(self.idle_spares) | set(self.unscanned)
        self.check_unscanned()
        for instance in module.instances:
            if instance.name in idle:
                continue
            if PLAIN_FLOP.match(instance.master) and not SCAN_FLOP.match(instance.master):
                if not SYNCHRONIZER_RESET_FLOP.match(instance.master):
                    self.errors.append(f"flop {instance.name} ({instance.master}) is not a scan flop")

        for chain in sorted(chain_clocks):
            clock = chain_clocks[chain]
            start = f"scan_in[{chain}]"
            if start not in module.bits("scan_in"):
                self.errors.append(f"chain {chain}: no port {start}")
                continue
            net = self.find(start)
            length = 0
            inversions = 0
            members = []
            ended = None
            while ended is None:
                sinks = self.chain_sinks(net)
                where = members[-1] if members else start
                if not sinks:
                    ended = f"broken after {where}"
                    break
                if len(sinks) > 1:
                    names = ", ".join(f"{sink[1].name if sink[0] != 'out' else sink[1]}" for sink in sinks[:4])
                    ended = f"branches after {where} into {names}"
                    break
                kind, target, pin, parity = sinks[0]
                inversions += parity
                if kind == "out":
                    if target != f"scan_out[{chain}]":
                        ended = f"ends at {target}"
                    else:
                        ended = ""
                    break
                if kind == "block":
                    block = self.blocks[target.master]
                    index = int(pin[len("scan_in["):-1])
                    if index not in block.chains:
                        ended = f"enters {target.name}.{pin}, which is no chain of {target.master}"
                        break
                    key = (target.name, index)
                    if key in block_chains_used:
                        ended = f"enters {target.name}.{pin} a second time"
                        break
                    block_chains_used[key] = chain
                    inner = block.chains[index]
                    length += inner["length"]
                    inversions += inner["inversions"]
                    members.extend(f"{target.name}/{name}" for name in inner["members"])
                    source = self.clock_source(target, inner["clock"])
                    if source != clock:
                        self.errors.append(f"chain {chain}: chain {index} of {target.name} clocked from {source}, "
                                           f"not {clock}")
                    net = self.net_of(target, f"scan_out[{index}]")
                    continue
                if target.name in on_chain:
                    ended = f"loops back to {target.name}"
                    break
                if target.name in self.unscanned:
                    self.errors.append(f"chain {chain}: unscanned flop {target.name} is on the chain")
                on_chain[target.name] = chain
                members.append(target.name)
                length += 1
                inversions += 1
                source = self.clock_source(target, "CLK")
                if source != clock:
                    self.errors.append(f"chain {chain}: {target.name} clocked from {source}, not {clock}")
                net = self.net_of(target, "QN")
            if ended:
                self.errors.append(f"chain {chain}: {ended}")
            if length > LIMIT:
                self.errors.append(f"chain {chain}: {length} flops, over the limit of {LIMIT}")
            self.chains[chain] = {
                "clock": clock,
                "length": length,
                "inversions": inversions,
                "inverts": inversions % 2,
                "members": members,
                "complete": ended == "",
            }

        # Check that every scan flop and every block chain is stitched once
        missing = [instance.name for instance in scan_flops if instance.name not in on_chain and instance.name not in idle]
        if missing:
            self.errors.append(f"{len(missing)} scan flops on no chain, first {', '.join(missing[:3])}")
        for instance in module.instances:
            if instance.master in self.blocks:
                for index in self.blocks[instance.master].chains:
                    if (instance.name, index) not in block_chains_used:
                        self.errors.append(f"chain {index} of {instance.name} is on no chain of {module.name}")
        self.scan_flops = len(scan_flops)


def parse_chains(text):
    """Chains by clock, as CLOCK=FIRST-LAST[,N...]"""
    clocks = {}
    for item in text:
        clock, numbers = item.split("=")
        for part in numbers.split(","):
            first, _, last = part.partition("-")
            for chain in range(int(first), int(last or first) + 1):
                clocks[chain] = clock
    return clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--chains", nargs="+", required=True, help="CLOCK=FIRST-LAST of the level's chains")
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("MODULE", "NETLIST", "CHAINS"),
                        help="a hardened block inside the level and its chains, as CLOCK=FIRST-LAST")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--spares", metavar="PATTERN", help="spare cells of the level, left off the chains while they drive nothing")
    parser.add_argument("--unscanned", nargs="+", default=[], metavar="INSTANCE",
                        help="scan flops kept off the chains, each with its scan input and scan enable tied low")
    parser.add_argument("--json", required=True, help="chains found, for the testbench and the report")
    parser.add_argument("--header", required=True, help="SystemVerilog parameters of the chains")
    arguments = parser.parse_args()

    model_files = [path for pattern in arguments.models for path in sorted(glob.glob(pattern))]
    if not model_files:
        sys.exit("scan trace: no cell models found")
    directions = cell_directions(model_files)
    failed = False

    # Trace each block on its own first
    blocks = {}
    for module_name, path, chains in arguments.block:
        print(f"tracing {module_name} in {path}")
        block = Level(read_netlist(path)[module_name], directions, {})
        block.trace(parse_chains(chains.split()))
        for error in block.errors:
            print(f"FAIL {module_name}: {error}")
        failed |= bool(block.errors)
        blocks[module_name] = block

    print(f"tracing {arguments.top} in {arguments.netlist}")
    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"scan trace: no module {arguments.top} in {arguments.netlist}")
    level = Level(modules[arguments.top], directions, blocks, arguments.spares, arguments.unscanned)
    if arguments.spares:
        masters = {instance.name: instance.master for instance in modules[arguments.top].instances}
        spare_flops = [name for name in level.idle_spares if PLAIN_FLOP.match(masters[name])]
        print(f"{len(level.idle_spares)} spare cells named {arguments.spares} drive nothing, {len(spare_flops)} of them "
              f"flops, left off the chains")
    if arguments.unscanned:
        print(f"{len(arguments.unscanned)} flops kept off the chains: {', '.join(arguments.unscanned)}")
    level.trace(parse_chains(arguments.chains))
    for error in level.errors:
        print(f"FAIL {arguments.top}: {error}")
    failed |= bool(level.errors)

    # Write the chains and their parameters
    chains = [level.chains.get(chain) for chain in range(max(level.chains) + 1)]
    if any(chain is None for chain in chains):
        sys.exit("scan trace: chain numbers are not contiguous from 0")
    for index, chain in enumerate(chains):
        print(f"chain {index:2d} on {chain['clock']}: {chain['length']} flops, {chain['inversions']} inversions"
              f"{'' if chain['complete'] else ' (incomplete)'}")
    with open(arguments.json, "w") as handle:
        json.dump({"top": arguments.top, "netlist": arguments.netlist, "scan_flops": level.scan_flops,
                   "idle_spares": level.idle_spares, "unscanned": level.unscanned, "chains": chains, "errors": level.errors}, handle, indent=1)
    with open(arguments.header, "w") as handle:
        handle.write(f"// Chains of {arguments.top}, generated by scripts/scan_chains.py from {arguments.netlist}\n")
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{"
                     + ", ".join(str(chain["length"]) for chain in chains) + "};\n")
        handle.write("localparam bit CHAIN_INVERTS [CHAINS] = '{"
                     + ", ".join(str(chain["inverts"]) for chain in chains) + "};\n")
    print(f"{level.scan_flops} scan flops in {arguments.top}, {len(chains)} chains")
    if failed:
        print(f"scan trace of {arguments.top}: FAIL")
        sys.exit(1)
    print(f"scan trace of {arguments.top}: pass")


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        sys.exit(f"scan trace: {error}")
