#!/usr/bin/env python3
"""Netlist and SDF copies that Icarus can annotate"""

import argparse
import re
import sys

# Icarus splits an SDF instance path at every dot, escaped or not, so the
# dots inside the flat netlist's escaped names become slashes in both
# copies. No name of the netlist holds a slash.
ESCAPED = re.compile(r"\\\S+")
TRIPLE = re.compile(r"\((-?[0-9.]*)::(-?[0-9.]*)\)")
HEADER_TRIPLE = re.compile(r"(-?[0-9.]+)::(-?[0-9.]+)")
CELLTYPE = re.compile(r'\(CELLTYPE "([^"]+)"\)')
IOPATH = re.compile(r"\(IOPATH (\S+) (\S+) ")
VALUE = re.compile(r"\((-?[0-9.]*)\)")


def netlist_copy(arguments):
    renamed = 0
    with open(arguments.netlist) as source, open(arguments.output, "w") as target:
        target.write("`timescale 1ps/1fs\n")
        for line in source:
            if "\\" in line:
                for name in ESCAPED.findall(line):
                    if "/" in name:
                        print(f"sdf_sim FAIL: {arguments.netlist} has a slash in {name}")
                        sys.exit(1)
                line, count = ESCAPED.subn(lambda match: match.group(0).replace(".", "/"), line)
                renamed += count
            target.write(line)
    print(f"sdf_sim: {arguments.output}: {renamed} escaped names")


def depth_change(line):
    return line.count("(") - line.count(")")


def sdf_copy(arguments):
    pick = 1 if arguments.delay == "min" else 2
    skipped_macros = set(arguments.skip)
    cells = 0
    checks_dropped = 0
    macros_dropped = 0
    paths = 0
    merged = {}
    conds_dropped = 0

    extreme = min if arguments.delay == "min" else max

    def choose(match):
        return f"({match.group(pick)})"

    # A path that the SDF gives only under conditions gets one plain entry
    # with the extreme of them, since Icarus takes no COND entry.
    def plain_entries(conditional, plain):
        lines = []
        for pair in sorted(set(conditional) - plain):
            columns = zip(*conditional[pair])
            values = []
            for column in columns:
                numbers = [float(value) for value in column if value]
                values.append(f"({extreme(numbers):.4f})" if numbers else "()")
            lines.append(f"    (IOPATH {pair[0]} {pair[1]} {' '.join(values)})\n")
        return lines

    with open(arguments.sdf) as source, open(arguments.output, "w") as target:
        depth = 0
        drop_depth = None
        block = None
        celltype = None
        in_cond = False
        plain = set()
        conditional = {}
        for line in source:
            change = depth_change(line)
            stripped = line.strip()
            if drop_depth is not None:
                depth += change
                if depth <= drop_depth:
                    drop_depth = None
                continue
            if depth == 1 and stripped.startswith("(CELL"):
                block = []
                celltype = None
                plain = set()
                conditional = {}
                cells += 1
            if block is None:
                target.write(HEADER_TRIPLE.sub(lambda match: match.group(pick), line))
                depth += change
                continue
            if stripped.startswith("(TIMINGCHECK"):
                checks_dropped += 1
                drop_depth = depth
                depth += change
                if depth <= drop_depth:
                    drop_depth = None
                continue
            match = CELLTYPE.search(line)
            if match:
                celltype = match.group(1)
            if stripped.startswith("(COND"):
                in_cond = True
            line = TRIPLE.sub(choose, line.replace("\\.", "\\/"))
            # Icarus's SDF reader stops at a COND entry, so each one is
            # left out here and stands only in the plain entry below.
            conditional_line = in_cond
            match = IOPATH.search(line)
            if match:
                paths += 1
                if in_cond:
                    conditional.setdefault(match.groups(), []).append(VALUE.findall(line[match.end():]))
                else:
                    plain.add(match.groups())
                in_cond = False
            if conditional_line:
                conds_dropped += match is not None
            else:
                block.append(line)
            if stripped.startswith("(ABSOLUTE"):
                absolute = len(block)
            depth += change
            if depth == 1:
                if celltype in skipped_macros:
                    macros_dropped += 1
                else:
                    added = plain_entries(conditional, plain)
                    if added:
                        merged[celltype] = merged.get(celltype, 0) + len(added)
                        block[absolute:absolute] = added
                    target.writelines(block)
                block = None
        if depth != 0:
            print(f"sdf_sim FAIL: {arguments.sdf} ends inside a bracket")
            sys.exit(1)

    print(f"sdf_sim: {arguments.output}: {cells} cells, {paths} IOPATHs, {arguments.delay} delays")
    print(f"sdf_sim: {checks_dropped} TIMINGCHECK blocks left out, which Icarus does not take")
    print(f"sdf_sim: {macros_dropped} cells of {' '.join(sorted(skipped_macros)) or 'no macro'} "
          "left out, whose model has no specify paths")
    print(f"sdf_sim: {conds_dropped} COND entries left out, which Icarus's SDF reader does not take")
    if merged:
        print(f"sdf_sim: {sum(merged.values())} paths given only under COND, taken at their {arguments.delay} "
              f"in {' '.join(sorted(merged))}")


# One delay serves both edges, as the SDF standard has it.
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) \((-?[0-9.]*)\)(?: \((-?[0-9.]*)\))?\)\s*$")
EMPTY_CELL = re.compile(r' \(CELL\n  \(CELLTYPE "[^"]*"\)\n  \(INSTANCE[^\n]*\)\n  \(DELAY\n   \(ABSOLUTE\n   \)\n  \)\n \)\n')
# The instance of a pin path ends at its last slash that no backslash escapes.
PIN_PATH = re.compile(r"^(.*[^\\])/([^/]+)$")
INSTANCE_HEAD = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+ |[A-Za-z_]\w*)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\(((?:\\\S+ |[^(){},\s\\])+?)\s*\)")


def sdf_name(path):
    return path.replace("\\", "")


def net_delays(arguments):
    """Net delays of the SDF as delayed wires of the netlist copy.

    Icarus looks up each INTERCONNECT entry by name among all the instances
    of the flat top, which takes hours at this size. Each entry from a
    driver to an instance's input pin becomes a continuous assignment with
    the entry's rise and fall delays, between the net and that pin alone;
    an entry to an output port delays the port behind its driver. The SDF
    copy keeps the cell entries."""
    loads = {}
    ports = {}
    entries = 0
    kept = []
    with open(arguments.sdf) as source:
        for line in source:
            if "(INTERCONNECT" not in line:
                kept.append(line)
                continue
            match = INTERCONNECT.match(line)
            if not match:
                print(f"sdf_sim FAIL: unread INTERCONNECT entry: {line.strip()}")
                sys.exit(1)
            driver, load, rise, fall = match.groups()
            if fall is None:
                fall = rise
            if not rise or not fall:
                print(f"sdf_sim FAIL: INTERCONNECT entry without both delays: {line.strip()}")
                sys.exit(1)
            entries += 1
            delays = (float(rise), float(fall))
            pin = PIN_PATH.match(load)
            if pin:
                key = (sdf_name(pin.group(1)), pin.group(2))
                if loads.get(key, delays) != delays:
                    print(f"sdf_sim FAIL: two INTERCONNECT entries of {load} differ")
                    sys.exit(1)
                loads[key] = delays
            else:
                source_pin = PIN_PATH.match(driver)
                if not source_pin:
                    print(f"sdf_sim FAIL: INTERCONNECT from port to port: {line.strip()}")
                    sys.exit(1)
                ports.setdefault((sdf_name(source_pin.group(1)), source_pin.group(2)), []).append((load, delays))

    # A cell left with an empty delay block (the top, which held only the
    # net delays) is dropped, since Icarus's SDF reader stops at an empty
    # ABSOLUTE.
    text, emptied = EMPTY_CELL.subn("", "".join(kept))
    if "(ABSOLUTE\n   )" in text:
        print(f"sdf_sim FAIL: {arguments.sdf} leaves an empty delay block that is not a whole cell")
        sys.exit(1)
    with open(arguments.output_sdf, "w") as target:
        target.write(text)

    wires = []
    port_wires = []
    used = set()
    port_used = set()
    renamed_ports = {}
    instance = None

    def replace(match):
        pin, net = match.group(1), match.group(2)
        key = (instance, pin)
        if key in ports:
            named = [entry for entry in ports[key] if entry[0] == net.strip()]
            if len(named) != 1:
                print(f"sdf_sim FAIL: {instance}/{pin} drives {net.strip()}, none of the ports "
                      f"{' '.join(entry[0] for entry in ports[key])}")
                sys.exit(1)
            port, delays = named[0]
            port_used.add(key)
            driven = f"sdf_port_{len(port_wires)}"
            renamed_ports[port] = driven
            port_wires.append((port, driven, delays))
            return f".{pin}({driven})"
        if key in loads:
            used.add(key)
            name = f"sdf_net_{len(wires)}"
            wires.append((name, net, loads[key]))
            return f".{pin}({name})"
        return match.group(0)

    # The new wires are declared ahead of the first instance, since Icarus
    # takes no declaration after use; the netlist is held until then.
    lines = []
    first_instance = None
    with open(arguments.netlist) as source:
        for line in source:
            stripped = line.lstrip()
            head = INSTANCE_HEAD.match(line)
            if head and not stripped.startswith(("module ", "assign ")):
                instance = head.group(2).strip().lstrip("\\")
                if first_instance is None:
                    first_instance = len(lines)
            if line.startswith("endmodule"):
                for name, net, delays in wires:
                    net = renamed_ports.get(net.strip(), net)
                    lines.append(f" assign #({delays[0]:.4f}, {delays[1]:.4f}) {name} = {net};\n")
                for port, driven, delays in port_wires:
                    lines.append(f" assign #({delays[0]:.4f}, {delays[1]:.4f}) {port} = {driven};\n")
                instance = None
            elif instance is not None:
                line = CONNECTION.sub(replace, line)
            lines.append(line)
    if first_instance is None or lines[-1].strip() != "endmodule" or sum(line.startswith("module ") for line in lines) != 1:
        print(f"sdf_sim FAIL: {arguments.netlist} is not one module with instances")
        sys.exit(1)
    declarations = [f" wire {name};\n" for name in [wire[0] for wire in wires] + [wire[1] for wire in port_wires]]
    with open(arguments.output_netlist, "w") as target:
        target.writelines(lines[:first_instance])
        target.writelines(declarations)
        target.writelines(lines[first_instance:])

    missing = set(loads) - used
    bus_pins = sum(1 for key in missing if "[" in key[1])
    unmatched = [key for key in missing if "[" not in key[1]]
    if unmatched or set(ports) - port_used:
        for key in sorted(unmatched)[:5]:
            print(f"sdf_sim FAIL: no connection {key[0]}/{key[1]} in {arguments.netlist}")
        for key in sorted(set(ports) - port_used)[:5]:
            print(f"sdf_sim FAIL: no port driver {key[0]}/{key[1]} in {arguments.netlist}")
        sys.exit(1)
    # A port that the netlist joins to another port by an assignment keeps
    # that assignment and no delay of its own.
    joined = sum(len(ports[key]) - 1 for key in port_used)
    print(f"sdf_sim: {arguments.output_netlist}: {entries} INTERCONNECT entries, {len(used)} input pins "
          f"and {len(port_used)} output ports behind delayed wires")
    if joined:
        print(f"sdf_sim: {joined} entries to output ports that an assignment joins to another port left out")
    print(f"sdf_sim: {emptied} cells left with no delay entry dropped from {arguments.output_sdf}")
    print(f"sdf_sim: {bus_pins} entries to bus pins of the macros left out (connected by concatenation)")


MODULE_HEAD = re.compile(r"^module ([^\s(;]+)\s*[(;]")
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);")
PROBE = re.compile(r"\bdut\.(\\\S+ |[A-Za-z_][\w$]*)\.")


def cell_pin_directions(paths):
    directions = {}
    module = None
    for path in paths:
        with open(path) as source:
            for line in source:
                head = MODULE_HEAD.match(line)
                if head:
                    module = directions.setdefault(head.group(1), {})
                    continue
                match = DIRECTION.match(line)
                if match and module is not None:
                    names = re.sub(r"\[[^]]*\]", "", match.group(2))
                    for name in names.split(","):
                        module[name.strip()] = match.group(1)
    return directions


def group_instances(arguments):
    """The cells of the flat netlist copy in modules of a few hundred each.

    Icarus finds an SDF cell's instance by walking all the children of its
    scope, which at 100,000 cells in one scope took hours. With the cells in
    groups of arguments.size, each lookup walks one group. Each group's
    ports are the nets its cells use, an output where one of its cells
    drives the net. Physical cells (fillers and taps, which have no pins)
    are grouped as well, since the top's children are walked too. Macros
    (cells that the cell library does not describe) stay in the top. The SDF instance paths and the bench's cell probes are
    rewritten to match."""
    directions = cell_pin_directions(arguments.cells)
    with open(arguments.netlist) as source:
        lines = source.readlines()
    head, instances, tail = [], [], []
    current = None
    for line in lines:
        stripped = line.lstrip()
        match = INSTANCE_HEAD.match(line)
        if current is None and not tail and match and not stripped.startswith(("module ", "assign ")):
            current = {"type": match.group(1), "name": match.group(2).strip(), "lines": []}
        if current is not None:
            current["lines"].append(line)
            if line.rstrip().endswith(");"):
                instances.append(current)
                current = None
        elif instances:
            tail.append(line)
        else:
            head.append(line)
    if current is not None or not instances or not tail or tail[-1].strip() != "endmodule":
        print(f"sdf_sim FAIL: {arguments.netlist} is not one module of instances followed by assignments")
        sys.exit(1)

    grouped = [instance for instance in instances if instance["type"] in directions]
    kept = [instance for instance in instances if instance["type"] not in directions]
    group_of = {}
    modules = []
    for start in range(0, len(grouped), arguments.size):
        members = grouped[start:start + arguments.size]
        index = len(modules)
        nets = {}
        bodies = []
        for instance in members:
            pins = directions[instance["type"]]
            group_of[instance["name"].lstrip("\\")] = index

            def connect(match):
                pin, net = match.group(1), match.group(2).strip()
                if pin not in pins:
                    print(f"sdf_sim FAIL: {instance['type']} has no pin {pin}")
                    sys.exit(1)
                if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                    return match.group(0)
                entry = nets.setdefault(net, {"name": f"p{len(nets)}", "driven": False})
                if pins[pin] == "output":
                    entry["driven"] = True
                elif pins[pin] != "input":
                    print(f"sdf_sim FAIL: {instance['type']} pin {pin} is {pins[pin]}")
                    sys.exit(1)
                return f".{pin}({entry['name']})"

            body = "".join(instance["lines"])
            if "{" in body:
                print(f"sdf_sim FAIL: cell {instance['name']} has a concatenated connection")
                sys.exit(1)
            bodies.append(CONNECTION.sub(connect, body))
        ports = list(nets.items())
        module = [f"module sdf_group_{index} ({', '.join(entry['name'] for _, entry in ports)});\n"]
        module += [f" {'output' if entry['driven'] else 'input'} {entry['name']};\n" for _, entry in ports]
        module += bodies
        module.append("endmodule\n")
        instance_line = (f" sdf_group_{index} g{index} ("
                         + ", ".join(f".{entry['name']}({net}{' ' if net.startswith(chr(92)) else ''})" for net, entry in ports)
                         + ");\n")
        modules.append((module, instance_line))

    with open(arguments.output_netlist, "w") as target:
        target.writelines(head)
        for module, instance_line in modules:
            target.write(instance_line)
        for instance in kept:
            target.writelines(instance["lines"])
        target.writelines(tail)
        for module, instance_line in modules:
            target.writelines(module)

    # SDF instance paths take the group with the SDF's divider, '/'; the
    # slashes inside the netlist's escaped names stay escaped.
    moved = 0
    with open(arguments.sdf) as source, open(arguments.output_sdf, "w") as target:
        for line in source:
            match = re.match(r"^(\s*\(INSTANCE )(\S+)\)\s*$", line)
            if match:
                name = match.group(2).replace("\\", "")
                if name not in group_of:
                    print(f"sdf_sim FAIL: the SDF names {name}, which is in no group")
                    sys.exit(1)
                line = f"{match.group(1)}g{group_of[name]}/{match.group(2)})\n"
                moved += 1
            target.write(line)

    probes = 0
    with open(arguments.probes) as source, open(arguments.output_probes, "w") as target:
        for line in source:
            def probe(match):
                name = match.group(1).strip().lstrip("\\")
                if name not in group_of:
                    print(f"sdf_sim FAIL: the probe of {name} names no grouped cell")
                    sys.exit(1)
                return f"dut.g{group_of[name]}.{match.group(1)}."
            line, count = PROBE.subn(probe, line)
            probes += count
            target.write(line)
    print(f"sdf_sim: {arguments.output_netlist}: {len(grouped)} cells in {len(modules)} groups, "
          f"{len(kept)} cells left in the top ({' '.join(sorted(set(i['type'] for i in kept)))})")
    print(f"sdf_sim: {moved} SDF instances and {probes} cell probes moved into their groups")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    netlist = commands.add_parser("netlist")
    netlist.add_argument("--netlist", required=True)
    netlist.add_argument("--output", required=True)
    sdf = commands.add_parser("sdf")
    sdf.add_argument("--sdf", required=True)
    sdf.add_argument("--delay", choices=("min", "max"), required=True)
    sdf.add_argument("--skip", nargs="*", default=[])
    sdf.add_argument("--output", required=True)
    nets = commands.add_parser("nets")
    nets.add_argument("--netlist", required=True)
    nets.add_argument("--sdf", required=True)
    nets.add_argument("--output-netlist", required=True)
    nets.add_argument("--output-sdf", required=True)
    group = commands.add_parser("group")
    group.add_argument("--netlist", required=True)
    group.add_argument("--sdf", required=True)
    group.add_argument("--probes", required=True)
    group.add_argument("--cells", nargs="+", required=True)
    group.add_argument("--size", type=int, default=300)
    group.add_argument("--output-netlist", required=True)
    group.add_argument("--output-sdf", required=True)
    group.add_argument("--output-probes", required=True)
    arguments = parser.parse_args()
    if arguments.command == "group":
        group_instances(arguments)
    elif arguments.command == "netlist":
        netlist_copy(arguments)
    elif arguments.command == "nets":
        net_delays(arguments)
    else:
        sdf_copy(arguments)


if __name__ == "__main__":
    main()
