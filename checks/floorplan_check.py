import argparse
import os
import re
import statistics
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--floorplan", default="build/pnr/1_floorplan.odb")
parser.add_argument("--placed", default="build/pnr/3_place.odb")
arguments = parser.parse_args()

UTILISATION_PCT = 53.0
UTILISATION_TOLERANCE_PCT = 1.0
ASPECT_RATIO = 1.4
ASPECT_TOLERANCE = 0.01
CHANNEL_UM = 14.0
CHAINS = 8
CHAIN_SPREAD = 0.10
SIGNAL_LAYERS = ("M2", "M7")
MACROS = ["u_lv0", "u_lv1", "u_lv2", "u_lv3", "u_bstride", "u_bconf", "u_tag1", "u_tag2", "u_tag3", "u_tag4"]
SIDES = [("lk_", "west"), ("pr_", "east"), ("rt_", "south"), ("fl_", "south"),
         ("clk", "north"), ("rst_n", "north"), ("scan_", "north")]
SCAN_FLOP = re.compile(r"^SDFH")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
PASS_THROUGH = re.compile(r"^(BUFx|INVx|HB\dx)")

failures = []


def verdict(name, passed, figure):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {figure}")
    if not passed:
        failures.append(name)


def load(path):
    if not os.path.exists(path):
        print(f"FLOORPLAN CHECK ERROR: {path} is missing")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    if block is None:
        print(f"FLOORPLAN CHECK ERROR: {path} holds no block")
        sys.exit(1)
    return db, block


def area(master):
    return master.getWidth() * master.getHeight()


# utilisation at the floorplan, macros by their LEF footprint
db, block = load(arguments.floorplan)
micron = block.getDbUnitsPerMicron()
core = block.getCoreArea()
cells = sum(area(inst.getMaster()) for inst in block.getInsts())
utilisation = 100.0 * cells / core.area()
verdict("utilisation", abs(utilisation - UTILISATION_PCT) <= UTILISATION_TOLERANCE_PCT,
        f"{utilisation:.2f}% of the core at the floorplan (target {UTILISATION_PCT:.0f} +- {UTILISATION_TOLERANCE_PCT:.0f})")

db, block = load(arguments.placed)
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

# outline
aspect = die.dx() / die.dy()
verdict("aspect_ratio", abs(aspect - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO,
        f"die {die.dx() / micron:.3f} x {die.dy() / micron:.3f} um, {aspect:.3f}:1 (target {ASPECT_RATIO}:1)")

# macros by name
macros = {}
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    match = re.fullmatch(r"(u_[a-z0-9]+)\\?[./]u_macro", inst.getName())
    macros[match.group(1) if match else inst.getName()] = inst
missing = [name for name in MACROS if name not in macros]
extra = [name for name in macros if name not in MACROS]
verdict("macros", not missing and not extra,
        f"{len(macros)} macros" + (f", missing {' '.join(missing)}" if missing else "") +
        (f", unexpected {' '.join(extra)}" if extra else ""))
if missing or extra:
    print("FLOORPLAN CHECK ERROR: the later items need the ten macros by name and were not run")
    sys.exit(1)

# keep-outs: a halo, a placement blockage, or rows held back from every side that faces free core
blockages = [blockage.getBBox() for blockage in block.getBlockages()]
rows = [row.getBBox() for row in block.getRows()]
macro_boxes = [inst.getBBox() for inst in macros.values()]


def touches(first, second):
    return (first.xMin() <= second.xMax() and second.xMin() <= first.xMax()
            and first.yMin() <= second.yMax() and second.yMin() <= first.yMax())


def held_back(box):
    sides = {"west": odb.Rect(box.xMin() - 1, box.yMin(), box.xMin(), box.yMax()),
             "east": odb.Rect(box.xMax(), box.yMin(), box.xMax() + 1, box.yMax()),
             "south": odb.Rect(box.xMin(), box.yMin() - 1, box.xMax(), box.yMin())}
    for edge in sides.values():
        if edge.xMin() < core.xMin() or edge.xMax() > core.xMax() or edge.yMin() < core.yMin():
            continue
        if any(touches(edge, other) for other in macro_boxes if other != box):
            continue
        if any(touches(edge, row) for row in rows):
            return False
    return True


bare = [name for name, inst in macros.items()
        if inst.getHalo() is None and not any(touches(inst.getBBox(), box) for box in blockages)
        and not held_back(inst.getBBox())]
verdict("keepouts", not bare,
        f"{len(macros) - len(bare)} of {len(macros)} macros have a halo, a placement blockage or rows held back"
        + (f", none at {' '.join(bare)}" if bare else ""))

# channels between the macros of the row, and to the core edges
row = sorted(macros.items(), key=lambda item: item[1].getBBox().xMin())
edges = [core.xMin()] + [x for _, inst in row for x in (inst.getBBox().xMin(), inst.getBBox().xMax())] + [core.xMax()]
gaps = [(edges[2 * index + 1] - edges[2 * index]) / micron for index in range(len(row) + 1)]
channels = [gap for gap in gaps if gap > 0]
narrow = [gap for gap in channels if gap < CHANNEL_UM]
verdict("channels", not narrow,
        f"channels {' '.join(f'{gap:.2f}' for gap in channels)} um (at least {CHANNEL_UM}), "
        f"{sum(1 for gap in gaps if gap == 0)} abutments")

# macro orientation: read data low, pin edge facing a channel
def pin_centres(inst, prefix):
    transform = inst.getTransform()
    centres = []
    for mterm in inst.getMaster().getMTerms():
        if not mterm.getName().startswith(prefix):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                centre = odb.Point((shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2)
                transform.apply(centre)
                centres.append((centre.x(), centre.y()))
    return centres


wrong = []
for position, (name, inst) in enumerate(row):
    box = inst.getBBox()
    read = pin_centres(inst, "rd_out")
    address = pin_centres(inst, "addr_in")
    signals = read + address
    if not read or not address:
        wrong.append(f"{name} (no rd_out or addr_in pins)")
        continue
    if statistics.mean(y for _, y in read) >= statistics.mean(y for _, y in address) or \
            statistics.mean(y for _, y in read) > (box.yMin() + box.yMax()) / 2:
        wrong.append(f"{name} (read data high, {inst.getOrient()})")
    pins_east = statistics.mean(x for x, _ in signals) > (box.xMin() + box.xMax()) / 2
    facing = gaps[position + 1] if pins_east else gaps[position]
    if facing <= 0:
        wrong.append(f"{name} (pins face a neighbour or the core edge, {inst.getOrient()})")
verdict("macro_orientation", not wrong,
        f"{len(row) - len(wrong)} of {len(row)} macros with read data low and pins on a channel"
        + (f"; wrong: {', '.join(wrong)}" if wrong else ""))

# pin sides
def side(bterm):
    found = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.xMin() <= die.xMin():
                found.add("west")
            if box.xMax() >= die.xMax():
                found.add("east")
            if box.yMin() <= die.yMin():
                found.add("south")
            if box.yMax() >= die.yMax():
                found.add("north")
    return found


misplaced = []
signal_ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
for bterm in signal_ports:
    name = bterm.getName()
    expected = next((edge for prefix, edge in SIDES if name.startswith(prefix)), None)
    if expected is None or side(bterm) != {expected}:
        misplaced.append(f"{name} ({'/'.join(sorted(side(bterm))) or 'not placed'}, expected {expected})")
verdict("pin_sides", not misplaced,
        f"{len(signal_ports) - len(misplaced)} of {len(signal_ports)} signal ports on their edge"
        + (f"; wrong: {', '.join(misplaced[:10])}" if misplaced else ""))

# scan chains, traced back from each scan input through buffers and inverters
def driver(net):
    while net is not None:
        if net.getBTermCount() and any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return next(bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT").getName()
        sources = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(sources) != 1:
            return None
        inst = sources[0].getInst()
        if not PASS_THROUGH.match(inst.getMaster().getName()):
            return inst.getName()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if len(inputs) == 1 else None
    return None


flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
scan_flops = {inst.getName(): inst for inst in flops if SCAN_FLOP.match(inst.getMaster().getName())}
previous = {}
for name, inst in scan_flops.items():
    scan_input = inst.findITerm("SI")
    previous[name] = driver(scan_input.getNet()) if scan_input is not None else None
following = {}
forks = []
for name, source in previous.items():
    if source is None:
        continue
    if source in following:
        forks.append(source)
    following[source] = name
chains = []
broken = []
for index in range(CHAINS):
    scan_in = f"scan_in[{index}]"
    scan_out = block.findBTerm(f"scan_out[{index}]")
    last = driver(scan_out.getNet()) if scan_out is not None else None
    chain = []
    current = following.get(scan_in)
    while current is not None and current not in chain:
        chain.append(current)
        if current == last:
            break
        current = following.get(current)
    if not chain or chain[-1] != last:
        broken.append(f"chain {index} ({len(chain)} flops, ends at {last})")
    chains.append(chain)
lengths = [len(chain) for chain in chains]
chained = {name for chain in chains for name in chain}
unchained = len(flops) - len(chained)
mean = statistics.mean(lengths) if lengths else 0
spread = max(abs(length - mean) for length in lengths) / mean if mean else 1.0
synchroniser_ends = [chain[-1] for chain in chains if chain and "u_reset_sync" in chain[-1] and "first" in chain[-1]]
verdict("scan_chains",
        not broken and not forks and unchained == 0 and spread <= CHAIN_SPREAD and not synchroniser_ends,
        f"lengths {' '.join(map(str, lengths))}, spread {100 * spread:.1f}% of the mean (at most {100 * CHAIN_SPREAD:.0f}%), "
        f"{unchained} of {len(flops)} flip-flops on no chain"
        + (f"; broken: {', '.join(broken)}" if broken else "")
        + (f"; forks at {' '.join(forks[:5])}" if forks else "")
        + (f"; ends on the synchroniser's first stage: {' '.join(synchroniser_ends)}" if synchroniser_ends else ""))

# routing layers
tech = db.getTech()
lowest, highest = block.getMinRoutingLayer(), block.getMaxRoutingLayer()
names = {layer.getRoutingLevel(): layer.getName() for layer in tech.getLayers() if layer.getRoutingLevel() > 0}
levels = {name: level for level, name in names.items()}
settings = (names.get(lowest, "unset"), names.get(highest, "unset"))
pin_layers = {box.getTechLayer().getName() for bterm in signal_ports for bpin in bterm.getBPins() for box in bpin.getBoxes()}
outside = sorted(layer for layer in pin_layers
                 if not levels[SIGNAL_LAYERS[0]] <= levels.get(layer, 0) <= levels[SIGNAL_LAYERS[1]])
verdict("routing_layers", settings == SIGNAL_LAYERS and not outside,
        f"signal layers {settings[0]}..{settings[1]} (target {SIGNAL_LAYERS[0]}..{SIGNAL_LAYERS[1]}), "
        f"pins on {' '.join(sorted(pin_layers))}"
        + (f"; pins outside: {' '.join(outside)}" if outside else ""))

# the verdict comes only after every item has run, because CI takes the failed items from this line
if failures:
    print(f"FLOORPLAN CHECK FAIL: {', '.join(failures)}")
    sys.exit(1)
print("FLOORPLAN CHECK PASS")
