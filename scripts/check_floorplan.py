import fnmatch
import os
import re
import sys

import odb

SRAM_MASTERS = ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x32",
                "fakeregfile_128x64", "fakeram7_128x64")

# TARGETS
SLICE = {
    "top_layer": "M6",
    "utilization": 0.53,
    "width_over_height_um": 14.0,
    "srams": {"fakeram_256x64": 4, "fakeram_256x128": 1, "fakeram7_256x32": 1},
    "corner_sram": "fakeram_256x128",
    "channel_um": (8.0, 14.0),
    "pin_layer": "M5",
    "supply_pin_layer": "M6",
    "clock_from_centre_um": 2.0,
    "west_of_clock": ("req_", "ins_", "rst_n", "bist_mode", "bist_ce", "bist_we", "bist_addr",
                      "bist_data", "scan_en", "scan_in"),
    "east_of_clock": ("fwd_", "miss_", "bist_fail", "scan_out"),
}
TOP = {
    "top_layer": "M7",
    "supply_pin_layer": "M9",
    "square_um": 0.06,
    "core_inset_um": 2.16,
    "slices": {"u_slice0": ("south", "west", "R0"), "u_slice1": ("south", "east", "MY"),
               "u_slice2": ("north", "west", "MX"), "u_slice3": ("north", "east", "R180")},
    "flush_um": 0.05,
    "slice_channel_um": 12.0,
    "arm_um": 30.0,
    "srams": {"fakeregfile_128x64": 2, "fakeram7_128x64": 1},
    "arm_srams": (("fakeram7_128x64", 0, "MY"),),
    # The counter tables stand in the vertical channel, one in each half, with
    # an end on the arm and the pin edge west (runs/top-07).
    "channel_srams": (("fakeregfile_128x64", 0, "R0", "south"),
                      ("fakeregfile_128x64", 1, "MX", "north")),
    "channel_sram_gap_um": (3.0, 4.5),
    "edges": {"west": ("lkp_", "h", "clk", "rst_n", "scan_"),
              "east": ("fwd_", "insp_", "inst_"),
              "south": ("nbr_in_",), "north": ("nbr_out_",)},
    "edge_layers": {"west": ("M4", "M6"), "east": ("M4", "M6"), "south": ("M7",), "north": ("M7",)},
    # A strap's half width (0.272), the spacing table's 0.072 next to it, and
    # half a wire (0.016), from the strap's centre line (runs/top-07).
    "bus_strap_clearance_um": 0.36,
}

failures = []
shown = {}


def fail(message, topic=None):
    failures.append(message)
    topic = topic or message
    shown[topic] = shown.get(topic, 0) + 1
    if shown[topic] <= 10:
        print("FAIL " + message)


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def settings(path):
    values = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??:?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def layer_number(name):
    return int(name[1:])


# SETTINGS
def check_settings(config, target, block):
    top_layer = config.get("MAX_ROUTING_LAYER")
    if top_layer != target["top_layer"]:
        fail("MAX_ROUTING_LAYER is %s, the level routes up to %s" % (top_layer, target["top_layer"]))
    die = block.getDieArea()
    if "DIE_AREA" in config and "$" not in config["DIE_AREA"]:
        numbers = [float(v) for v in config["DIE_AREA"].split()]
        found = [um(block, v) for v in (die.xMin(), die.yMin(), die.xMax(), die.yMax())]
        if any(abs(a - b) > 0.01 for a, b in zip(numbers, found)):
            fail("the database's die %s is not DIE_AREA %s" % (found, numbers))


# MACROS
def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def signal_pin_side(inst):
    box = inst.getBBox()
    centre = (box.xMin() + box.xMax()) / 2
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            sides.add("east" if x > centre else "west")
    return sides


def check_srams(block, target):
    found = {}
    for inst in macros(block):
        name = inst.getMaster().getName()
        if name in SRAM_MASTERS:
            found[name] = found.get(name, 0) + 1
    for name, count in target["srams"].items():
        if found.get(name, 0) != count:
            fail("%d %s placed, the floorplan has %d" % (found.get(name, 0), name, count))


def check_slice_row(block, target):
    core = block.getCoreArea()
    row = sorted((inst for inst in macros(block) if inst.getMaster().getName() in SRAM_MASTERS),
                 key=lambda inst: inst.getBBox().xMin())
    for inst in row:
        if um(block, inst.getBBox().yMin() - core.yMin()) > 0.1:
            fail("%s is not flush with the south core edge" % inst.getName())
    if not row:
        return
    corner = row[0]
    if corner.getMaster().getName() != target["corner_sram"] or \
            um(block, corner.getBBox().xMin() - core.xMin()) > 0.1:
        fail("the SRAM at the south-west corner is %s, not the %s" %
             (corner.getMaster().getName(), target["corner_sram"]))
    low, high = target["channel_um"]
    for index, inst in enumerate(row):
        facing = "east" if index % 2 == 0 else "west"
        orient = "MY" if facing == "east" else "R0"
        if inst.getOrient() != orient:
            fail("%s is %s, its place in the row needs %s" % (inst.getName(), inst.getOrient(), orient))
        if signal_pin_side(inst) != {facing}:
            fail("%s has its pins on %s, not only on the %s edge" %
                 (inst.getName(), sorted(signal_pin_side(inst)), facing))
        if index == 0:
            continue
        gap = um(block, inst.getBBox().xMin() - row[index - 1].getBBox().xMax())
        if facing == "west" and not low <= gap <= high:
            fail("the channel west of %s is %.2f um, not %.0f to %.0f" % (inst.getName(), gap, low, high))
        if facing == "east" and gap > 0.1:
            fail("%s does not abut the back of %s (%.2f um)" % (inst.getName(), row[index - 1].getName(), gap))


def check_keepouts(block, config):
    # Rows stop short of every macro by the halo, so legal cells keep out.
    # Cells are only globally placed at some stages, so the rows are judged.
    scale = block.getDbUnitsPerMicron()
    halo_x = scale * float(config.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = scale * float(config.get("MACRO_ROWS_HALO_Y", "0"))
    if halo_x <= 0 or halo_y <= 0:
        fail("the macros have no keep-out (MACRO_ROWS_HALO_X and _Y)")
    for inst in macros(block):
        keep = inst.getBBox()
        for row in block.getRows():
            box = row.getBBox()
            if box.xMin() < keep.xMax() + halo_x and box.xMax() > keep.xMin() - halo_x and \
                    box.yMin() < keep.yMax() + halo_y and box.yMax() > keep.yMin() - halo_y:
                fail("row %s enters the keep-out of %s" % (row.getName(), inst.getName()), "keep-out")


# PINS
def pin_boxes(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            yield box


def edge_of(block, box):
    die = block.getDieArea()
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    return "inside"


def check_slice_pins(block, target):
    die = block.getDieArea()
    centre = (die.xMin() + die.xMax()) / 2
    clock_x = None
    positions = {}
    for bterm in block.getBTerms():
        boxes = list(pin_boxes(bterm))
        name = bterm.getName()
        if not boxes:
            fail("port %s has no pin" % name)
            continue
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for box in boxes}
            if layers != {target["supply_pin_layer"]}:
                fail("supply %s has pins on %s" % (name, sorted(layers)))
            continue
        box = boxes[0]
        if edge_of(block, box) != "north" or box.getTechLayer().getName() != target["pin_layer"]:
            fail("pin %s is on the %s edge on %s, not on the north edge on %s" %
                 (name, edge_of(block, box), box.getTechLayer().getName(), target["pin_layer"]))
        positions[name] = (box.xMin() + box.xMax()) / 2
        if name == "clk":
            clock_x = positions[name]
    if clock_x is None:
        fail("the slice has no clk pin")
        return
    if um(block, abs(clock_x - centre)) > target["clock_from_centre_um"]:
        fail("clk is %.1f um from the centre of the edge" % um(block, clock_x - centre))
    for name, x in positions.items():
        if name.startswith(target["west_of_clock"]) and x > clock_x:
            fail("pin %s is east of clk" % name)
        if name.startswith(target["east_of_clock"]) and x < clock_x:
            fail("pin %s is west of clk" % name)


def arm(block, target):
    """The band between the slice rows, in database units."""
    rows = {"south": [], "north": []}
    for name, place in target["slices"].items():
        inst = block.findInst(name)
        if inst is None:
            return None
        rows[place[0]].append(inst.getBBox())
    return max(box.yMax() for box in rows["south"]), min(box.yMin() for box in rows["north"])


def m7_straps(block):
    straps = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() == "M7" and box.getDY() > box.getDX():
                    straps.append((box.xMin(), box.xMax()))
    return straps


def check_top_pins(block, target):
    band = arm(block, target)
    margin = block.getDbUnitsPerMicron() // 2
    straps = m7_straps(block)
    clearance = target["bus_strap_clearance_um"] * block.getDbUnitsPerMicron()
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = list(pin_boxes(bterm))
        if not boxes:
            fail("port %s has no pin" % name, "no pin")
            continue
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for box in boxes}
            if layers != {target["supply_pin_layer"]}:
                fail("supply %s has pins on %s" % (name, sorted(layers)), "supply pins")
            continue
        box = boxes[0]
        edge = edge_of(block, box)
        layer = box.getTechLayer().getName()
        wanted = [side for side, prefixes in target["edges"].items()
                  if any(name == p or name.startswith(p) for p in prefixes)]
        if edge not in wanted:
            fail("pin %s is on the %s edge, not on %s" % (name, edge, "/".join(wanted)), "pin edge")
        elif layer not in target["edge_layers"].get(edge, ()):
            fail("pin %s is on %s, the %s edge takes %s" %
                 (name, layer, edge, "/".join(target["edge_layers"][edge])), "pin layer")
        if edge in ("west", "east") and band is not None and \
                not (band[0] + margin <= box.yMin() and box.yMax() <= band[1] - margin):
            fail("pin %s lies outside the arm's mouth" % name, "pin in arm")
        if edge in ("south", "north"):
            centre = (box.xMin() + box.xMax()) / 2
            # The clearance counts from the strap's centre line.
            if any(abs(centre - (low + high) / 2) < clearance for low, high in straps):
                fail("bus pin %s is within %.2f um of an M7 strap" %
                     (name, target["bus_strap_clearance_um"]), "bus clearance")
    # Bit i of the neighbour bus crosses straight from south to north.
    for bterm in block.getBTerms():
        name = bterm.getName()
        if not name.startswith("nbr_in_"):
            continue
        partner = block.findBTerm(name.replace("nbr_in_", "nbr_out_", 1))
        if partner is None:
            fail("%s has no matching output" % name, "bus straight")
            continue
        a = next(pin_boxes(bterm), None)
        b = next(pin_boxes(partner), None)
        if a is not None and b is not None and a.xMin() != b.xMin():
            fail("%s and %s are not at the same x" % (name, partner.getName()), "bus straight")


# TOP ARRANGEMENT
def check_top_slices(block, target):
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    width = um(block, die.xMax() - die.xMin())
    height = um(block, die.yMax() - die.yMin())
    if abs(width - height) > target["square_um"]:
        fail("the die is %.3f x %.3f um, not square" % (width, height))
    inset = target["core_inset_um"] * scale
    if abs(core.xMin() - die.xMin() - inset) > 1 or abs(core.yMin() - die.yMin() - inset) > 1:
        fail("the core is not inset %.2f um from the die" % target["core_inset_um"])
    flush = target["flush_um"] * scale
    boxes = {}
    for name, (row, column, orient) in target["slices"].items():
        inst = block.findInst(name)
        if inst is None or inst.getMaster().getName() != "fvc_slice":
            fail("no slice instance %s" % name)
            continue
        box = inst.getBBox()
        boxes[name] = box
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail("%s is %s, not fixed" % (name, inst.getPlacementStatus()))
        # Every slice's pin edge faces the arm.
        if inst.getOrient() != orient:
            fail("%s is %s, not %s" % (name, inst.getOrient(), orient))
        edge_y = box.yMin() - core.yMin() if row == "south" else core.yMax() - box.yMax()
        edge_x = box.xMin() - core.xMin() if column == "west" else core.xMax() - box.xMax()
        if abs(edge_y) > flush or abs(edge_x) > flush:
            fail("%s is not flush with the %s-%s corner of the core" % (name, row, column))
    for west, east in (("u_slice0", "u_slice1"), ("u_slice2", "u_slice3")):
        if west in boxes and east in boxes:
            channel = um(block, boxes[east].xMin() - boxes[west].xMax())
            if channel > target["slice_channel_um"]:
                fail("the channel between %s and %s is %.3f um" % (west, east, channel))
    band = arm(block, target)
    if band is None:
        return
    if um(block, band[1] - band[0]) < target["arm_um"]:
        fail("the arm is %.1f um tall" % um(block, band[1] - band[0]))
    for master, index, orient in target["arm_srams"]:
        found = sorted((inst for inst in macros(block) if inst.getMaster().getName() == master),
                       key=lambda inst: inst.getName())
        if len(found) <= index:
            continue
        inst = found[index]
        box = inst.getBBox()
        if inst.getOrient() != orient:
            fail("%s is %s, not %s" % (inst.getName(), inst.getOrient(), orient))
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            fail("%s is %s, not fixed" % (inst.getName(), inst.getPlacementStatus()))
        if box.yMin() < band[0] or box.yMax() > band[1]:
            fail("%s leaves the arm" % inst.getName())
    if "u_slice0" not in boxes or "u_slice1" not in boxes:
        return
    walls = (boxes["u_slice0"].xMax(), boxes["u_slice1"].xMin())
    for master, index, orient, half in target["channel_srams"]:
        found = sorted((inst for inst in macros(block) if inst.getMaster().getName() == master),
                       key=lambda inst: inst.getName())
        if len(found) <= index:
            fail("no %s number %d" % (master, index))
            continue
        inst = found[index]
        box = inst.getBBox()
        if inst.getOrient() != orient:
            fail("%s is %s, not %s" % (inst.getName(), inst.getOrient(), orient))
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            fail("%s is %s, not fixed" % (inst.getName(), inst.getPlacementStatus()))
        if box.xMin() < walls[0] or box.xMax() > walls[1]:
            fail("%s leaves the channel" % inst.getName())
        gap = um(block, box.xMin() - walls[0])
        low, high = target["channel_sram_gap_um"]
        if not low <= gap <= high:
            fail("%s leaves a %.2f um pin gap to the west wall" % (inst.getName(), gap))
        if signal_pin_side(inst) != {"west"}:
            fail("%s has its pins on %s" % (inst.getName(), sorted(signal_pin_side(inst))))
        end = box.yMax() - band[0] if half == "south" else band[1] - box.yMin()
        if abs(end) > target["flush_um"] * scale:
            fail("%s does not end on the arm" % inst.getName())
        blocked = any(blockage.getBBox().xMin() <= walls[0] and blockage.getBBox().xMax() >= box.xMin()
                      and blockage.getBBox().yMin() <= box.yMin() and blockage.getBBox().yMax() >= box.yMax()
                      for blockage in block.getBlockages())
        if not blocked:
            fail("the pin gap of %s is open to cells" % inst.getName())


# SCAN
def driven_from(net, source, seen):
    """True when net is the source net or reached from it through buffers."""
    while net is not None:
        if net.getName() == source.getName():
            return True
        if net.getName() in seen:
            return seen[net.getName()]
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None or not driver.getMaster().getName().startswith("BUF"):
            seen[net.getName()] = False
            return False
        net = driver.findITerm("A").getNet()
    return False


def check_scan(block):
    scan_en = block.findBTerm("scan_en")
    scan_net = scan_en.getNet() if scan_en is not None else None
    if scan_net is None:
        fail("no scan_en port")
        return
    seen = {}
    scan_flops = 0
    plain = 0
    gates = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDFH"):
            scan_flops += 1
            if not driven_from(inst.findITerm("SE").getNet(), scan_net, seen):
                fail("scan flop %s has SE off scan_en" % inst.getName(), "scan enable")
        elif re.match(r"(DFF|DHL|DLL|SDFL)", master):
            plain += 1
        elif master.startswith("ICG"):
            gates += 1
            if not driven_from(inst.findITerm("SE").getNet(), scan_net, seen):
                fail("clock gate %s has SE off scan_en" % inst.getName(), "scan enable")
    if scan_flops == 0:
        fail("no scan flops")
    if plain:
        fail("%d flops or latches are not scan flops" % plain)
    if gates == 0:
        fail("no clock gates")
    print("scan: %d scan flops, %d clock gates" % (scan_flops, gates))


def scan_targets(net):
    """SI pins and scan outputs that a net reaches through buffers and inverters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_out["):
                found.append(("port", bterm.getName()))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                found.append(("flop", inst))
            elif master.startswith(("BUF", "INV", "HB")):
                for other in inst.getITerms():
                    if other.isOutputSignal():
                        pending.append(other.getNet())
    return found


def check_chains(block, config):
    plan = config.get("FVC_SCAN_CHAINS", "").split()
    not_last = config.get("FVC_SCAN_NOT_LAST", "").split()
    groups = []
    for entry in plan:
        match = re.match(r"^([^:]+):(\d+)(?:-(\d+))?$", entry)
        if not match:
            fail("cannot read the chain entry %s" % entry)
            return
        first = int(match.group(2))
        last = int(match.group(3) or first)
        groups.append((match.group(1), list(range(first, last + 1))))
    # At the top, chains 0 to 15 belong to the slices and are wired in the
    # RTL; only the planned chains are traced here.
    planned = set(index for _, indices in groups for index in indices)
    inputs = [b for b in block.getBTerms() if b.getName().startswith("scan_in[")]
    missing = [index for index in sorted(planned) if block.findBTerm("scan_in[%d]" % index) is None]
    if not planned or missing:
        fail("%d scan inputs for %d planned chains, %d of them missing"
             % (len(inputs), len(planned), len(missing)))
        return
    stitched = set()
    for clock, indices in groups:
        lengths = []
        for index in indices:
            bterm = block.findBTerm("scan_in[%d]" % index)
            net = bterm.getNet() if bterm is not None else None
            flops = []
            while True:
                targets = scan_targets(net)
                if len(targets) != 1:
                    fail("chain %d reaches %d scan inputs after %d flops" % (index, len(targets), len(flops)))
                    break
                kind, target = targets[0]
                if kind == "port":
                    if target != "scan_out[%d]" % index:
                        fail("chain %d ends at %s" % (index, target))
                    break
                if target.getName() in stitched:
                    fail("chain %d passes %s a second time" % (index, target.getName()))
                    break
                stitched.add(target.getName())
                flops.append(target)
                net = target.findITerm("QN").getNet()
            lengths.append(len(flops))
            if flops:
                last = flops[-1].getName().replace("\\", "")
                if any(fnmatch.fnmatchcase(last, pattern) for pattern in not_last):
                    fail("chain %d ends on %s" % (index, last))
        if lengths and max(lengths) - min(lengths) > 1:
            fail("chains on %s hold %d to %d flops" % (clock, min(lengths), max(lengths)))
        print("chains on %s: %s flops" % (clock, " ".join(str(n) for n in lengths)))
    scan_flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    if len(stitched) != scan_flops:
        fail("%d of %d scan flops are on a chain" % (len(stitched), scan_flops))


# ROUTING LAYERS
def check_layers(block, target):
    limit = layer_number(target["top_layer"])
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > limit:
                fail("net %s is routed on %s" % (net.getName(), layer.getName()))
                break
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for box in pin_boxes(bterm):
            if box.getTechLayer().getRoutingLevel() > limit:
                fail("pin %s is on %s" % (bterm.getName(), box.getTechLayer().getName()))


# UTILIZATION
def utilization(block):
    core = block.getCoreArea()
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("FILLER", "DECAP")):
            continue
        area += master.getWidth() * master.getHeight()
    return area / ((core.xMax() - core.xMin()) * (core.yMax() - core.yMin()))


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("slice", "top"):
        print("usage: openroad -python -exit scripts/check_floorplan.py slice|top DATABASE CONFIG_MK")
        sys.exit(2)
    level, path, config_path = sys.argv[1:]
    for name in (path, config_path):
        if not os.path.isfile(name):
            print("FAIL %s is missing" % name)
            print("check_floorplan: %s not checked, so it fails" % level)
            sys.exit(1)
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None:
        print("FAIL cannot read %s" % path)
        sys.exit(1)
    block = database.getChip().getBlock()
    config = settings(config_path)
    target = SLICE if level == "slice" else TOP

    check_settings(config, target, block)
    check_srams(block, target)
    check_keepouts(block, config)
    check_scan(block)
    if level == "slice" or "FVC_SCAN_CHAINS" in config:
        check_chains(block, config)
    else:
        print("chains: the top's configuration stitches no chains yet, so they are not checked")
    check_layers(block, target)
    if level == "slice":
        check_slice_row(block, target)
        check_slice_pins(block, target)
        used = utilization(block)
        print("utilization: %.1f%%" % (100 * used))
        if used > target["utilization"]:
            fail("utilization %.1f%% is over %.0f%%" % (100 * used, 100 * target["utilization"]))
        die = block.getDieArea()
        excess = um(block, (die.xMax() - die.xMin()) - (die.yMax() - die.yMin()))
        if abs(excess - target["width_over_height_um"]) > 0.5:
            fail("the slice is %.2f um wider than tall, not %.0f" % (excess, target["width_over_height_um"]))
    else:
        check_top_slices(block, target)
        check_top_pins(block, target)

    if failures:
        print("check_floorplan: %s fails %d checks" % (level, len(failures)))
        sys.exit(1)
    print("check_floorplan: %s passes" % level)


main()
