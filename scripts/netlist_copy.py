#!/usr/bin/env python3
"""Working copy of a routed netlist for a proof"""

import argparse
import fnmatch
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, cell_directions, read_netlist  # noqa: E402

FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
INSTANCE_START = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def read_used(path):
    """Used spare cells as instance, cell and role, from the mapping stage's list"""
    used = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) < 3:
                raise NetlistError(f"{path}:{number}: expected instance, cell and role, read '{line.strip()}'")
            used[words[0]] = (words[1], " ".join(words[2:]))
    if not used:
        raise NetlistError(f"{path}: no used spare cell listed")
    return used


def idle_spares(module, directions, pattern, used):
    """Spare cells whose outputs reach nothing that stays, found again after each removal"""
    outputs, inputs = {}, {}
    for instance in module.instances:
        model = directions.get(FLAVOUR.sub("_ASAP7_75t_R", instance.master))
        if model is None and fnmatch.fnmatchcase(instance.name, pattern):
            raise NetlistError(f"no model for the spare cell {instance.name} ({instance.master})")
        if model is None:
            # A block or macro without a model counts every pin as read
            inputs.setdefault(instance.name, set()).update(net for nets in instance.pins.values() for net in nets)
            continue
        for pin, nets in instance.pins.items():
            if pin not in model["pins"]:
                raise NetlistError(f"{instance.master} has no pin {pin} ({instance.name})")
            side = outputs if model["pins"][pin] == "output" else inputs
            side.setdefault(instance.name, set()).update(nets)
    port_loads = set(module.port_bits("output"))
    spares = [instance.name for instance in module.instances if fnmatch.fnmatchcase(instance.name, pattern)]
    removed = set()
    while True:
        read = set(port_loads)
        for instance in module.instances:
            if instance.name not in removed:
                read |= inputs.get(instance.name, set())
        idle = [name for name in spares if name not in removed and name not in used
                and not (outputs.get(name, set()) & read)]
        if not idle:
            return removed
        removed.update(idle)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat netlist of one module")
    parser.add_argument("--top", required=True, help="the module")
    parser.add_argument("--output", required=True, help="the copy")
    parser.add_argument("--models", nargs="+", default=[], help="cell models, for pin directions")
    parser.add_argument("--spares", metavar="PATTERN", help="take out the spare cells that drive nothing that stays")
    parser.add_argument("--used", help="used spare cells (instance cell role a line), which must stay")
    parser.add_argument("--rename", nargs=2, action="append", default=[], metavar=("OLD", "NEW"),
                        help="give an instance another name in the copy")
    parser.add_argument("--internal", action="append", default=[], metavar="PORT",
                        help="turn an output port into an internal net of the copy")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        raise NetlistError(f"no module {arguments.top} in {arguments.netlist}")
    module = modules[arguments.top]
    names = {instance.name: instance for instance in module.instances}

    # Find the spare cells to take out, and hold the used ones to the list
    removed = set()
    if arguments.spares:
        if not arguments.used:
            raise NetlistError("--spares needs --used")
        model_files = [path for pattern in arguments.models for path in sorted(glob.glob(pattern))]
        if not model_files:
            raise NetlistError("no cell models found")
        used = read_used(arguments.used)
        for name, (cell, role) in used.items():
            if name not in names:
                raise NetlistError(f"used spare {name} ({role}) is not in {arguments.netlist}")
            if FLAVOUR.sub("", names[name].master) != FLAVOUR.sub("", cell):
                raise NetlistError(f"used spare {name} is a {names[name].master} in the netlist, {cell} in {arguments.used}")
        removed = idle_spares(module, cell_directions(model_files), arguments.spares, used)
        spares = [name for name in names if fnmatch.fnmatchcase(name, arguments.spares)]
        kept = sorted(set(spares) - removed - set(used))
        print(f"{len(spares)} spare cells, {len(used)} listed as used, {len(removed)} taken out as driving nothing")
        for name in kept:
            print(f"note  kept {name} ({names[name].master}), which is not listed as used but drives a used cell")
            if not names[name].master.startswith("TIELO"):
                raise NetlistError(f"spare {name} drives a cell that stays but is not listed as used")

    # Check the renames
    renames = {}
    for old, new in arguments.rename:
        if old not in names:
            raise NetlistError(f"no instance {old} to rename")
        if new in names:
            raise NetlistError(f"the new name {new} is taken")
        if old in removed:
            raise NetlistError(f"{old} drives nothing and would be taken out")
        renames[old] = new
    for port in arguments.internal:
        if module.direction.get(port) != "output":
            raise NetlistError(f"{port} is no output port of {arguments.top}")

    # Take the ports out of the module's header
    done = set()
    header = re.search(rf"^\s*module\s+{re.escape(arguments.top)}\s*\((.*?)\)\s*;", text, re.M | re.S)
    if header is None:
        raise NetlistError(f"no header of {arguments.top} in {arguments.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    for port in arguments.internal:
        if port in ports:
            ports.remove(port)
            done.add(f"port {port}")
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]

    # Write the copy statement by statement
    output = []
    skipping = False
    for line in text.split("\n"):
        if skipping:
            skipping = not line.rstrip().endswith(");")
            continue
        for port in arguments.internal:
            line, count = re.subn(rf"^(\s*)output(\s+(\[[^]]*\]\s*)?){re.escape(port)}\s*;", rf"\1wire\g<2>{port};", line)
            if count:
                done.add(f"declaration of {port}")
        match = INSTANCE_START.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            name = match.group(2).strip().lstrip("\\")
            if name in removed:
                skipping = not line.rstrip().endswith(");")
                continue
            if name in renames:
                new = renames[name]
                escaped = new if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", new) else f"\\{new} "
                line = line[:match.start(2)] + escaped + line[match.end(2):]
                done.add(f"instance {name}")
                print(f"renamed {name} to {new}")
        output.append(line)

    # Require every change to have been made
    wanted = [f"instance {old}" for old in renames]
    wanted += [f"{kind} {port}" for port in arguments.internal for kind in ("port", "declaration of")]
    missing = [item for item in wanted if item not in done]
    if missing:
        raise NetlistError(f"not found in the text: {', '.join(missing)}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output))

    # Read the copy back and count what changed
    copy = read_netlist(arguments.output)[arguments.top]
    expected = len(module.instances) - len(removed)
    if len(copy.instances) != expected:
        raise NetlistError(f"the copy holds {len(copy.instances)} instances, expected {expected}")
    copied = {instance.name for instance in copy.instances}
    if copied & removed or not set(renames.values()) <= copied:
        raise NetlistError("the copy still holds a spare cell that was taken out, or lacks a renamed instance")
    if set(copy.port_bits("output")) & {bit for port in arguments.internal for bit in module.bits(port)}:
        raise NetlistError("the copy still has an output port that was made internal")
    for port in arguments.internal:
        print(f"output {port} made an internal net")
    print(f"wrote {arguments.output}: {len(copy.instances)} of {len(module.instances)} instances")


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError) as error:
        print(f"FAIL  netlist copy: {error}")
        sys.exit(1)
