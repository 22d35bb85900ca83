# Floorplan and scan check

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    raise SystemExit("check_floorplan: run it with openroad -python -exit")

PARTITION = "dpd_path"
TOP = "stilbite_dpd"
SRAMS = ("fakeram_256x64", "fakeregfile_128x64")

UTILIZATION_TARGET = {PARTITION: 58.0, TOP: 52.0}
UTILIZATION_TOLERANCE = 1.0
MAX_ROUTING_LAYER = {PARTITION: "M6", TOP: "M7"}
CHANNEL_RANGE = (4.8, 12.0)
ASPECT_RATIO = 1.6
ASPECT_TOLERANCE = 0.02
MIN_TAP_ROW = 14.0
MIN_MACRO_CHANNEL = 14.0
HOLD_BUFFERS_PER_INPUT = 5
HOLD_BUFFER = "BUFx2_ASAP7_75t_R"
STRIP_COUNT = 8
CHAIN_COUNT = {PARTITION: 4, TOP: 36}
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE",
                  "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT",
                  "ENDCAP_BOTTOMRIGHT")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
SYNCHRONIZER_FIRST = re.compile(r".*_sync/first$")
BAND_INPUT = re.compile(r"^in_[abc]_")
BAND_OUTPUT = re.compile(r"^out_[abc]_")


class Report:
    def __init__(self):
        self.failed = []
        self.count = 0

    def item(self, name, passed, figure, details=()):
        self.count += 1
        status = {True: "PASS", False: "FAIL", None: "N/A "}[passed]
        print(f"  {status}  {name:<18} {figure}", flush=True)
        for line in list(details)[:8]:
            print(f"          {line}", flush=True)
        if len(details) > 8:
            print(f"          ... and {len(details) - 8} more", flush=True)
        if passed is False:
            self.failed.append(name)


# Flow settings
def read_make_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        value = expand(value.strip(), settings)
        if operator == "?=":
            settings.setdefault(name, os.environ.get(name, value))
        elif operator == "+=":
            settings[name] = (settings.get(name, "") + " " + value).strip()
        else:
            settings[name] = value
    return settings


def expand(value, settings):
    def lookup(match):
        name = match.group(1)
        return settings.get(name, os.environ.get(name, match.group(0)))
    for _ in range(5):
        value = re.sub(r"\$\(([A-Za-z_][A-Za-z0-9_]*)\)", lookup, value)
    return value


def flow_settings(config):
    if not os.path.exists(config):
        raise SystemExit(f"check_floorplan: missing settings {config}")
    return read_make_settings(config)


# Database queries
def load(path):
    if not os.path.exists(path):
        raise SystemExit(f"check_floorplan: missing database {path}")
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        raise SystemExit(f"check_floorplan: cannot read {path}")
    return db


def is_physical(master):
    return master.getType() in PHYSICAL_TYPES or master.getName().startswith(PHYSICAL_PREFIXES)


def is_standard_cell(master):
    return master.getType().startswith("CORE") and not is_physical(master)


def cell_area(block):
    total = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_standard_cell(master):
            total += master.getWidth() * master.getHeight()
    return total


def um(value, dbu):
    return value / dbu


def bloat(box, x, y):
    return (box.xMin() - x, box.yMin() - y, box.xMax() + x, box.yMax() + y)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def edge_of(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2],
                 "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def bterm_box(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return rect(box), box.getTechLayer()
    return None, None


def master_pin_edge(inst):
    # Edge of the placed instance that holds its signal pins, or None if they are spread.
    box = rect(inst.getBBox())
    edges = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        found, x, y = iterm.getAvgXY()
        if not found:
            continue
        distances = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
        edges.add(min(distances, key=distances.get))
    return edges.pop() if len(edges) == 1 else None


def bus_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def path_index(name):
    match = re.search(r"(\d+)$", name)
    return int(match.group(1)) if match else -1


# Checks
def check_utilization(report, block, level, start_path, partition_start_path, strips, srams):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    target = UTILIZATION_TARGET[level]
    if not os.path.exists(start_path):
        report.item("utilization", False, f"floorplan database {start_path} is missing")
        return
    own = cell_area(load(start_path).getChip().getBlock())
    placed = cell_area(block)
    if level == PARTITION:
        percent = 100.0 * own / core_area
        report.item("utilization", abs(round(percent, 1) - target) <= UTILIZATION_TOLERANCE,
                    f"{percent:.1f}% (target {target:.0f}% within {UTILIZATION_TOLERANCE:.0f} point): cells {own / dbu**2:.0f} um2 over core "
                    f"{core_area / dbu**2:.0f} um2, placed cells {100.0 * placed / core_area:.1f}%")
        return
    if not os.path.exists(partition_start_path):
        report.item("utilization", False, f"partition floorplan database {partition_start_path} is missing")
        return
    partition = cell_area(load(partition_start_path).getChip().getBlock())
    macros = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in srams)
    total = own + macros + len(strips) * partition
    percent = 100.0 * total / core_area
    report.item("utilization", abs(round(percent, 1) - target) <= UTILIZATION_TOLERANCE,
                f"{percent:.1f}% (target {target:.0f}% within {UTILIZATION_TOLERANCE:.0f} point): top cells {own / dbu**2:.0f} + SRAMs "
                f"{macros / dbu**2:.0f} + {len(strips)} x partition cells {partition / dbu**2:.0f} um2 "
                f"over core {core_area / dbu**2:.0f} um2")


def check_outline(report, block, level, rows):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    if level == PARTITION:
        row_height = rows[0].getSite().getHeight() if rows else 0
        whole = row_height > 0 and die.dy() % row_height == 0
        report.item("outline", whole,
                    f"{um(die.dx(), dbu):.3f} x {um(die.dy(), dbu):.3f} um, "
                    f"{die.dy() / row_height if row_height else 0:.2f} rows of {um(row_height, dbu):.3f} um")
        return
    ratio = die.dy() / die.dx()
    report.item("outline", abs(ratio / ASPECT_RATIO - 1) <= ASPECT_TOLERANCE,
                f"{um(die.dx(), dbu):.3f} x {um(die.dy(), dbu):.3f} um, height {ratio:.3f} times "
                f"the width (target {ASPECT_RATIO})")


def check_strips(report, block, strips):
    dbu = block.getDbUnitsPerMicron()
    if not strips:
        report.item("strips", False, f"no {PARTITION} instances")
        return
    problems = []
    if len(strips) != STRIP_COUNT:
        problems.append(f"{len(strips)} {PARTITION} instances, expected {STRIP_COUNT}")
    for inst in strips:
        if inst.getOrient() != "R0":
            problems.append(f"{inst.getName()} is {inst.getOrient()}, not R0")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}")
    if len({inst.getBBox().xMin() for inst in strips}) > 1:
        problems.append("strips are not in one column")
    heights = [inst.getBBox().yMin() for inst in strips]
    if heights != sorted(heights, reverse=True):
        problems.append("strips are not in path order from the north")
    columns = ", ".join(f"{um(x, dbu):.3f}" for x in sorted({inst.getBBox().xMin() for inst in strips}))
    orients = ", ".join(sorted({inst.getOrient() for inst in strips}))
    report.item("strips", not problems,
                f"{len(strips)} strips at x = {columns} um in {orients}, path order "
                f"{'north to south' if heights == sorted(heights, reverse=True) else 'broken'}", problems)


def check_channels(report, block, strips):
    dbu = block.getDbUnitsPerMicron()
    boxes = [rect(inst.getBBox()) for inst in strips]
    gaps = [um(upper[1] - lower[3], dbu) for upper, lower in zip(boxes, boxes[1:])]
    if not gaps:
        report.item("channels", False, "no strips to measure")
        return
    low, high = CHANNEL_RANGE
    problems = [f"between {strips[index].getName()} and {strips[index + 1].getName()}: {gap:.3f} um"
                for index, gap in enumerate(gaps) if not low <= gap <= high]
    report.item("channels", not problems,
                f"{min(gaps):.3f} to {max(gaps):.3f} um between {len(strips)} strips "
                f"(limits {low:.1f} to {high:.1f} um)", problems)


def check_macros(report, block, macros):
    dbu = block.getDbUnitsPerMicron()
    if not macros:
        report.item("macros", None, "no macros")
        return
    core = rect(block.getCoreArea())
    grid = block.getDataBase().getTech().getManufacturingGrid() or 1
    problems = []
    boxes = [(inst, rect(inst.getBBox())) for inst in macros]
    for index, (inst, box) in enumerate(boxes):
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            problems.append(f"{inst.getName()} leaves the core")
        if box[0] % grid or box[1] % grid:
            problems.append(f"{inst.getName()} is off the manufacturing grid")
        for other, other_box in boxes[index + 1:]:
            if overlaps(box, other_box):
                problems.append(f"{inst.getName()} overlaps {other.getName()}")
    report.item("macros", not problems, f"{len(macros)} macros fixed inside the core, none overlapping", problems)


def check_keepouts(report, block, settings, macros, rows):
    dbu = block.getDbUnitsPerMicron()
    if not macros:
        report.item("keepouts", None, "no macros")
        return
    try:
        halo_x = round(float(settings["MACRO_HALO_X_UM"]) * dbu)
        halo_y = round(float(settings["MACRO_HALO_Y_UM"]) * dbu)
    except (KeyError, ValueError):
        report.item("keepouts", False, "MACRO_HALO_X_UM or MACRO_HALO_Y_UM is not set")
        return
    # A memory keeps its halo on every side. A strip keeps it north and south
    # only: the band columns' rows stand against its west and east edges,
    # where its band pins are, and its own rows start inside its edge.
    zones = [(inst.getName(), bloat(inst.getBBox(), 0 if inst.getMaster().getName() == PARTITION else halo_x, halo_y))
             for inst in macros]
    problems = []
    for row in rows:
        box = rect(row.getBBox())
        for name, zone in zones:
            if overlaps(box, zone):
                problems.append(f"row {row.getName()} enters the keep-out of {name}")
    # tapcell leaves a row under MIN_TAP_ROW without taps. Such a row stands
    # only where a tap cell stands at each of its ends, as the end caps of the
    # band columns' rows do.
    taps = {}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("TAPCELL") and inst.isPlaced():
            box = inst.getBBox()
            taps.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))
    def tapped(row):
        box = row.getBBox()
        ends = taps.get(box.yMin(), [])
        return (any(x_min == box.xMin() for x_min, _ in ends)
                and any(x_max == box.xMax() for _, x_max in ends))
    short = [row for row in rows if um(row.getBBox().dx(), dbu) < MIN_TAP_ROW and not tapped(row)]
    # Listed first, since only the first problems are printed
    problems[:0] = [f"row {row.getName()} is {um(row.getBBox().dx(), dbu):.3f} um long, too short for taps, "
                    f"and has no tap cell at each end" for row in short]
    for inst in block.getInsts():
        if inst.getMaster().getType() == "BLOCK" or not inst.isPlaced():
            continue
        box = rect(inst.getBBox())
        for name, zone in zones:
            if overlaps(box, zone):
                problems.append(f"cell {inst.getName()} enters the keep-out of {name}")
    shortest = min((um(row.getBBox().dx(), dbu) for row in rows), default=0)
    report.item("keepouts", not problems,
                f"{len(macros)} macros with halo {um(halo_x, dbu):.3f} x {um(halo_y, dbu):.3f} um, "
                f"{len(short)} rows under {MIN_TAP_ROW:.0f} um without a tap at each end "
                f"(shortest row {shortest:.3f} um)", problems)


def check_pin_sides(report, block, level, strips):
    dbu = block.getDbUnitsPerMicron()
    die = rect(block.getDieArea())
    problems = []
    placed = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() != "SIGNAL":
            continue
        name = bterm.getName()
        box, _ = bterm_box(bterm)
        if box is None:
            problems.append(f"{name} has no pin")
            continue
        placed += 1
        if level == PARTITION:
            wanted = "west" if BAND_INPUT.match(name) else "east" if BAND_OUTPUT.match(name) else "south"
        elif name.startswith("cfr_"):
            wanted = "west"
        elif name.startswith("uc_"):
            wanted = "east"
        elif name.startswith(("pclk", "presetn", "apb_", "irq", "scan_in", "scan_out")):
            wanted = "north"
        else:
            wanted = "south"
        side = edge_of(box, die)
        if side != wanted:
            problems.append(f"{name} is on the {side} edge, not the {wanted}")
            continue
        if level == TOP and name.startswith(("cfr_", "uc_")) and len(strips) == STRIP_COUNT:
            path = bus_index(name) // 32 if "_tdata" in name else bus_index(name)
            strip = strips[path].getBBox()
            if not strip.yMin() <= (box[1] + box[3]) // 2 <= strip.yMax():
                problems.append(f"{name} is not beside {strips[path].getName()}")
    rule = ("in_[abc]_* west, out_[abc]_* east, the rest south" if level == PARTITION else
            "cfr_* west and uc_* east beside their path, APB and scan ports north, the rest south")
    report.item("pin_sides", not problems and placed > 0,
                f"{placed} pins, {len(problems)} misplaced ({rule})", problems)


def check_macro_orientation(report, block, srams):
    dbu = block.getDbUnitsPerMicron()
    if not srams:
        report.item("macro_facing", None, "no SRAMs")
        return
    core = rect(block.getCoreArea())
    blocks = [(inst, rect(inst.getBBox())) for inst in block.getInsts()
              if inst.getMaster().getType() == "BLOCK"]
    master = block.getDataBase().findMaster(HOLD_BUFFER)
    buffer_area = master.getWidth() * master.getHeight() if master else 0
    problems = []
    narrowest = None
    fill = 0.0
    for inst in srams:
        edge = master_pin_edge(inst)
        box = rect(inst.getBBox())
        if edge is None:
            problems.append(f"{inst.getName()} has signal pins on more than one edge")
            continue
        if edge == "west":
            limit = core[0]
            for _, other in blocks:
                if other[2] <= box[0] and other[1] < box[3] and box[1] < other[3]:
                    limit = max(limit, other[2])
            free = box[0] - limit
        elif edge == "east":
            limit = core[2]
            for _, other in blocks:
                if other[0] >= box[2] and other[1] < box[3] and box[1] < other[3]:
                    limit = min(limit, other[0])
            free = limit - box[2]
        else:
            problems.append(f"{inst.getName()} has its pins on the {edge} edge")
            continue
        narrowest = free if narrowest is None else min(narrowest, free)
        if um(free, dbu) < MIN_MACRO_CHANNEL:
            problems.append(f"{inst.getName()} ({inst.getOrient()}) faces {um(free, dbu):.3f} um of "
                            f"free core on its {edge} edge")
        inputs = sum(1 for iterm in inst.getITerms()
                     if iterm.getSigType() == "SIGNAL" and iterm.isInputSignal() and iterm.getNet())
        room = free * (box[3] - box[1]) / 2
        if room > 0:
            fill = max(fill, 100.0 * inputs * HOLD_BUFFERS_PER_INPUT * buffer_area / room)
    figure = (f"{len(srams)} SRAMs face channels of at least "
              f"{um(narrowest or 0, dbu):.3f} um (limit {MIN_MACRO_CHANNEL:.0f} um); "
              f"{HOLD_BUFFERS_PER_INPUT} hold buffers an input fill at most {fill:.1f}% of their half")
    report.item("macro_facing", not problems, figure, problems)


def check_routing_layers(report, block, level, settings):
    wanted = MAX_ROUTING_LAYER[level]
    tech = block.getDataBase().getTech()
    top_layer = settings.get("MAX_ROUTING_LAYER", "")
    bottom_layer = settings.get("MIN_ROUTING_LAYER", "")
    problems = []
    if top_layer != wanted:
        problems.append(f"MAX_ROUTING_LAYER is {top_layer or 'not set'}, not {wanted}")
    limit = tech.findLayer(wanted).getRoutingLevel()
    if not bottom_layer or tech.findLayer(bottom_layer) is None:
        problems.append(f"MIN_ROUTING_LAYER is {bottom_layer or 'not set'}, not a layer")
    for bterm in block.getBTerms():
        box, layer = bterm_box(bterm)
        if layer is not None and bterm.getSigType() == "SIGNAL" and layer.getRoutingLevel() > limit:
            problems.append(f"pin {bterm.getName()} is on {layer.getName()}")
    if level == PARTITION:
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
                if layers != {"M6"}:
                    problems.append(f"supply pin {bterm.getName()} is on {sorted(layers) or 'no layer'}, not M6")
    report.item("routing_layers", not problems,
                f"signals {bottom_layer or '?'} to {top_layer or '?'} (required up to {wanted})", problems)


# Scan chains
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_scan_flop(master):
    return master.getName().startswith("SDF")


def is_repeater(master):
    return master.getName().startswith(("BUF", "INV", "HB")) and is_standard_cell(master)


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def clock_root(inst):
    # Trace a register's clock pin back through repeaters and clock gates to a port.
    pin = inst.findITerm("CLK")
    seen = set()
    while pin is not None and pin.getNet() is not None:
        net = pin.getNet()
        if net.getName() in seen:
            return "loop"
        seen.add(net.getName())
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return "undriven"
        source = driver.getInst()
        master = source.getMaster()
        if master.getName().startswith("ICG"):
            pin = source.findITerm("CLK")
        elif is_repeater(master):
            pin = source.findITerm("A")
        elif master.getType() == "BLOCK":
            return f"{source.getName()}/{driver.getMTerm().getName()}"
        else:
            return f"{source.getName()} ({master.getName()})"
    return "unconnected"


def scan_sinks(net):
    # Scan loads of a net, looking through repeater trees.
    sinks = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                sinks.append(("port", bterm))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if is_scan_flop(master) and pin == "SI":
                sinks.append(("flop", inst))
            elif master.getName() == PARTITION and pin.startswith("scan_in"):
                sinks.append(("partition", iterm))
            elif is_repeater(master):
                pending.append(output_net(inst))
    return sinks


def trace_chain(block, start):
    # Follow scan_in through scan flops, repeaters and partition chains to a scan_out port.
    net = start.getNet()
    members = []
    seen = set()
    while net is not None:
        if net.getName() in seen:
            return members, "loops back"
        seen.add(net.getName())
        sinks = scan_sinks(net)
        if len(sinks) != 1:
            return members, f"{'forks' if sinks else 'ends'} at net {net.getName()}"
        kind, item = sinks[0]
        if kind == "port":
            return members, item.getName()
        if kind == "flop":
            members.append(item)
            net = output_net(item)
        else:
            inst = item.getInst()
            out = inst.findITerm(item.getMTerm().getName().replace("scan_in", "scan_out"))
            members.append(inst)
            net = out.getNet() if out is not None else None
    return members, "ends unconnected"


def check_scan(report, block, level):
    scan_flops = [inst for inst in block.getInsts() if is_scan_flop(inst.getMaster())]
    plain_flops = [inst for inst in block.getInsts()
                   if inst.getMaster().getName().startswith("DFF") and is_standard_cell(inst.getMaster())]
    inputs = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")),
                    key=lambda bterm: bus_index(bterm.getName()))
    stitched = [inst for inst in scan_flops if inst.findITerm("SI").getNet() is not None]
    if not stitched:
        report.item("scan_chains", None,
                    f"not stitched yet: {len(scan_flops)} scan flops, {len(plain_flops)} plain flops, "
                    f"{len(inputs)} scan inputs")
        return
    problems = []
    if len(inputs) != CHAIN_COUNT[level]:
        problems.append(f"{len(inputs)} scan inputs, expected {CHAIN_COUNT[level]}")
    on_chain = set()
    lengths = []
    for bterm in inputs:
        index = bus_index(bterm.getName())
        members, end = trace_chain(block, bterm)
        wanted = f"scan_out[{index}]" if "[" in bterm.getName() else "scan_out"
        if end != wanted:
            problems.append(f"{bterm.getName()} {end if ' ' in end else 'reaches ' + end}")
        registers = [inst for inst in members if inst.getMaster().getName() != PARTITION]
        if registers and SYNCHRONIZER_FIRST.match(registers[-1].getName()):
            problems.append(f"{bterm.getName()} ends on synchronizer stage {registers[-1].getName()}")
        roots = {clock_root(inst) for inst in registers}
        if len(roots) > 1:
            problems.append(f"{bterm.getName()} mixes clocks {sorted(roots)}")
        for inst in registers:
            if inst.getName() in on_chain:
                problems.append(f"{inst.getName()} is on two chains")
            on_chain.add(inst.getName())
        lengths.append(len(registers))
    missing = [inst.getName() for inst in scan_flops if inst.getName() not in on_chain]
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    own = [length for length in lengths if length > 0]
    through = len(lengths) - len(own)
    figure = (f"{len(own)} chains of {min(own, default=0)} to {max(own, default=0)} flops"
              + (f", {through} through the strips" if through else "")
              + f"; {len(scan_flops)} scan flops, {len(plain_flops)} plain flops")
    report.item("scan_chains", not problems, figure, problems)


def main():
    parser = argparse.ArgumentParser(prog="check_floorplan.py")
    parser.add_argument("--config", required=True, help="the level's config.mk")
    parser.add_argument("--odb", required=True, help="placed or floorplanned database")
    parser.add_argument("--start", help="the level's floorplan database (default: floorplan.odb beside --odb)")
    parser.add_argument("--partition-start", help="the partition's floorplan database, for the top")
    arguments = parser.parse_args(sys.argv[1:])

    settings = flow_settings(arguments.config)
    db = load(arguments.odb)
    block = db.getChip().getBlock()
    level = block.getName()
    if level not in (PARTITION, TOP):
        raise SystemExit(f"check_floorplan: unknown design {level}")
    print(f"check_floorplan: {level} from {arguments.odb}", flush=True)

    start = arguments.start or os.path.join(os.path.dirname(arguments.odb), "floorplan.odb")
    partition_start = arguments.partition_start or "build/flow/dpd_path/floorplan.odb"
    strips = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION),
                    key=lambda inst: path_index(inst.getName()))
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() in SRAMS]
    macros = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    rows = list(block.getRows())

    report = Report()
    check_utilization(report, block, level, start, partition_start, strips, srams)
    check_outline(report, block, level, rows)
    if level == TOP:
        check_strips(report, block, strips)
        check_channels(report, block, strips)
    check_macros(report, block, macros)
    check_keepouts(report, block, settings, macros, rows)
    check_pin_sides(report, block, level, strips)
    check_macro_orientation(report, block, srams)
    check_scan(report, block, level)
    check_routing_layers(report, block, level, settings)

    print(f"check_floorplan: {len(report.failed)} of {report.count} checks failed"
          + (f" ({', '.join(report.failed)})" if report.failed else ""), flush=True)
    sys.exit(1 if report.failed else 0)


main()
