# ==========================================================================
# bus_plan.py  Station buses traced through the routed layout
# ==========================================================================

import argparse
import os
import re
import statistics
import sys
import time

import odb

LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
REPEATER = re.compile(r"^(BUF|HB|INV)")
REPAIR_NAMES = re.compile(r"^(place|rebuffer|split|wire|repair)")

# ==========================================================================
# Buses
# ==========================================================================

# Endpoints are (kind, name pattern, pin pattern) on names with the
# database's escapes removed. Flop launches use the output pin, flop
# captures the D pin.
ING = ("flop", r"ing_data\[\d+\]\$_DFF_P_", None)
XI = ("flop", r"g_middle\[\d+\]\.u_middle\.write_data\[\d+\]\$_DFF_P_", None)
RD = ("flop", r"g_middle\[\d+\]\.u_middle\.read_data\[\d+\]\$_DFF_P_", None)
EGR = ("flop", r"out_data\[\d+\]\$_DFF_P_", None)
TS_WRITE = ("macro", r"g_middle\[\d+\]\.u_middle\.u_macro", r"wdata_in\[\d+\]")
TS_READ = ("macro", r"g_middle\[\d+\]\.u_middle\.u_macro", r"rdata_out\[\d+\]")
TS_ADDRESS = ("macro", r"g_middle\[\d+\]\.u_middle\.u_macro", r"raddr_in\[[0-5]\]")
CM_READ = ("macro", r"u_connection_hub\.u_cm_[ab]\.u_macro", r"rd_out\[\d+\]")
CM_WRITE = ("macro", r"u_connection_hub\.u_cm_[ab]\.u_macro", r"wd_in\[\d+\]")
CM_STATION = ("flop", r"u_connection_hub\.station\[\d+\]\$_DFFE_PP_", None)
IN_SEL = ("flop", r"u_connection_hub\.xi_select\[\d+\]\$_DFF_P_", None)
RD_ADDR_1 = ("flop", r"u_connection_hub\.read_field\[\d+\]\$_DFF_P_", None)
RD_ADDR_2 = ("flop", r"g_middle\[\d+\]\.u_middle\.read_address\[\d+\]\$_DFF_P_", None)
OUT_SEL = [("flop", rf"u_connection_hub\.out_field\[{k}\]\[\d+\]\$_DFF_P_", None) for k in range(3)]
XO_SELECT = ("flop", r"u_connection_hub\.xo_select\[\d+\]\$_DFF_P_", None)
ENGINE_WORD = ("flop", r"mem_write_data\[\d+\]\$_DFFE_PP_", None)
WRITE_WORD = ("flop", r"u_connection_hub\.u_cm_a\.write_data\[\d+\]\$_SDFFE_\w+", None)
IN_PINS = ("port", r"in_data\[\d+\]", None)
OUT_PINS = ("port", r"out_data\[\d+\]", None)


class Bus:
    def __init__(self, name, launch, capture, counts, edges, plan=None, active=None):
        self.name = name
        self.launch = launch
        self.capture = capture
        self.launch_count, self.capture_count = counts
        self.active = self.launch_count if active is None else active
        self.edges = edges
        self.plan = plan


# Connection-word edges count from the cycle c in which the ingress word of
# the slot that the word governs is at the pins. The read side governs the
# frame written one period earlier, so its c+3 to c+5 are that frame's
# c+67 to c+69.
BUSES = [
    Bus("pin_ing", IN_PINS, ING, (1024, 1024), ("pins c", "c+1"), "20"),
    Bus("ing_xi", ING, XI, (1024, 1024), ("c+1", "c+2"), "120"),
    Bus("xi_ts", XI, TS_WRITE, (1024, 1024), ("c+2", "c+3"), "220"),
    Bus("ts_rd", TS_READ, RD, (1024, 1024), ("c+67", "c+68"), "local"),
    Bus("rd_egr", RD, EGR, (1024, 1024), ("c+68", "c+69"), "290"),
    Bus("egr_pin", EGR, OUT_PINS, (1024, 1024), ("c+69", "pins c+69"), "local"),
    Bus("cm_station", CM_READ, CM_STATION, (512, 512), ("c-1", "c")),
    Bus("cm_in_sel", CM_STATION, IN_SEL, (512, 64), ("c", "c+1"), "150", active=128),
    Bus("cm_rd_addr", CM_STATION, RD_ADDR_1, (512, 96), ("c", "c+1"), "150", active=192),
    Bus("cm_out_sel", CM_STATION, OUT_SEL[0], (512, 80), ("c", "c+1"), "150", active=160),
    Bus("in_sel_xi", IN_SEL, XI, (64, 1024), ("c+1", "c+2")),
    Bus("rd_addr_2", RD_ADDR_1, RD_ADDR_2, (96, 96), ("c+1", "c+2")),
    Bus("rd_addr_ts", RD_ADDR_2, TS_ADDRESS, (96, 96), ("c+2", "c+3")),
    Bus("out_sel_2", OUT_SEL[0], OUT_SEL[1], (80, 80), ("c+1", "c+2")),
    Bus("out_sel_3", OUT_SEL[1], OUT_SEL[2], (80, 80), ("c+2", "c+3")),
    Bus("out_sel_4", OUT_SEL[2], XO_SELECT, (80, 80), ("c+3", "c+4")),
    Bus("out_sel_egr", XO_SELECT, EGR, (80, 1024), ("c+4", "c+5")),
    Bus("engine_read", CM_STATION, ENGINE_WORD, (512, 256), ("-", "-")),
    Bus("engine_write", ENGINE_WORD, WRITE_WORD, (256, 256), ("-", "-")),
    Bus("cm_copy", CM_STATION, WRITE_WORD, (512, 256), ("-", "-")),
    Bus("cm_write", WRITE_WORD, CM_WRITE, (256, 512), ("-", "-")),
]

# ==========================================================================
# Database
# ==========================================================================


def open_block(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL  no database {path}")
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        sys.exit(f"FAIL  cannot read {path}")
    return db.getChip().getBlock()


def plain(name):
    return name.replace("\\", "")


def rename(block, old, new):
    # A test case renames registers in memory only, as a flow change or
    # a new RTL name would.
    count = 0
    for inst in block.getInsts():
        name = plain(inst.getName())
        if old in name:
            inst.rename(name.replace(old, new))
            count += 1
    print(f"Renamed {count} instances from {old} to {new}, in memory only")


class Layout:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.insts = [(plain(i.getName()), i) for i in block.getInsts()]
        self.by_id = {i.getId(): (name, i) for name, i in self.insts}
        self.cells = {}
        self.routed = {}

        # Regions from the macro rows
        macros = [i for _, i in self.insts if i.getMaster().isBlock()]
        if not macros:
            sys.exit("FAIL  no macros in the database")
        core = block.getCoreArea()
        boxes = [i.getBBox() for i in macros]
        self.west = min(b.xMin() for b in boxes)
        self.east = max(b.xMax() for b in boxes)
        self.north = max(b.yMin() for b in boxes if b.yMax() == core.yMax())
        self.south = min(b.yMax() for b in boxes if b.yMin() == core.yMin())

    def region(self, x, y):
        if x < self.west:
            return "west"
        if x > self.east:
            return "east"
        if y >= self.north:
            return "north"
        if y <= self.south:
            return "south"
        return "band"

    def cell(self, inst):
        key = inst.getId()
        info = self.cells.get(key)
        if info is None:
            master = inst.getMaster().getName()
            logic = not inst.getMaster().isBlock() and not SEQUENTIAL.match(master)
            outputs = []
            if logic:
                outputs = [t.getNet() for t in inst.getITerms()
                           if t.isOutputSignal() and t.getNet() is not None]
            info = (logic, REPEATER.match(master) is not None, outputs)
            self.cells[key] = info
        return info

    def routed_length(self, net):
        key = net.getId()
        if key not in self.routed:
            lengths = dict.fromkeys(LAYERS, 0)
            wire = net.getWire()
            if wire is not None:
                paths = odb.dbWirePathItr()
                paths.begin(wire)
                path = odb.dbWirePath()
                segment = odb.dbWirePathShape()
                while paths.getNextPath(path):
                    while paths.getNextShape(segment):
                        shape = segment.shape
                        if shape.isVia():
                            continue
                        layer = shape.getTechLayer().getName()
                        # Centre-line length of a wire with its default end extension
                        lengths[layer] = lengths.get(layer, 0) + abs(shape.getDX() - shape.getDY())
            self.routed[key] = (wire is not None, lengths)
        return self.routed[key]


# ==========================================================================
# Endpoints
# ==========================================================================


class Pin:
    def __init__(self, net, x, y, key, region):
        self.net = net
        self.x = x
        self.y = y
        self.key = key
        self.region = region


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def endpoints(layout, spec, role):
    kind, name_pattern, pin_pattern = spec
    name_match = re.compile(name_pattern + "$")
    pins = []
    if kind == "port":
        for bterm in layout.block.getBTerms():
            name = plain(bterm.getName())
            if name_match.match(name) and bterm.getBPins():
                x, y = centre(bterm.getBPins()[0].getBBox())
                pins.append(Pin(bterm.getNet(), x, y, ("port", name), layout.region(x, y)))
        return pins
    pin_match = re.compile(pin_pattern + "$") if pin_pattern else None
    for name, inst in layout.insts:
        if not name_match.match(name):
            continue
        if kind == "flop":
            x, y = centre(inst.getBBox())
            if role == "launch":
                chosen = [t for t in inst.getITerms() if t.isOutputSignal() and t.getNet() is not None]
            else:
                chosen = [t for t in inst.getITerms() if t.getMTerm().getName() == "D"]
            for term in chosen:
                key = ("pin", inst.getId(), term.getMTerm().getName())
                pins.append(Pin(term.getNet(), x, y, key, layout.region(x, y)))
        else:
            # A macro pin counts in its macro's row, wherever its edge lies.
            row = "north" if inst.getBBox().yMax() == layout.block.getCoreArea().yMax() else "south"
            for term in inst.getITerms():
                mterm = term.getMTerm().getName()
                if pin_match.match(mterm) and term.getNet() is not None:
                    x, y = centre(term.getBBox())
                    key = ("pin", inst.getId(), mterm)
                    pins.append(Pin(term.getNet(), x, y, key, row))
    return pins


# ==========================================================================
# Trace
# ==========================================================================


def merge(table, sink, value):
    old = table.get(sink)
    if old is None:
        table[sink] = value
    else:
        table[sink] = (min(old[0], value[0]), max(old[1], value[1]),
                       min(old[2], value[2]), max(old[3], value[3]))


class Trace:
    # Paths run forward from each launch net through logic cells and stop at
    # any register, macro or port. Each net's table gives, per capture
    # reached, the fewest and most repeaters and cells on the way.
    def __init__(self, layout, captures):
        self.layout = layout
        self.captures = {pin.key: index for index, pin in enumerate(captures)}
        self.tables = {}
        self.cells = set()
        self.nets = {}

    def from_net(self, net):
        key = net.getId()
        if key in self.tables:
            return self.tables[key]
        # Seeded empty so that a combinational loop ends the walk.
        self.tables[key] = {}
        table = {}
        for bterm in net.getBTerms():
            index = self.captures.get(("port", plain(bterm.getName())))
            if index is not None:
                merge(table, index, (0, 0, 0, 0))
        for term in net.getITerms():
            if term.isOutputSignal():
                continue
            inst = term.getInst()
            index = self.captures.get(("pin", inst.getId(), term.getMTerm().getName()))
            if index is not None:
                merge(table, index, (0, 0, 0, 0))
                continue
            logic, repeater, outputs = self.layout.cell(inst)
            if not logic:
                continue
            step = 1 if repeater else 0
            for output in outputs:
                further = self.from_net(output)
                if further:
                    self.cells.add(inst.getId())
                for index, value in further.items():
                    merge(table, index, (value[0] + step, value[1] + step, value[2] + 1, value[3] + 1))
        self.tables[key] = table
        if table:
            self.nets[key] = net
        return table


def repeater_kind(name):
    if name.startswith("hold"):
        return "hold"
    if name.startswith(("input", "output")):
        return "port"
    if REPAIR_NAMES.match(name):
        return "repair"
    return "netlist"


# ==========================================================================
# Report
# ==========================================================================


def read_spef(path, wanted):
    # Total capacitance of the wanted nets, in fF, from the D_NET headers.
    names = {}
    caps = {}
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                in_map = False
                _, index, cap = line.split()[:3]
                name = names.get(index, plain(index))
                if name in wanted:
                    caps[name] = float(cap) * 1000
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line[1:2].isdigit():
                index, name = line.split()[:2]
                names[index] = plain(name)
            elif line[:1] == "*":
                in_map = False
    return caps


def regions(layout, pins):
    counts = {}
    for pin in pins:
        counts[pin.region] = counts.get(pin.region, 0) + 1
    order = ("west", "north", "band", "south", "east")
    return " ".join(f"{r} {counts[r]}" for r in order if r in counts)


def study(layout, bus):
    result = {"bus": bus, "problems": []}
    problems = result["problems"]
    launches = endpoints(layout, bus.launch, "launch")
    captures = endpoints(layout, bus.capture, "capture")
    result["launches"] = launches
    result["captures"] = captures
    if len(launches) != bus.launch_count:
        problems.append(f"{len(launches)} launch pins, {bus.launch_count} expected ({bus.launch[1]})")
    if len(captures) != bus.capture_count:
        problems.append(f"{len(captures)} capture pins, {bus.capture_count} expected ({bus.capture[1]})")
    if not launches or not captures:
        problems.append("bus is empty")
        return result

    trace = Trace(layout, captures)
    pairs = []
    reaching = 0
    reached = set()
    for launch in launches:
        table = trace.from_net(launch.net)
        reaching += bool(table)
        reached.update(table)
        for index, value in table.items():
            capture = captures[index]
            distance = (abs(launch.x - capture.x) + abs(launch.y - capture.y)) / layout.dbu
            pairs.append((distance, value))

    if reaching != bus.active:
        problems.append(f"{reaching} launch pins reach a capture, {bus.active} expected")
    if len(reached) != len(captures):
        problems.append(f"{len(captures) - len(reached)} of {len(captures)} capture pins are reached by no launch")
    if not pairs:
        problems.append("bus is empty")
        return result

    result["pairs"] = pairs
    result["fan"] = len(pairs) / max(1, len(captures))

    # Cells and repeaters on the paths
    kinds = {"repair": 0, "hold": 0, "port": 0, "netlist": 0}
    inverters = 0
    logic = 0
    for key in trace.cells:
        name, inst = layout.by_id[key]
        master = inst.getMaster().getName()
        if REPEATER.match(master):
            kinds[repeater_kind(name)] += 1
            inverters += master.startswith("INV")
        else:
            logic += 1
    result["kinds"] = kinds
    result["inverters"] = inverters
    result["logic"] = logic

    # Routed wires of the segment nets
    lengths = dict.fromkeys(LAYERS, 0)
    segments = []
    unrouted = 0
    for net in trace.nets.values():
        routed, layer_lengths = layout.routed_length(net)
        unrouted += not routed
        for layer, length in layer_lengths.items():
            lengths[layer] = lengths.get(layer, 0) + length
        segments.append(sum(layer_lengths.values()) / layout.dbu)
    total = sum(lengths.values())
    result["segments"] = segments
    result["lengths"] = lengths
    result["total"] = total / layout.dbu
    result["unrouted"] = unrouted
    result["nets"] = list(trace.nets.values())
    result["net_names"] = [plain(n.getName()) for n in trace.nets.values()]
    if total == 0:
        problems.append("no routed wire on the bus")
    elif unrouted:
        problems.append(f"{unrouted} of {len(segments)} segment nets have no routed wire")
    return result


def layer_use(layout, results):
    # Every signal net against the nets of the buses, each net counted once
    bus_nets = {}
    for r in results:
        for net in r.get("nets", []):
            bus_nets[net.getId()] = net
    every = dict.fromkeys(LAYERS, 0)
    buses = dict.fromkeys(LAYERS, 0)
    for net in layout.block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        _, lengths = layout.routed_length(net)
        for layer, length in lengths.items():
            every[layer] = every.get(layer, 0) + length
            if net.getId() in bus_nets:
                buses[layer] = buses.get(layer, 0) + length
    layer = layout.block.getDb().getTech().findLayer("M7")
    grid = layout.block.findTrackGrid(layer)
    tracks = list(grid.getGridX()) if grid else []
    pitch = min((b - a for a, b in zip(tracks, tracks[1:])), default=0)
    possible = (tracks[-1] - tracks[0]) // pitch + 1 if pitch else 0
    return len(bus_nets), every, buses, len(tracks), possible


def print_tables(layout, results, caps, use, out):
    def line(text=""):
        print(text)
        out.append(text)

    def title(text):
        line()
        line(rule)
        line(text)
        line(rule)

    rule = "=" * 116
    layers = [l for l in LAYERS if any(r.get("lengths", {}).get(l) for r in results)]

    title("Endpoints, distance and edges (launch to capture, Manhattan, um)")
    line(f"{'bus':<13} {'launch':>8} {'capture':>7}  {'launch region':<27} {'capture region':<27} "
         f"{'min':>5} {'mean':>5} {'max':>5} {'plan':>6}  edges")
    for r in results:
        bus = r["bus"]
        if "pairs" not in r:
            line(f"{bus.name:<13} {len(r['launches']):>8} {len(r['captures']):>7}  not traced")
            continue
        distances = [d for d, _ in r["pairs"]]
        flag = ""
        if bus.plan and bus.plan.isdigit() and max(distances) > float(bus.plan):
            flag = "  over plan"
        launch = f"{bus.active}" if bus.active == bus.launch_count else f"{bus.active}/{bus.launch_count}"
        edges = f"{bus.edges[0]} > {bus.edges[1]}" if bus.edges[0] != "-" else "standby"
        line(f"{bus.name:<13} {launch:>8} {len(r['captures']):>7}  {regions(layout, r['launches']):<27} "
             f"{regions(layout, r['captures']):<27} {min(distances):>5.0f} {statistics.mean(distances):>5.0f} "
             f"{max(distances):>5.0f} {bus.plan or '-':>6}  {edges}{flag}")

    title("Routed segment nets (length in um, share of each bus's routed length per layer in %, total cap in fF)")
    line(f"{'bus':<13} {'nets':>6} {'total':>8} {'mean':>6} {'max':>6}  "
         + " ".join(f"{l:>4}" for l in layers) + f"  {'cap mean':>8} {'cap max':>8}")
    for r in results:
        if "lengths" not in r:
            continue
        total = sum(r["lengths"].values()) or 1
        shares = " ".join(f"{100 * r['lengths'][l] / total:>4.0f}" for l in layers)
        cap_text = f"{'-':>8} {'-':>8}"
        if caps is not None:
            values = [caps[n] for n in r["net_names"] if n in caps]
            if values:
                cap_text = f"{statistics.mean(values):>8.2f} {max(values):>8.2f}"
        line(f"{r['bus'].name:<13} {len(r['segments']):>6} {r['total']:>8.0f} "
             f"{statistics.mean(r['segments']):>6.1f} {max(r['segments']):>6.1f}  {shares}  {cap_text}")

    title("Repeaters and logic (per path: fewest to most; by kind: distinct cells on the bus)")
    line(f"{'bus':<13} {'fan-in':>6} {'repeaters':>9} {'levels':>6}  {'repair':>6} {'hold':>6} "
         f"{'port':>6} {'netlist':>7} {'inverters':>9} {'logic':>6}")
    for r in results:
        if "kinds" not in r:
            continue
        values = [v for _, v in r["pairs"]]
        repeaters = f"{min(v[0] for v in values)}-{max(v[1] for v in values)}"
        levels = f"{min(v[2] for v in values)}-{max(v[3] for v in values)}"
        k = r["kinds"]
        line(f"{r['bus'].name:<13} {r['fan']:>6.1f} {repeaters:>9} {levels:>6}  {k['repair']:>6} "
             f"{k['hold']:>6} {k['port']:>6} {k['netlist']:>7} {r['inverters']:>9} {r['logic']:>6}")

    count, every, buses, tracks, possible = use
    title("Layer use of the bus nets against every routed signal net (um, %)")
    line(f"{'nets':<22} {'length':>9}  " + " ".join(f"{l:>4}" for l in layers))
    for label, lengths in ((f"bus nets ({count})", buses), ("all signal nets", every)):
        total = sum(lengths.values()) or 1
        line(f"{label:<22} {total / layout.dbu:>9.0f}  "
             + " ".join(f"{100 * lengths[l] / total:>4.0f}" for l in layers))
    line(f"M7 track grid: {tracks} of {possible} tracks left for the block")


# ==========================================================================
# Stations
# ==========================================================================

# Frame latency is 64 + d cycles, with d = 5 (Implementation Plan, 2.2)
PLANNED_DATA = ("ING", "XI", "TS", "RD", "EGR")
PLANNED_STATIONS = len(PLANNED_DATA)

# Register names by station, in data path order first. The middle memory
# counts as the one TS station from wdata_in to rdata_out, because its
# write and read edges are one period apart.
STATION_LABELS = [
    ("ING", ING[1]),
    ("XI", XI[1]),
    ("RD", RD[1]),
    ("EGR", EGR[1]),
    ("word", CM_STATION[1]),
    ("in_sel", IN_SEL[1]),
    ("rd_addr1", RD_ADDR_1[1]),
    ("rd_addr2", RD_ADDR_2[1]),
    ("out_sel1", OUT_SEL[0][1]),
    ("out_sel2", OUT_SEL[1][1]),
    ("out_sel3", OUT_SEL[2][1]),
    ("xo_select", XO_SELECT[1]),
]
TS_MACRO = re.compile(TS_WRITE[1] + "$")
TS_DATA = re.compile(r"wdata_in\[(\d+)\]$")

XI_D = ("flop", XI[1], None)
EGR_D = ("flop", EGR[1], None)


class StationPath:
    def __init__(self, name, launch, capture, use, active):
        self.name = name
        self.launch = launch
        self.capture = capture
        self.use = use
        self.active = active


# A connection word is in its word station at the edge at which the ingress
# word of its slot is at the pins, so a field that is used at a data
# station must cross as many registers as the data path does up to there.
# A field path stops at data stations, so that in_sel is not counted again
# on its way through XI to EGR.
STATION_PATHS = [
    StationPath("data", IN_PINS, OUT_PINS, None, 1024),
    StationPath("in_sel", CM_READ, XI_D, "XI", 128),
    StationPath("rd_addr", CM_READ, TS_ADDRESS, "TS", 192),
    StationPath("out_sel", CM_READ, EGR_D, "EGR", 160),
]


class StationWalk:
    # Walks forward from launch pins through logic, through the D pin of
    # every flop and through the TS memories, to the capture pins. Scan
    # paths and clock gates are left out because only D pins are followed.
    # Each result is the tuple of station labels crossed.
    def __init__(self, layout, captures, limit, stops):
        self.layout = layout
        self.captures = {pin.key: index for index, pin in enumerate(captures)}
        self.limit = limit
        self.stops = stops
        self.cones = {}
        self.reached = {}
        self.labels = {}
        self.outputs = {}
        patterns = [(label, re.compile(pattern + "$")) for label, pattern in STATION_LABELS]
        for name, inst in layout.insts:
            master = inst.getMaster()
            if master.isBlock() or not SEQUENTIAL.match(master.getName()):
                continue
            label = next((l for l, p in patterns if p.match(name)), "register")
            self.labels[inst.getId()] = label

    def cone(self, net):
        # Flop D pins, memory pins and capture pins reached through logic
        key = net.getId()
        if key in self.cones:
            return self.cones[key]
        self.cones[key] = ()
        found = set()
        for bterm in net.getBTerms():
            index = self.captures.get(("port", plain(bterm.getName())))
            if index is not None:
                found.add(("capture", index))
        for term in net.getITerms():
            if term.isOutputSignal():
                continue
            inst = term.getInst()
            mterm = term.getMTerm().getName()
            index = self.captures.get(("pin", inst.getId(), mterm))
            if index is not None:
                found.add(("capture", index))
                continue
            if inst.getMaster().isBlock():
                found.add(("macro", inst.getId(), mterm))
                continue
            if inst.getId() in self.labels:
                if mterm == "D":
                    found.add(("flop", inst.getId()))
                continue
            logic, _, outputs = self.layout.cell(inst)
            if logic:
                for output in outputs:
                    found.update(self.cone(output))
        self.cones[key] = tuple(found)
        return self.cones[key]

    def driven(self, key):
        # Output nets of a flop, or the read bit of a TS memory
        if key not in self.outputs:
            nets = []
            if key[0] == "flop":
                inst = self.layout.by_id[key[1]][1]
                nets = [t.getNet() for t in inst.getITerms() if t.isOutputSignal() and t.getNet() is not None]
            else:
                name, inst = self.layout.by_id[key[1]]
                bit = TS_DATA.match(key[2])
                if TS_MACRO.match(name) and bit:
                    term = inst.findITerm(f"rdata_out[{bit.group(1)}]")
                    if term is not None and term.getNet() is not None:
                        nets = [term.getNet()]
            self.outputs[key] = nets
        return self.outputs[key]

    def from_net(self, net, labels, owner=None):
        key = (net.getId(), labels)
        if key in self.reached:
            return self.reached[key]
        self.reached[key] = {}
        table = {}
        for item in self.cone(net):
            if item[0] == "capture":
                table.setdefault(item[1], set()).add(labels)
                continue
            if item[0] == "flop" and item[1] == owner:
                continue
            label = self.labels[item[1]] if item[0] == "flop" else "TS"
            if len(labels) >= self.limit or label in self.stops:
                continue
            for output in self.driven(item):
                further = self.from_net(output, labels + (label,), item[1] if item[0] == "flop" else None)
                for index, found in further.items():
                    table.setdefault(index, set()).update(found)
        self.reached[key] = table
        return table


def count_stations(layout, path):
    result = {"path": path, "problems": [], "sequences": {}}
    problems = result["problems"]
    launches = endpoints(layout, path.launch, "launch")
    captures = endpoints(layout, path.capture, "capture")
    result["launches"] = len(launches)
    result["captures"] = len(captures)
    if not launches or not captures:
        problems.append(f"{len(launches)} launch and {len(captures)} capture pins")
        return result

    walk = StationWalk(layout, captures, PLANNED_STATIONS + 2, PLANNED_DATA if path.use else ())
    reached = set()
    silent = 0
    sequences = result["sequences"]
    for launch in launches:
        table = walk.from_net(launch.net, ())
        silent += not table
        for index, found in table.items():
            reached.add(index)
            for labels in found:
                sequences[labels] = sequences.get(labels, 0) + 1
    result["active"] = len(launches) - silent
    if result["active"] != path.active:
        problems.append(f"{result['active']} launch pins reach a capture, {path.active} expected")
    if len(reached) != len(captures):
        problems.append(f"{len(captures) - len(reached)} of {len(captures)} capture pins are reached by no launch")
    counts = sorted({len(labels) for labels in sequences})

    # The use station's place in the data path gives the field's count,
    # and the stations after it complete the plan's d.
    expected = PLANNED_DATA.index(path.use) + 1 if path.use else PLANNED_STATIONS
    after = PLANNED_STATIONS - expected
    result["expected"] = expected
    result["after"] = after
    if counts and (len(counts) > 1 or counts[0] != expected):
        problems.append(f"{' or '.join(map(str, counts))} stations, {expected} expected")
    return result


def print_stations(results, out):
    def line(text=""):
        print(text)
        out.append(text)

    rule = "=" * 116
    line()
    line(rule)
    line(f"Register stations per path (plan: d = {PLANNED_STATIONS})")
    line(rule)
    line(f"{'path':<9} {'launch':>8} {'capture':>7}  {'stations':<44} {'pairs':>6} {'count':>5} {'after':>5} "
         f"{'total':>5}")
    for r in results:
        sequences = sorted(r["sequences"].items(), key=lambda item: (len(item[0]), item[0]))
        if not sequences:
            line(f"{r['path'].name:<9} {r['launches']:>8} {r['captures']:>7}  not traced")
            continue
        launch = r["launches"] if r["active"] == r["launches"] else f"{r['active']}/{r['launches']}"
        for labels, pairs in sequences:
            after = r.get("after", 0)
            line(f"{r['path'].name:<9} {launch:>8} {r['captures']:>7}  {' '.join(labels):<44} {pairs:>6} "
                 f"{len(labels):>5} {after:>5} {len(labels) + after:>5}")


def add_station(layout_block, pattern):
    # One more register in front of the D pin of every flop whose name
    # holds pattern, in memory only, as a retimed or added station would be.
    count = 0
    for inst in list(layout_block.getInsts()):
        name = plain(inst.getName())
        if pattern not in name or not SEQUENTIAL.match(inst.getMaster().getName()):
            continue
        data = inst.findITerm("D")
        clock = inst.findITerm("CLK")
        if data is None or clock is None or data.getNet() is None:
            continue
        extra = odb.dbInst_create(layout_block, inst.getMaster(), f"added_station_{count}")
        between = odb.dbNet_create(layout_block, f"added_station_net_{count}")
        extra.findITerm("D").connect(data.getNet())
        extra.findITerm("CLK").connect(clock.getNet())
        output = next(t for t in extra.getITerms() if t.isOutputSignal())
        output.connect(between)
        data.disconnect()
        data.connect(between)
        count += 1
    print(f"Added {count} registers before {pattern}, in memory only")


# ==========================================================================
# Main
# ==========================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--out")
    parser.add_argument("--rename", nargs=2, metavar=("OLD", "NEW"))
    parser.add_argument("--add-station", metavar="NAME")
    args = parser.parse_args()

    start = time.time()
    block = open_block(args.db)
    if args.rename:
        rename(block, *args.rename)
    if args.add_station:
        add_station(block, args.add_station)
    layout = Layout(block)

    results = [study(layout, bus) for bus in BUSES]

    stations = [count_stations(layout, path) for path in STATION_PATHS]

    caps = None
    if args.spef:
        if not os.path.isfile(args.spef):
            sys.exit(f"FAIL  no parasitics {args.spef}")
        wanted = {name for r in results for name in r.get("net_names", [])}
        caps = read_spef(args.spef, wanted)
        missing = wanted - set(caps)
        if missing:
            results[0]["problems"].append(f"{len(missing)} segment nets missing from {args.spef}")

    out = [f"Database {args.db}" + (f", parasitics {args.spef}" if args.spef else "")]
    print(out[0])
    print_tables(layout, results, caps, layer_use(layout, results), out)
    print_stations(stations, out)

    failed = []
    checked = [(r["bus"].name, r["problems"]) for r in results]
    checked += [(f"stations_{r['path'].name}", r["problems"]) for r in stations]
    for name, problems in checked:
        for problem in problems:
            print(f"FAIL  {name:<16} {problem}")
            out.append(f"FAIL  {name:<16} {problem}")
        if problems:
            failed.append(name)
    summary = (f"bus_plan: {len(failed)} failed: {' '.join(failed)}" if failed
               else f"bus_plan: {len(results)} buses traced, {len(stations)} station paths at "
                    f"d = {PLANNED_STATIONS}, in {time.time() - start:.0f} s")
    print(summary)
    out.append(summary)

    if args.out:
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write("\n".join(out) + "\n")
    if failed:
        sys.exit(1)


main()
