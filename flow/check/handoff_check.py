import argparse
import os
import re
import sys

failures = []


def fail(message):
    failures.append(message)
    print(f"HANDOFF CHECK FAIL: {message}")


def present(folder, name):
    path = os.path.join(folder, name)
    label = os.path.join(os.path.basename(folder), name)
    if not os.path.isfile(path):
        fail(f"{label} is missing")
        return None
    size = os.path.getsize(path)
    print(f"handoff file {label} {size} bytes")
    if size == 0:
        fail(f"{label} is empty")
        return None
    return path


def lef_size(path, design):
    with open(path) as lef:
        text = lef.read()
    found = re.search(rf"^MACRO {re.escape(design)}\s*$.*?^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;",
                      text, re.M | re.S)
    if not found:
        fail(f"{os.path.basename(path)} gives no SIZE for MACRO {design}")
        return None
    return (float(found.group(1)), float(found.group(2)))


# The signal pins of an abstract, as bus widths by port name.
def lef_port_widths(path):
    with open(path) as lef:
        text = lef.read()
    widths = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        widths[base] = widths.get(base, 0) + 1
    return widths


# NETLIST
# The module that names the design must be complete. In the top's netlist, every connection of
# a partition instance is counted bit by bit and later held to the partition's abstract, since
# OpenROAD links a bus of the wrong width without a word.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+|\S")


def item_width(tokens, declared):
    if len(tokens) == 1 and "'" in tokens[0]:
        return int(tokens[0].split("'")[0])
    if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":":
        return abs(int(tokens[2]) - int(tokens[4])) + 1
    if len(tokens) == 4 and tokens[1] == "[":
        return 1
    if len(tokens) == 1:
        return declared.get(tokens[0], 1)
    raise ValueError(f"cannot read the connection {' '.join(tokens)}")


def instance_connections(text, start, declared):
    tokens = TOKEN.findall(text[start:text.index(";", start)] + ";")
    connections = {}
    position = tokens.index("(") + 1
    while tokens[position] != ")":
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != ".":
            raise ValueError(f"cannot read the connection list at {tokens[position]}")
        port = tokens[position + 1]
        position += 3
        items = [[]]
        depth = 0
        while depth or tokens[position] != ")":
            token = tokens[position]
            if token in "({":
                depth += 1
            elif token in ")}":
                depth -= 1
            elif token == "," and depth == 1:
                items.append([])
            else:
                items[-1].append(token)
            position += 1
        position += 1
        connections[port] = sum(item_width(item, declared) for item in items if item)
    return connections


def check_netlist(path, label, design, partitions):
    with open(path) as netlist:
        text = netlist.read()
    modules = re.findall(r"^module\s+(\S+)\s*\(", text, re.M)
    if design not in modules:
        fail(f"{label} has no module {design} (modules: {', '.join(modules) or 'none'})")
    if not text.rstrip().endswith("endmodule"):
        fail(f"{label} does not end with endmodule")
    declared = {name: abs(int(high) - int(low)) + 1 for high, low, name in
                re.findall(r"^\s*(?:wire|input|output|inout)\s*\[(\d+):(\d+)\]\s*(\S+)\s*;", text, re.M)}
    instances = {}
    for partition in partitions:
        instances[partition] = {}
        for found in re.finditer(rf"^\s*{re.escape(partition)}\s+(\S+)\s*\(", text, re.M):
            try:
                instances[partition][found.group(1)] = instance_connections(text, found.start(), declared)
            except (ValueError, IndexError) as error:
                fail(f"{label} instance {found.group(1)}: {error}")
        if not instances[partition]:
            fail(f"{label} has no instance of {partition}")
    print(f"handoff {label} modules {' '.join(modules)}"
          + "".join(f", {len(found)} x {name}" for name, found in instances.items()))
    return instances


def check_connections(label, partition, instances, widths):
    for instance, connections in instances.items():
        for port in sorted(set(connections) | set(widths)):
            connected = connections.get(port, 0)
            pins = widths.get(port, 0)
            if connected != pins:
                fail(f"{label} connects {connected} bits to {instance}.{port}, "
                     f"and the {partition} abstract has {pins}")


# PARASITICS
# A SPEF cut short loses the *END of its last net.
def check_spef(path, label, design):
    name = None
    nets = 0
    ends = 0
    last = ""
    with open(path) as spef:
        for line in spef:
            if line.startswith("*DESIGN ") and name is None:
                name = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*D_NET "):
                nets += 1
            elif line.startswith("*END"):
                ends += 1
            if line.strip():
                last = line.strip()
    print(f"handoff {label} design {name}, {nets} nets")
    if name != design:
        fail(f"{label} names design {name}, not {design}")
    if nets == 0:
        fail(f"{label} has no nets")
    if nets != ends or last != "*END":
        fail(f"{label} is cut short: {nets} nets, {ends} *END lines, last line '{last[:40]}'")


def check_sdc(path, label):
    with open(path) as sdc:
        text = sdc.read()
    if not re.search(r"^\s*create_clock\s", text, re.M):
        fail(f"{label} creates no clock")
    for command in ("set_input_delay", "set_output_delay"):
        if not re.search(rf"^\s*{command}\s", text, re.M):
            fail(f"{label} has no {command}")

    # A chip team reads the SDC without this machine's sign-off procedures or environment.
    for line in re.findall(r"^\s*source\s+(\S+)", text, re.M):
        fail(f"{label} sources {line}")
    for name in ("at_mean_arrival", "mean_clock_arrival"):
        if re.search(rf"\b{name}\b", text):
            fail(f"{label} calls {name}")
    if "::env(" in text:
        fail(f"{label} reads the environment")


# LAYOUT
# The top cell must be the only one, and each partition's routed layout must sit under it with
# the count that the netlist gives and the size of its abstract. Cells that the platform leaves
# without a layout (the SRAM models) are listed and allowed.
def check_layout(path, label, top, partition_sizes, partition_counts, top_size, allow_empty):
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{label} does not open: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    others = [name for name in tops if name != top]
    shown = ", ".join(others[:5]) + (f" and {len(others) - 5} more" if len(others) > 5 else "")
    if top not in tops:
        fail(f"{label} has no top cell {top} (it has {len(tops)} others: {shown})")
        return
    if others:
        fail(f"{label} has {len(others)} top cells besides {top}: {shown}")
    cell = layout.cell(top)
    box = cell.dbbox()
    print(f"handoff {label} top cell {top}, {box.width():.3f} x {box.height():.3f} um, "
          f"{layout.cells()} cells")
    if top_size and (abs(box.width() - top_size[0]) > 1e-3 or abs(box.height() - top_size[1]) > 1e-3):
        fail(f"{label} top cell is {box.width():.3f} x {box.height():.3f} um, "
             f"the LEF {top_size[0]} x {top_size[1]} um")

    placed = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        placed[name] = placed.get(name, 0) + instance.size()
    for partition, size in partition_sizes.items():
        count = placed.get(partition, 0)
        if count == 0:
            fail(f"{label} has no instance of {partition} under {top}")
            continue
        part = layout.cell(partition)
        part_box = part.dbbox()
        print(f"handoff {label} {count} x {partition}, {part_box.width():.3f} x {part_box.height():.3f} um, "
              f"{part.child_instances()} instances inside")
        if partition in partition_counts and count != partition_counts[partition]:
            fail(f"{label} places {count} {partition}, the netlist {partition_counts[partition]}")
        if part.child_instances() == 0:
            fail(f"{label} cell {partition} is empty")
        if size and (abs(part_box.width() - size[0]) > 1e-3 or abs(part_box.height() - size[1]) > 1e-3):
            fail(f"{label} cell {partition} is {part_box.width():.3f} x {part_box.height():.3f} um, "
                 f"its LEF {size[0]} x {size[1]} um")

    empty = sorted({layout.cell(index).name for index in cell.called_cells()
                    if layout.cell(index).is_empty()})
    allowed = [name for name in empty if re.fullmatch(allow_empty, name)]
    others = [name for name in empty if name not in allowed]
    if allowed:
        print(f"handoff {label} cells without layout, allowed: {', '.join(allowed)}")
    if others:
        fail(f"{label} has cells without layout: {', '.join(others)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[])
    parser.add_argument("--allow-empty", default="")
    arguments = parser.parse_args()
    top = arguments.top

    # FILES
    views = {"top": [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}.spef",
                     f"{top}.func.sdc", f"{top}.shift.sdc"]}
    for partition in arguments.partition:
        views[partition] = [f"{partition}.lef", f"{partition}.v", f"{partition}.spef"]
    for folder in views:
        design = top if folder == "top" else folder
        views[folder] += [f"{design}_{corner}.lib" for corner in ("SS", "TT", "FF")]
    paths = {}
    for folder, names in views.items():
        for name in names:
            paths[(folder, name)] = present(os.path.join(arguments.folder, folder), name)

    # NETLISTS AND PARASITICS
    instances = {}
    for folder in views:
        design = top if folder == "top" else folder
        partitions = arguments.partition if folder == "top" else []
        netlist = paths[(folder, f"{design}.v")]
        if netlist:
            found = check_netlist(netlist, f"{folder}/{design}.v", design, partitions)
            if folder == "top":
                instances = found
        spef = paths[(folder, f"{design}.spef")]
        if spef:
            check_spef(spef, f"{folder}/{design}.spef", design)
    for mode in ("func", "shift"):
        sdc = paths[("top", f"{top}.{mode}.sdc")]
        if sdc:
            check_sdc(sdc, f"top/{top}.{mode}.sdc")

    # ABSTRACTS AND LAYOUT
    sizes = {}
    counts = {}
    for partition in arguments.partition:
        lef = paths[(partition, f"{partition}.lef")]
        sizes[partition] = lef_size(lef, partition) if lef else None
        if partition in instances:
            counts[partition] = len(instances[partition])
            if lef:
                check_connections(f"top/{top}.v", partition, instances[partition], lef_port_widths(lef))
    top_lef = paths[("top", f"{top}.lef")]
    top_size = lef_size(top_lef, top) if top_lef else None
    gds = paths[("top", f"{top}.gds")]
    if gds:
        check_layout(gds, f"top/{top}.gds", top, sizes, counts, top_size, arguments.allow_empty)

    if failures:
        print(f"HANDOFF CHECK FAIL: {len(failures)} faults in the files, layout, netlists and SPEF")
        return 1
    print("HANDOFF CHECK PASS: every view is present, and the layout, netlists, SPEF and SDC read back")
    return 0


if __name__ == "__main__":
    sys.exit(main())
