import json
import math
import os
import re
import sys
import tomllib

import odb

failures = []
notes = []


def fail(item, message):
    failures.append(f"{item}: {message}")


def setting(name):
    if name not in os.environ or not os.environ[name].strip():
        print(f"FAIL settings: {name} is not set, so the check cannot run")
        sys.exit(2)
    return os.environ[name].strip()


def number(name):
    return float(setting(name))


def plain(name):
    return name.replace("\\", "")


def pattern(glob):
    return re.compile("^" + ".*".join(re.escape(part) for part in glob.split("*")) + "$")


def load(path):
    if not os.path.isfile(path):
        print(f"FAIL database: {path} does not exist")
        sys.exit(2)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


# SETTINGS
results = setting("RESULTS_DIR")
placed_path = os.environ.get("CHECK_ODB", os.path.join(results, "3_place.odb"))
synth_path = os.path.join(results, "1_synth.odb")
with open("signoff/mvpn_disp.limits.toml", "rb") as limits_file:
    limits = tomllib.load(limits_file)
with open(setting("BUS_PLAN")) as plan_file:
    bus_plan = json.load(plan_file)
top_layer = limits["routing"]["top_layer"]
top_supply_layer = limits["routing"]["top_supply_layer"]
if setting("MAX_ROUTING_LAYER") != top_layer:
    fail("routing layers", f"MAX_ROUTING_LAYER is {setting('MAX_ROUTING_LAYER')}, the limit is {top_layer}")

db, block = load(placed_path)
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
print(f"Checking {placed_path}")


def um(value):
    return value / dbu


def center_x(box):
    return (box.xMin() + box.xMax()) // 2


def layer_number(name):
    return tech.findLayer(name).getRoutingLevel()


# UTILIZATION
synth_db, synth_block = load(synth_path)
cell_area = 0.0
macro_area = 0.0
for inst in synth_block.getInsts():
    master = inst.getMaster()
    area = um(master.getWidth()) * um(master.getHeight())
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area
core_area = um(core.dx()) * um(core.dy())
utilization = 100 * (cell_area + macro_area) / core_area
planned = number("FLOORPLAN_UTILIZATION")
aspect = um(core.dx()) / um(core.dy())
notes.append(f"core {um(core.dx()):.3f} x {um(core.dy()):.3f} um, {aspect:.2f}:1, "
             f"cells {cell_area:.1f} um2 and macros {macro_area:.1f} um2 at synthesis, utilization {utilization:.1f}%")
if abs(utilization - planned) > 1.0:
    fail("utilization", f"{utilization:.1f}% of the core against the planned {planned:g}%")
if abs(aspect - number("FLOORPLAN_ASPECT_RATIO")) > 0.05:
    fail("outline", f"aspect {aspect:.2f}:1 against {setting('FLOORPLAN_ASPECT_RATIO')}:1")

# MACROS
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
columns = {}
for inst in macros:
    name = plain(inst.getName())
    master = inst.getMaster().getName()
    context = re.match(r"^u_ctx_lookup[./]u_bank(\d)[./]u_macro$", name)
    station = re.match(r"^u_sg_station(\d)[./]u_bank(\d)[./]u_macro$", name)
    walk = re.match(r"^u_oif_walk[./]u_bank(\d)[./]u_macro$", name)
    if master == "fakeram_256x64" and context:
        bank = int(context.group(1))
        columns[(bank // 2, bank % 2)] = inst
    elif master == "fakeram_256x128" and station:
        columns[(2 + 2 * int(station.group(1)) + int(station.group(2)), 0)] = inst
    elif master == "fakeram_256x128" and walk:
        columns[(10 + int(walk.group(1)), 0)] = inst
    else:
        fail("macros", f"{name} ({master}) has no planned place")
if len(columns) != 16:
    fail("macros", f"{len(columns)} of the 16 banks found")

macro_width = max((inst.getMaster().getWidth() for inst in macros), default=0)
channel = round(number("MACRO_CHANNEL") * dbu)
west_zone = round(number("FLOORPLAN_WEST_ZONE") * dbu)
east_zone = round(number("FLOORPLAN_EAST_ZONE") * dbu)
rpf_gap = core.dx() - west_zone - east_zone - 7 * (2 * macro_width + channel)
if rpf_gap < round(number("FLOORPLAN_RPF_GAP") * dbu) - 1:
    fail("macros", f"RPF gap {um(rpf_gap):.3f} um, planned {setting('FLOORPLAN_RPF_GAP')} um")
for (column, level), inst in sorted(columns.items()):
    x = core.xMin() + west_zone + column * macro_width + ((column + 1) // 2) * channel + (rpf_gap if column >= 10 else 0)
    y = core.yMin() + level * (inst.getMaster().getHeight() + round(number("MACRO_STACK_GAP") * dbu))
    orient = "MY" if column % 2 == 0 else "R0"
    box = inst.getBBox()
    if abs(box.xMin() - x) > 1 or abs(box.yMin() - y) > 1 or inst.getOrient() != orient:
        fail("macros", f"{plain(inst.getName())} at ({um(box.xMin()):.3f}, {um(box.yMin()):.3f}) {inst.getOrient()}, "
                       f"planned ({um(x):.3f}, {um(y):.3f}) {orient}")
    if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
        fail("macros", f"{plain(inst.getName())} is {inst.getPlacementStatus()}, not fixed")

# HALOS
halo = round(number("MACRO_HALO") * dbu)
blockages = [blockage.getBBox() for blockage in block.getBlockages()]
for inst in macros:
    box = inst.getBBox()
    want = (max(box.xMin() - halo, core.xMin()), max(box.yMin() - halo, core.yMin()),
            min(box.xMax() + halo, core.xMax()), min(box.yMax() + halo, core.yMax()))
    if not any(b.xMin() <= want[0] and b.yMin() <= want[1] and b.xMax() >= want[2] and b.yMax() >= want[3]
               for b in blockages):
        fail("halos", f"{plain(inst.getName())} has no placement blockage over its {um(halo):.2f} um halo")

# CHANNELS
min_channel = round(number("MIN_CHANNEL") * dbu)
stack_gap = round(number("MACRO_STACK_GAP") * dbu)
for inst in macros:
    box = inst.getBBox()
    west = [box.xMin() - core.xMin()]
    east = [core.xMax() - box.xMax()]
    north = [core.yMax() - box.yMax()]
    for other in macros:
        if other == inst:
            continue
        ob = other.getBBox()
        if ob.yMin() < box.yMax() and ob.yMax() > box.yMin():
            if ob.xMax() <= box.xMin():
                west.append(box.xMin() - ob.xMax())
            elif ob.xMin() >= box.xMax():
                east.append(ob.xMin() - box.xMax())
        if ob.xMin() < box.xMax() and ob.xMax() > box.xMin() and ob.yMin() >= box.yMax():
            north.append(ob.yMin() - box.yMax())
    for side, gaps in (("west", west), ("east", east), ("north", north)):
        gap = min(gaps)
        # The stacked context macros stand MACRO_STACK_GAP apart, inside their halos: no channel for cells.
        if side == "north" and abs(gap - stack_gap) <= 1:
            continue
        if 0 < gap < min_channel:
            fail("channels", f"{um(gap):.3f} um {side} of {plain(inst.getName())}, under {um(min_channel):g} um")

# PINS
width = um(die.dx())
pin_rules = [
    (r"^hdr_", "west", 0, 1),
    (r"^rep_", "east", 0, 1),
    (r"^(reg_|mgmt_clk$|mgmt_rst_n$)", "north", 0, 1 / 3),
    (r"^(clk|rst_n)$", "north", 1 / 3, 2 / 3),
    (r"^scan_", "north", 1 / 3, 2 / 3),
]
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = plain(bterm.getName())
    rule = next((r for r in pin_rules if re.search(r[0], name)), None)
    pins = bterm.getBPins()
    if rule is None:
        fail("pins", f"{name} has no planned edge")
        continue
    if not pins or pins[0].getPlacementStatus() in ("NONE", "UNPLACED"):
        fail("pins", f"{name} is not placed")
        continue
    for pin in pins:
        box = pin.getBBox()
        edge = ("west" if box.xMin() <= die.xMin() else "east" if box.xMax() >= die.xMax()
                else "south" if box.yMin() <= die.yMin() else "north" if box.yMax() >= die.yMax() else "inside")
        x = um(center_x(box) - die.xMin()) / width
        if edge != rule[1] or (edge == "north" and not rule[2] <= x <= rule[3]):
            fail("pins", f"{name} on the {edge} edge at {x * width:.1f} um, planned {rule[1]} "
                         f"{rule[2] * width:.1f} to {rule[3] * width:.1f} um")
        for shape in pin.getBoxes():
            if shape.getTechLayer().getRoutingLevel() > layer_number(top_layer):
                fail("routing layers", f"{name} has a pin on {shape.getTechLayer().getName()}")

# ROUTING LAYERS
def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layers.add(decoder.getLayer())
        opcode = decoder.next()
    return layers


for net in block.getNets():
    supply = net.getSigType() in ("POWER", "GROUND")
    top = layer_number(top_supply_layer if supply else top_layer)
    layers = {shape.getTechLayer() for swire in net.getSWires() for shape in swire.getWires() if shape.getTechLayer()}
    if net.getWire() is not None:
        layers |= wire_layers(net.getWire())
    above = sorted(layer.getName() for layer in layers if layer.getRoutingLevel() > top)
    if above:
        fail("routing layers", f"{plain(net.getName())} has wires on {', '.join(above)}")
supply_pins = {pin_box.getTechLayer().getName() for bterm in block.getBTerms()
               if bterm.getSigType() in ("POWER", "GROUND") for pin in bterm.getBPins() for pin_box in pin.getBoxes()}
if top_supply_layer not in supply_pins:
    fail("routing layers", f"the supply pins are on {sorted(supply_pins)}, not {top_supply_layer}")


# SCAN
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def is_buffer(inst):
    return re.match(r"^(BUF|HB)", inst.getMaster().getName()) is not None


def is_flop(inst):
    return re.match(r"^(DFF|SDF)", inst.getMaster().getName()) is not None


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        if net.getBTerms():
            return plain(net.getBTerms()[0].getName())
        source = driver(net)
        if source is None:
            return ""
        follow = source.findITerm("CLK") or source.findITerm("A")
        if follow is None:
            return ""
        net = follow.getNet()
    return ""


def root_port(net):
    while net is not None and not net.getBTerms():
        source = driver(net)
        if source is None or not is_buffer(source):
            return None
        net = source.findITerm("A").getNet()
    return plain(net.getBTerms()[0].getName()) if net is not None else None


def buffered_loads(net):
    loads = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst):
            loads += buffered_loads(inst.findITerm("Y").getNet())
        else:
            loads.append(iterm)
    return loads + [("port", plain(bterm.getName())) for bterm in net.getBTerms()]


flops = [inst for inst in block.getInsts() if is_flop(inst)]
domains = {inst.getName(): clock_port(inst) for inst in flops}


def is_first_stage(inst):
    nets = [inst.findITerm("D").getNet()]
    for depth in range(4):
        following = []
        for net in nets:
            source = driver(net) if net is not None else None
            if source is None:
                continue
            if source.getName() in domains:
                if domains[source.getName()] != domains[inst.getName()]:
                    return True
                continue
            following += [iterm.getNet() for iterm in source.getITerms() if iterm.isInputSignal()]
        nets = following
    return False


scan_flops = []
for inst in flops:
    master = inst.getMaster().getName()
    if master.startswith("SDFH"):
        scan_flops.append(inst)
        if root_port(inst.findITerm("SE").getNet()) != "scan_en":
            fail("scan", f"{plain(inst.getName())} SE is not driven from scan_en")
    elif master.startswith("DFFASRHQN"):
        if root_port(inst.findITerm("RESETN").getNet()) not in ("rst_n", "mgmt_rst_n"):
            fail("scan", f"{plain(inst.getName())} is an asynchronous flop outside the reset synchronizers")
    else:
        fail("scan", f"{plain(inst.getName())} is a {master}, not a scan flop")
unstitched = [inst for inst in scan_flops if inst.findITerm("SI").getNet() is None]
if unstitched:
    fail("scan", f"not stitched yet: {len(unstitched)} of {len(scan_flops)} scan flops have no SI connection")
else:
    seen = set()
    for chain in range(8):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm else None
        members = []
        end = None
        while net is not None:
            loads = buffered_loads(net)
            step = [load for load in loads if not isinstance(load, tuple) and load.getMTerm().getName() == "SI"]
            ports = [load[1] for load in loads if isinstance(load, tuple) and load[1].startswith("scan_out")]
            if ports:
                end = ports[0]
            if len(step) > 1:
                fail("scan", f"chain {chain} forks after {len(members)} flops")
            if not step or len(members) > len(scan_flops):
                break
            inst = step[0].getInst()
            members.append(inst)
            net = inst.findITerm("QN").getNet()
        clocks = {domains[inst.getName()] for inst in members}
        wanted = "mgmt_clk" if chain == 7 else "clk"
        notes.append(f"chain {chain}: {len(members)} flops on {sorted(clocks)}, ends at {end}")
        if end != f"scan_out[{chain}]":
            fail("scan", f"chain {chain} from scan_in[{chain}] ends at {end}, not scan_out[{chain}]")
        if clocks != {wanted}:
            fail("scan", f"chain {chain} runs on {sorted(clocks)}, planned {wanted}")
        if members and is_first_stage(members[-1]):
            fail("scan", f"chain {chain} ends on the synchronizer first stage {plain(members[-1].getName())}")
        for inst in members:
            if inst.getName() in seen:
                fail("scan", f"{plain(inst.getName())} is on two chains")
            seen.add(inst.getName())
    missing = [inst for inst in scan_flops if inst.getName() not in seen]
    if missing:
        fail("scan", f"{len(missing)} scan flops on no chain, {plain(missing[0].getName())} first")

# BUS PLAN STATIONS
tolerance = bus_plan["tolerance_um"] * dbu
zones = {"west": (core.xMin(), core.xMin() + west_zone), "east": (core.xMax() - east_zone, core.xMax())}
for (column, level), inst in columns.items():
    names = (["context_pair"] if column < 2 else [f"sg_pair{(column - 2) // 2}"] if column < 10
             else [f"oif_pair{(column - 10) // 2}"])
    box = inst.getBBox()
    for zone in names:
        low, high = zones.get(zone, (box.xMin(), box.xMax()))
        zones[zone] = (min(low, box.xMin()), max(high, box.xMax()))
if "sg_pair3" in zones and "oif_pair0" in zones:
    zones["rpf_gap"] = (zones["sg_pair3"][1], zones["oif_pair0"][0])
for quarter in range(4):
    zones[f"quarter{quarter}"] = (core.xMin() + quarter * core.dx() // 4, core.xMin() + (quarter + 1) * core.dx() // 4)
zones["middle_third"] = (core.xMin() + core.dx() // 3, core.xMin() + 2 * core.dx() // 3)

registers = [(plain(inst.getName()), inst) for inst in flops]
for bus in bus_plan["buses"]:
    for station in bus["stations"]:
        try:
            low = min(zones[zone][0] for zone in station["zones"]) - tolerance
            high = max(zones[zone][1] for zone in station["zones"]) + tolerance
        except KeyError as error:
            fail("bus plan", f"{bus['name']} names the unknown zone {error}")
            continue
        globs = [pattern(glob) for glob in station["registers"]]
        matched = [inst for name, inst in registers if any(glob.match(name) for glob in globs)]
        if not matched:
            fail("bus plan", f"{bus['name']} station {station['registers']} matches no register")
            continue
        outside = [inst for inst in matched if not low <= center_x(inst.getBBox()) <= high]
        if outside:
            fail("bus plan", f"{bus['name']}: {len(outside)} of {len(matched)} registers of {station['registers'][0]} "
                             f"outside {um(low - core.xMin()):.1f} to {um(high - core.xMin()):.1f} um, "
                             f"{plain(outside[0].getName())} at {um(center_x(outside[0].getBBox()) - core.xMin()):.1f} um")

# VERDICT
for note in notes:
    print(f"note: {note}")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    print(f"FLOORPLAN CHECK FAILED: {len(failures)} findings")
    sys.exit(1)
print("FLOORPLAN CHECK PASSED")
