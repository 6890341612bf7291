# ==========================================================================
# check_floorplan.py  Floorplan, pin, scan and layer targets
# ==========================================================================

import argparse
import itertools
import json
import math
import os
import re
import sys

import odb

# ==========================================================================
# Inputs
# ==========================================================================


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{") and value.endswith("}"):
            settings[name] = value[1:-1].split()
        else:
            settings[name] = value
    return settings


def open_db(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        sys.exit(f"FAIL  cannot read {path}")
    return db


def apply_edit(block, edit, settings):
    # A test case turns one macro, chosen by master and rank, to another
    # orientation, swaps two pins, or puts a shape on a reserved track.
    for change in edit.get("orient", []):
        insts = sorted(
            (i for i in block.getInsts() if i.getMaster().getName() == change["master"]),
            key=lambda i: natural_key(i.getName()),
        )
        inst = insts[change["index"]]
        before = box_of(inst)
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        inst.setOrient(change["orient"])
        after = box_of(inst)
        x, y = inst.getLocation()
        inst.setLocation(x + before[0] - after[0], y + before[1] - after[1])
        inst.setPlacementStatus(status)
    for change in edit.get("pin_swap", []):
        first = block.findBTerm(change[0]).getBPins()[0]
        second = block.findBTerm(change[1]).getBPins()[0]
        first_box = first.getBoxes()[0]
        second_box = second.getBoxes()[0]
        first_coords = (first_box.xMin(), first_box.yMin(), first_box.xMax(), first_box.yMax())
        second_coords = (second_box.xMin(), second_box.yMin(), second_box.xMax(), second_box.yMax())
        layer_first = first_box.getTechLayer()
        layer_second = second_box.getTechLayer()
        odb.dbBox.destroy(first_box)
        odb.dbBox.destroy(second_box)
        odb.dbBox.create(first, layer_second, *second_coords)
        odb.dbBox.create(second, layer_first, *first_coords)
    if edit.get("reserved_track_shape"):
        layer, reserved, width, _ = reserved_tracks(block, settings)
        core = block.getCoreArea()
        centre = next(x for x in reserved if x > core.xMin())
        odb.dbObstruction_create(block, layer, centre - width // 2, core.yMin(), centre + width // 2, core.yMin() + 1000)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# ==========================================================================
# Verdicts
# ==========================================================================

failures = []


def verdict(name, ok, detail, problems=()):
    print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")
    for line in list(problems)[:12]:
        print(f"      {line}")
    if not ok:
        failures.append(name)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(inst):
    box = inst.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# ==========================================================================
# Utilization and outline
# ==========================================================================


def check_outline(block, settings):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu**2
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_WELLTAP":
            continue
        used += master.getWidth() * master.getHeight() / dbu**2
    target = float(settings["utilization"])
    utilization = used / core_area
    verdict(
        "utilization",
        abs(utilization - target) <= 0.01,
        f"{100 * utilization:.1f} % at floorplan, target {100 * target:.0f} %",
    )
    low, high = (float(v) for v in settings["aspect_range"])
    ratio = core.dx() / core.dy()
    verdict("aspect_ratio", low <= ratio <= high, f"{ratio:.2f}, allowed {low} to {high}")


# ==========================================================================
# Macros and keep-outs
# ==========================================================================


def check_macros(block, settings):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    halo = round(float(settings["macro_halo"]) * dbu)
    pair_channel = round(float(settings["pair_channel"]) * dbu)
    cm_channel = round(float(settings["cm_channel"]) * dbu)
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    regfiles = [i for i in macros if i.getMaster().getName() == "fakeregfile_128x64"]
    cms = sorted(
        (i for i in macros if i.getMaster().getName() == "fakeram7_64x256"),
        key=lambda i: natural_key(i.getName()),
    )

    problems = []
    for inst in macros:
        x0, y0, x1, y1 = box_of(inst)
        if y1 != core.yMax() and y0 != core.yMin():
            problems.append(f"{inst.getName()} is flush with neither core edge")

    # Facing pairs: an MY macro with an R0 partner to its east, in the same
    # row, across a channel of the set width.
    for inst in regfiles:
        x0, y0, x1, y1 = box_of(inst)
        orient = inst.getOrient()
        partners = []
        for other in regfiles:
            if other is inst or box_of(other)[1] != y0:
                continue
            ox0, _, ox1, _ = box_of(other)
            if orient == "MY" and other.getOrient() == "R0" and ox0 >= x1:
                partners.append(ox0 - x1)
            if orient == "R0" and other.getOrient() == "MY" and x0 >= ox1:
                partners.append(x0 - ox1)
        if orient not in ("MY", "R0"):
            problems.append(f"{inst.getName()} is {orient}")
        elif not partners or not (pair_channel <= min(partners) <= pair_channel + dbu):
            problems.append(f"{inst.getName()} ({orient}) has no facing partner across {pair_channel / dbu} um")

    # Each connection macro has its pin channel free of other macros, and
    # the two stand in different columns.
    for inst in cms:
        x0, y0, x1, y1 = box_of(inst)
        if inst.getOrient() == "MY":
            channel = (x1, y0, x1 + cm_channel, y1)
        else:
            channel = (x0 - cm_channel, y0, x0, y1)
        for other in macros:
            if other is not inst and overlaps(channel, box_of(other)):
                problems.append(f"{inst.getName()} channel holds {other.getName()}")
    if len(cms) == 2:
        a, b = box_of(cms[0]), box_of(cms[1])
        if a[0] < b[2] and b[0] < a[2]:
            problems.append("CM_A and CM_B share a column")
    else:
        problems.append(f"{len(cms)} connection macros")
    verdict(
        "macro_orientation",
        not problems and len(regfiles) >= 16,
        f"{len(regfiles)} middle memories, {len(cms)} connection macros",
        problems,
    )

    # No row and no standard cell within the halo of a macro.
    problems = []
    bloated = []
    for inst in macros:
        x0, y0, x1, y1 = box_of(inst)
        bloated.append((inst, (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
    for row in block.getRows():
        box = row.getBBox()
        row_box = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for inst, area in bloated:
            if overlaps(row_box, area):
                problems.append(f"row {row.getName()} enters the halo of {inst.getName()}")
    # Cells are held to the halos once they are legalized; before that,
    # only the rows are, since the rows bound detailed placement.
    rows = list(block.getRows())
    site = rows[0].getSite()
    legal = all(
        (cell.getLocation()[1] - core.yMin()) % site.getHeight() == 0
        and (cell.getLocation()[0] - core.xMin()) % site.getWidth() == 0
        for cell in block.getInsts() if not cell.getMaster().isBlock()
    )
    cells = 0
    if legal:
        for cell in block.getInsts():
            if cell.getMaster().isBlock() or not cell.isPlaced():
                continue
            cells += 1
            for inst, area in bloated:
                if overlaps(box_of(cell), area):
                    problems.append(f"{cell.getName()} lies in the halo of {inst.getName()}")
    scope = f"{cells} legal cells and {len(rows)} rows" if legal else f"{len(rows)} rows, cells not legalized yet"
    verdict("keep_outs", not problems, f"{halo / dbu} um around {len(macros)} macros: {scope}", problems)


# ==========================================================================
# Pins
# ==========================================================================


def pin_box(block, name):
    bterm = block.findBTerm(name)
    if bterm is None or not bterm.getBPins():
        return None
    box = bterm.getBPins()[0].getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def check_pins(block, settings):
    die = block.getDieArea()
    problems = []
    for side, bus, strobes, edge in (
        ("west", "in_data", ("in_fs", "in_mfs"), lambda b: b[0] == die.xMin()),
        ("east", "out_data", ("out_fs", "out_mfs"), lambda b: b[2] == die.xMax()),
    ):
        heights = []
        for bit in range(1024):
            box = pin_box(block, f"{bus}[{bit}]")
            if box is None or not edge(box):
                problems.append(f"{bus}[{bit}] is not on the {side} edge")
                continue
            heights.append(box[1])
        if any(b >= a for a, b in zip(heights, heights[1:])):
            problems.append(f"{bus} is not in lane order from lane 0 in the north")
        for strobe in strobes:
            box = pin_box(block, strobe)
            if box is None or not edge(box) or (heights and box[1] >= min(heights)):
                problems.append(f"{strobe} is not at the south end of the {side} edge")
    south = [b.getName() for b in block.getBTerms()
             if re.match(r"(reg_|scan_|clk$|rst_n$|mgmt_clk$|mgmt_rst_n$)", b.getName())]
    for name in south:
        box = pin_box(block, name)
        if box is None or box[1] != die.yMin():
            problems.append(f"{name} is not on the south edge")
    clk = pin_box(block, "clk")
    if clk is not None:
        middle = (die.xMin() + die.xMax()) / 2
        if abs((clk[0] + clk[2]) / 2 - middle) > 0.1 * die.dx():
            problems.append("clk is not near the middle of the south edge")
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        layers = {settings["supply_pin_layer"]} if supply else set(settings["pin_layers"])
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() not in layers:
                    problems.append(f"{bterm.getName()} is on {box.getTechLayer().getName()}")
    verdict("pins", not problems, f"{len(list(block.getBTerms()))} pins on their edges and layers", problems)


# ==========================================================================
# Scan chains
# ==========================================================================


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_buffer(inst):
    return re.match(r"(BUF|HB|INV)", inst.getMaster().getName()) is not None


def loads_through_buffers(net):
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst):
                output = inst.findITerm("Y")
                if output.getNet() is not None:
                    pending.append(output.getNet())
            else:
                found.append(iterm)
        for bterm in current.getBTerms():
            found.append(bterm)
    return found


def source_through_buffers(net):
    while net is not None:
        for bterm in net.getBTerms():
            return bterm
        pin = driver(net)
        if pin is None:
            return None
        inst = pin.getInst()
        if not is_buffer(inst):
            return pin
        net = inst.findITerm("A").getNet()
    return None


def clock_root(net):
    while net is not None:
        for bterm in net.getBTerms():
            return bterm.getName()
        pin = driver(net)
        if pin is None:
            return None
        inst = pin.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif is_buffer(inst):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def is_flop(inst):
    return re.match(r"(SDF|DFF)", inst.getMaster().getName()) is not None


def check_scan(block, settings):
    flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")]
    if not flops:
        verdict("scan_chains", False, "no scan flops in the placed design")
        return
    domain = {f.getName(): clock_root(f.findITerm("CLK").getNet()) for f in flops}
    problems = []
    chained = set()
    counts = []
    for chain in range(16):
        port = block.findBTerm(f"scan_in[{chain}]")
        members = []
        net = port.getNet() if port else None
        while net is not None:
            shift_inputs = [
                p for p in loads_through_buffers(net)
                if isinstance(p, odb.dbITerm) and p.getMTerm().getName() == "SI"
            ]
            if len(shift_inputs) != 1:
                break
            inst = shift_inputs[0].getInst()
            if inst.getName() in chained:
                problems.append(f"chain {chain} loops at {inst.getName()}")
                break
            chained.add(inst.getName())
            members.append(inst)
            net = inst.findITerm("QN").getNet()
        counts.append(len(members))
        if not members:
            problems.append(f"chain {chain} is empty")
            continue
        domains = {domain[m.getName()] for m in members}
        expected = "mgmt_clk" if chain == 15 else "clk"
        if domains != {expected}:
            problems.append(f"chain {chain} runs on {sorted(str(d) for d in domains)}, not {expected}")

        # The chain ends in an AND2 with scan_mode, driving scan_out.
        gates = [p for p in loads_through_buffers(net)
                 if isinstance(p, odb.dbITerm) and p.getInst().getMaster().getName().startswith("AND2")]
        reaches = False
        for pin in gates:
            gate = pin.getInst()
            other = "B" if pin.getMTerm().getName() == "A" else "A"
            mode = source_through_buffers(gate.findITerm(other).getNet())
            outputs = loads_through_buffers(gate.findITerm("Y").getNet())
            if isinstance(mode, odb.dbBTerm) and mode.getName() == "scan_mode" and any(
                    isinstance(o, odb.dbBTerm) and o.getName() == f"scan_out[{chain}]" for o in outputs):
                reaches = True
        if not reaches:
            problems.append(f"chain {chain} does not reach scan_out[{chain}] through a scan_mode gate")

        # No chain may end on a first synchronizer stage.
        last = members[-1]
        source = source_through_buffers(last.findITerm("D").getNet())
        if isinstance(source, odb.dbITerm) and is_flop(source.getInst()):
            source_domain = clock_root(source.getInst().findITerm("CLK").getNet())
            if source_domain != domain[last.getName()]:
                problems.append(f"chain {chain} ends on first synchronizer stage {last.getName()}")

    missing = [f.getName() for f in flops if f.getName() not in chained]
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, such as {missing[0]}")
    plain = [i.getName() for i in block.getInsts()
             if re.match(r"DFF", i.getMaster().getName()) and not i.getMaster().getName().startswith("DFFASR")]
    if plain:
        problems.append(f"{len(plain)} plain flops outside the reset synchronizers, such as {plain[0]}")
    verdict(
        "scan_chains",
        not problems,
        f"{len([c for c in counts if c])} chains, {min(counts)} to {max(counts)} flops",
        problems,
    )


# ==========================================================================
# Routing layers and the M7 reservation
# ==========================================================================


def reserved_tracks(block, settings):
    tech = block.getDb().getTech()
    layer = tech.findLayer(settings["reserved_layer"])
    dbu = block.getDbUnitsPerMicron()
    pitch = layer.getPitchX() or layer.getPitch()
    offset = None
    platform = open(settings["make_tracks"]).read()
    match = re.search(rf"make_tracks {layer.getName()} -x_offset ([\d.]+) -x_pitch ([\d.]+)", platform)
    if match:
        offset = round(float(match.group(1)) * dbu)
        pitch = round(float(match.group(2)) * dbu)
    core_left = block.getCoreArea().xMin()
    first = offset + math.ceil((core_left - offset) / pitch) * pitch
    step = int(settings["reserved_every"]) * pitch
    die = block.getDieArea()
    start = first - ((first - die.xMin()) // step) * step
    return layer, list(range(start, die.xMax() + 1, step)), layer.getWidth(), layer.getSpacing()


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            yield path_shape.shape


def shapes_on(block, layer):
    name = layer.getName()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    for part in box.getViaBoxes([]):
                        if part.getTechLayer() and part.getTechLayer().getName() == name:
                            yield net.getName(), (part.xMin(), part.xMax())
                elif box.getTechLayer().getName() == name:
                    yield net.getName(), (box.xMin(), box.xMax())
        for shape in wire_shapes(net):
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x = shape.getViaXY()[0]
                for part in via.getBoxes():
                    if part.getTechLayer() and part.getTechLayer().getName() == name:
                        yield net.getName(), (x + part.xMin(), x + part.xMax())
            elif shape.getTechLayer().getName() == name:
                yield net.getName(), (shape.xMin(), shape.xMax())
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() == name:
                    yield bterm.getName(), (box.xMin(), box.xMax())
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer().getName() == name:
            yield "obstruction", (box.xMin(), box.xMax())


# The router's patches are RECT entries in the DEF's routing and are not
# among the wire paths of the database.
def def_patches(path, layer_name):
    patch = re.compile(
        rf"{layer_name} \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)"
    )
    for line in open(path):
        for match in patch.finditer(line):
            x, _, x0, _, x1, _ = map(int, match.groups())
            yield "patch", (x + x0, x + x1)


# The abstract's obstructions on the reserved layer, in database units.
def lef_obstructions(path, layer_name, dbu):
    in_obs = False
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "OBS":
            in_obs = True
        elif in_obs and words[0] == "END":
            in_obs = False
        elif in_obs and words[0] == "LAYER":
            layer = words[1]
        elif in_obs and words[0] == "RECT" and layer == layer_name:
            x0, x1 = float(words[1]), float(words[3])
            yield "abstract", (round(x0 * dbu), round(x1 * dbu))


def check_layers(block, settings, def_path=None, lef_path=None):
    low, high = settings["signal_layers"]
    tech = block.getDb().getTech()
    allowed = {tech.findLayer(n).getRoutingLevel() for n in (low, high)}
    lowest, highest = min(allowed), max(allowed)
    problems = []
    if (low, high) != ("M2", "M7"):
        problems.append(f"signal layers are {low} to {high}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for shape in wire_shapes(net):
            layer = shape.getTechLayer()
            if shape.isVia() or layer is None or not layer.getRoutingLevel():
                continue
            if not lowest <= layer.getRoutingLevel() <= highest:
                problems.append(f"{net.getName()} has a wire on {layer.getName()}")
                break
    verdict("routing_layers", not problems, f"signals on {low} to {high}", problems)

    layer, reserved, width, spacing = reserved_tracks(block, settings)
    problems = []
    grid = block.findTrackGrid(layer)
    on_reserved = set(grid.getGridX()) & set(reserved) if grid else set()
    if grid is None:
        problems.append(f"{layer.getName()} has no track grid")
    if on_reserved:
        problems.append(f"{len(on_reserved)} reserved tracks are left in the {layer.getName()} track grid")
    keep = width // 2 + spacing
    count = 0
    shapes = shapes_on(block, layer)
    if def_path:
        shapes = itertools.chain(shapes, def_patches(def_path, layer.getName()))
    if lef_path:
        dbu = block.getDbUnitsPerMicron()
        shapes = itertools.chain(shapes, lef_obstructions(lef_path, layer.getName(), dbu))
    for owner, (x0, x1) in shapes:
        count += 1
        low_index = max(0, (x0 - keep - reserved[0]) // (reserved[1] - reserved[0]))
        for index in (low_index, low_index + 1):
            if index < len(reserved):
                centre = reserved[index]
                if x0 < centre + keep and centre - keep < x1:
                    problems.append(f"{owner} has an {layer.getName()} shape at {x0}..{x1} on reserved track {centre}")
    verdict(
        "m7_reservation",
        not problems and len(reserved) > 0,
        f"{len(reserved)} reserved tracks, {count} {layer.getName()} shapes checked",
        problems,
    )


# ==========================================================================
# Main
# ==========================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--edit")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", dest="lef_path")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    platform = settings["platform"].replace("$::env(FLOW_HOME)", os.environ["FLOW_HOME"])
    settings["make_tracks"] = f"{platform}/openRoad/make_tracks.tcl"
    floorplan = open_db(args.floorplan).getChip().getBlock()
    placed = open_db(args.placed).getChip().getBlock()
    if args.edit:
        edit = json.load(open(args.edit))
        apply_edit(floorplan, edit, settings)
        apply_edit(placed, edit, settings)

    check_outline(floorplan, settings)
    check_macros(placed, settings)
    check_pins(placed, settings)
    check_scan(placed, settings)
    check_layers(placed, settings, args.def_path, args.lef_path)

    if failures:
        print(f"check_floorplan: {len(failures)} failed: {' '.join(failures)}")
        sys.exit(1)
    print("check_floorplan: all passed")


main()
