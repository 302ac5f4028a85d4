"""Holds a placed level and its flow settings to the floorplan and scan targets (run by openroad -python)."""

import argparse
import fnmatch
import re
import sys

import odb

UTILIZATION_PCT = 53.0
ASPECT_RATIO = 2.0
MIN_HALO_UM = 1.0
MAX_CHANNEL_UM = 12.0
HOLD_BUFFERS_PER_INPUT = 5
HOLD_BUFFER = "BUFx2_ASAP7_75t_R"
WEST_STRIP_UM = 20.0

LEVELS = {
    "slice": {
        "top_layer": "M6",
        "supply_layer": "M6",
        "sides": {
            "south": ["in_*", "clk"],
            "north": ["out_*"],
            "west": ["rst_n", "cfg_*", "sts_*", "scan_*"],
            "east": [],
        },
        "centre": ["clk"],
        "macro": "fakeregfile_128x64",
        "macros": 5,
    },
    "joiner": {
        "top_layer": "M7",
        "supply_layer": "M9",
        "sides": {
            "south": ["plane_*", "clk", "rst_n"],
            "north": ["host_*"],
            "west": ["aclk", "aresetn", "axil_*", "scan_*"],
            "east": [],
        },
        "centre": ["clk", "rst_n"],
        "macro": "joiner_slice",
        "macros": 8,
    },
}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, what):
        print(("pass  " if passed else "FAIL  ") + what)
        if not passed:
            self.failures += 1


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return db, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def bounds(inst):
    box = inst.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def box_area(block, box):
    return microns(block, box.dx()) * microns(block, box.dy())


def side_of(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def wanted_side(name, sides):
    for side, patterns in sides.items():
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return side
    return None


def check_settings(report, level, settings):
    target = LEVELS[level]
    report.check(settings.get("MAX_ROUTING_LAYER") == target["top_layer"],
                 f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')} (routing up to {target['top_layer']})")
    report.check(settings.get("MIN_ROUTING_LAYER") in ("M1", "M2"),
                 f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')} (M1 or M2)")
    for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        value = float(settings.get(name, "0"))
        report.check(value >= MIN_HALO_UM, f"{name} is {value} um (at least {MIN_HALO_UM})")
    if level == "slice":
        report.check(float(settings.get("CORE_ASPECT_RATIO", "0")) == ASPECT_RATIO,
                     f"CORE_ASPECT_RATIO is {settings.get('CORE_ASPECT_RATIO')} ({ASPECT_RATIO:g})")


def check_utilization(report, floorplan, placed):
    for label, block, bar in (("floorplan", floorplan, False), ("placed", placed, True)):
        core = block.getCoreArea()
        used = sum(box_area(block, bounds(inst)) for inst in block.getInsts())
        percent = 100.0 * used / box_area(block, core)
        if bar:
            report.check(abs(percent - UTILIZATION_PCT) <= 1.0,
                         f"{label} utilization {percent:.2f}% (cells, taps and macros over the core; {UTILIZATION_PCT:g} +- 1)")
        else:
            print(f"info  {label} utilization {percent:.2f}%")
    core = floorplan.getCoreArea()
    ratio = core.dy() / core.dx()
    report.check(abs(ratio - ASPECT_RATIO) <= 0.02 * ASPECT_RATIO,
                 f"core {microns(floorplan, core.dx()):.2f} x {microns(floorplan, core.dy()):.2f} um, height/width {ratio:.3f} ({ASPECT_RATIO:g})")


def check_pins(report, level, block):
    target = LEVELS[level]
    misplaced = []
    die = block.getDieArea()
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if not bterm.getBPins():
            misplaced.append(f"{name} has no pin shape")
            continue
        side = side_of(block, bterm)
        want = wanted_side(name, target["sides"])
        if want is None:
            misplaced.append(f"{name} has no side in the plan")
        elif side != want:
            misplaced.append(f"{name} on the {side} edge, planned {want}")
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer_number(layer) > layer_number(target["top_layer"]):
                    misplaced.append(f"{name} on {layer}, above {target['top_layer']}")
    report.check(not misplaced, "every signal pin on its planned edge and layer" +
                 "".join(f"\n        {line}" for line in misplaced[:20]))

    centre = (die.xMin() + die.xMax()) / 2
    for name in target["centre"]:
        bterm = block.findBTerm(name)
        offset = abs(bterm.getBBox().xCenter() - centre) if bterm else float("inf")
        report.check(microns(block, offset) <= 0.05 * microns(block, die.dx()),
                     f"{name} {microns(block, offset):.2f} um from the centre of the south edge")


def layer_number(name):
    found = re.match(r"M(\d+)$", name)
    return int(found.group(1)) if found else 0


def check_supply_pins(report, level, block):
    target = LEVELS[level]["supply_layer"]
    layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for bpin in bterm.getBPins():
                layers.update(box.getTechLayer().getName() for box in bpin.getBoxes())
    report.check(layers == {target}, f"supply pins on {sorted(layers)} ({target})")


def macros_of(level, block):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == LEVELS[level]["macro"]]


def check_halos(report, level, block, halo_um):
    dbu = block.getDbUnitsPerMicron()
    halo = int(round(halo_um * dbu))
    zones = []
    for inst in macros_of(level, block):
        box = bounds(inst)
        zones.append((inst.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = bounds(inst)
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders.append(f"{inst.getName()} within {halo_um} um of {name}")
    report.check(not intruders, f"no cell within {halo_um} um of a macro" +
                 "".join(f"\n        {line}" for line in intruders[:10]))
    rows = []
    for row in block.getRows():
        box = row.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                rows.append(f"{row.getName()} in the keep-out of {name}")
    report.check(not rows, "no row in a macro keep-out" + "".join(f"\n        {line}" for line in rows[:10]))


def pin_side_of_macro(inst):
    xs = [iterm.getBBox().xCenter() for iterm in inst.getITerms()
          if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getMPins()]
    box = bounds(inst)
    mean = sum(xs) / len(xs)
    return "west" if mean < box.xCenter() else "east"


def check_slice_macros(report, block):
    macros = macros_of("slice", block)
    report.check(len(macros) == LEVELS["slice"]["macros"], f"{len(macros)} regfiles (5)")
    core = block.getCoreArea()
    centre = core.xCenter()
    for inst in macros:
        box = bounds(inst)
        column = "west" if box.xCenter() < centre else "east"
        orient = inst.getOrient()
        facing = pin_side_of_macro(inst)
        edge = box.xMin() - core.xMin() if column == "west" else core.xMax() - box.xMax()
        report.check(orient == ("MY" if column == "west" else "R0") and facing != column and
                     microns(block, edge) <= 1.0 and box.dy() > box.dx(),
                     f"{inst.getName()}: {column} column, {orient}, upright, pins face {facing}, "
                     f"{microns(block, edge):.2f} um from the edge")


def check_hold_room(report, db, block):
    buffer = db.findMaster(HOLD_BUFFER)
    buffer_area = microns(block, buffer.getWidth()) * microns(block, buffer.getHeight())
    soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    reach = int(round(2.0 * block.getDbUnitsPerMicron()))
    for inst in macros_of("slice", block):
        inputs = 0
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not iterm.isInputSignal() or net is None or "clk" in iterm.getMTerm().getName():
                continue
            drivers = [other.getInst().getMaster().getName() for other in net.getITerms() if other.isOutputSignal()]
            if not any(name.startswith("TIE") for name in drivers):
                inputs += 1
        box = bounds(inst)
        facing = pin_side_of_macro(inst)
        room = 0.0
        for area in soft:
            beside = (area.xMin() >= box.xMax() and area.xMin() - box.xMax() <= reach) if facing == "east" else \
                     (area.xMax() <= box.xMin() and box.xMin() - area.xMax() <= reach)
            if beside and area.yMin() < box.yMax() and area.yMax() > box.yMin():
                room += microns(block, area.getDX()) * microns(block, area.getDY())
        needed = inputs * HOLD_BUFFERS_PER_INPUT * buffer_area
        report.check(room >= needed, f"{inst.getName()}: {room:.1f} um2 kept beside the pins for hold buffers, "
                     f"{needed:.1f} needed ({inputs} inputs, {HOLD_BUFFERS_PER_INPUT} {HOLD_BUFFER} each)")


def check_reserved_pin(report, block):
    prop = odb.dbDoubleProperty.find(block, "reserved_west_pin_y")
    if prop is None:
        report.check(False, "the floorplan records the reserved west pin place")
        return
    reserved = int(round(prop.getValue() * block.getDbUnitsPerMicron()))
    spacing = int(round(0.096 * block.getDbUnitsPerMicron()))
    west = [bterm for bterm in block.getBTerms()
            if bterm.getBPins() and side_of(block, bterm) == "west"]
    taken = [bterm.getName() for bterm in west if abs(bterm.getBBox().yCenter() - reserved) < spacing]
    beside = []
    for inst in macros_of("slice", block):
        box = bounds(inst)
        if box.xCenter() < block.getCoreArea().xCenter() and box.yMin() <= reserved <= box.yMax():
            beside.append(inst.getName())
    report.check(not taken and not beside,
                 f"west pin place at y = {prop.getValue():.3f} um is free and beside no macro {taken + beside}")


def check_slices(report, block):
    slices = sorted(macros_of("joiner", block), key=lambda inst: bounds(inst).xMin())
    report.check(len(slices) == LEVELS["joiner"]["macros"], f"{len(slices)} slices (8)")
    if not slices:
        return
    core = block.getCoreArea()
    report.check(all(inst.getOrient() == "R0" for inst in slices), "every slice R0")
    report.check(len({bounds(inst).yMin() for inst in slices}) == 1, "slices in one row")
    gaps = [microns(block, bounds(right).xMin() - bounds(left).xMax()) for left, right in zip(slices, slices[1:])]
    report.check(all(0 <= gap <= MAX_CHANNEL_UM for gap in gaps),
                 f"channels {', '.join(f'{gap:.2f}' for gap in gaps)} um (at most {MAX_CHANNEL_UM:g})")
    strip = microns(block, bounds(slices[0]).xMin() - block.getDieArea().xMin())
    report.check(abs(strip - WEST_STRIP_UM) <= 2.0, f"west strip {strip:.2f} um ({WEST_STRIP_UM:g})")


def check_scan(report, block):
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
    scan = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF"))
    report.check(not plain and scan > 0, f"{scan} scan flops, {len(plain)} plain flops or latches left"
                 + "".join(f"\n        {name}" for name in plain[:10]))


def buffered(net):
    return [output.getNet() for iterm in net.getITerms() if iterm.isInputSignal()
            and re.match(r"(INV|BUF|HB)", iterm.getInst().getMaster().getName())
            for output in iterm.getInst().getITerms() if output.isOutputSignal() and output.getNet()]


def leads_on(net, chain, flops, seen, budget=400):
    # breadth first through buffers and inverters, since repair strings many on a long scan net
    queue, visited = [net], {net.getName()}
    while queue and budget > 0:
        current = queue.pop(0)
        budget -= 1
        if (any(bterm.getName() == f"scan_out[{chain}]" for bterm in current.getBTerms())
                or any(iterm.getMTerm().getName() == "SI" and iterm.getInst().getName() in flops
                       and iterm.getInst().getName() not in seen for iterm in current.getITerms())):
            return True
        for onward in buffered(current):
            if onward.getName() not in visited:
                visited.add(onward.getName())
                queue.append(onward)
    return False


def check_chains(report, level, block):
    own = range(4) if level == "slice" else range(32, 37)
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    seen, lengths = set(), []
    for chain in own:
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        length, ended = 0, False
        while net is not None and length <= len(flops):
            if any(bterm.getName() == f"scan_out[{chain}]" for bterm in net.getBTerms()):
                ended = True
                break
            inputs = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "SI"
                      and iterm.getInst().getName() in flops and iterm.getInst().getName() not in seen]
            if not inputs:
                # a buffer or inverter between a flop and the next scan pin
                onward = [candidate for candidate in buffered(net) if leads_on(candidate, chain, flops, seen)]
                if len(onward) != 1:
                    break
                net = onward[0]
                continue
            if len(inputs) != 1:
                break
            inst = inputs[0].getInst()
            seen.add(inst.getName())
            length += 1
            net = inst.findITerm("QN").getNet()
        lengths.append(length)
        report.check(ended and length > 0, f"chain {chain} from scan_in[{chain}] to scan_out[{chain}]: {length} flops")
    report.check(seen == flops, f"{len(seen)} of {len(flops)} scan flops on the chains")
    if level == "joiner":
        for index in range(32):
            slice_in = f"u_slice_{index // 4}/scan_in[{index % 4}]"
            slice_out = f"u_slice_{index // 4}/scan_out[{index % 4}]"
            reached = reaches(block.findBTerm(f"scan_in[{index}]").getNet(), slice_in)
            out_net = block.findInst(f"u_slice_{index // 4}").findITerm(f"scan_out[{index % 4}]").getNet()
            report.check(reached and reaches(out_net, f"scan_out[{index}]"),
                         f"scan_in[{index}] reaches {slice_in} and {slice_out} reaches scan_out[{index}]")


def reaches(net, pin, budget=400):
    if net is None:
        return False
    queue, visited = [net], {net.getName()}
    while queue and budget > 0:
        current = queue.pop(0)
        budget -= 1
        if any(bterm.getName() == pin for bterm in current.getBTerms()):
            return True
        if any(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" == pin for iterm in current.getITerms()):
            return True
        for onward in buffered(current):
            if onward.getName() not in visited:
                visited.add(onward.getName())
                queue.append(onward)
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    args = parser.parse_args()

    report = Report()
    settings = read_settings(args.config)
    check_settings(report, args.level, settings)

    _, floorplan = load(args.floorplan)
    placed_db, placed = load(args.placed)
    if args.level == "slice":
        check_utilization(report, floorplan, placed)
        check_slice_macros(report, placed)
        check_hold_room(report, placed_db, placed)
        check_reserved_pin(report, placed)
    else:
        check_slices(report, placed)
    check_halos(report, args.level, placed, MIN_HALO_UM)
    check_pins(report, args.level, placed)
    check_supply_pins(report, args.level, placed)
    check_scan(report, placed)
    check_chains(report, args.level, placed)

    print(f"{report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
