#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

import odb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
MACRO_MASTERS = {
    "burst": "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "whitened": "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "training": "RM_IHPSG13_1P_64x64_c2_bm_bist",
}

# TARGETS
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.04  # placed cells still lack the clock tree and hold buffers
PLANNED_TOLERANCE = 0.01
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
KEEPOUT_WIDTH = 0.2
KEEPOUT_HEIGHT = 0.25
HALO_PIN_SIDE = 10.0
HALO_OTHER = 20.0
CHANNEL = 120.0
PAIR_GAP = 20.0
COLUMN_BASE = 40.0
BURST_X = 50.0
EAST_CORRIDOR = 50.0
TRAINING_X = 700.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHAINS = 8
SUPPLY_TAPS = {"west": [1 / 3, 2 / 3], "south": [0.45, 0.8], "north": [0.2, 0.6]}
TAP_TOLERANCE = 0.05
POSITION_TOLERANCE = 0.01  # um

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"pass {message}")


def load(path):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        odb.read_lef(db, os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"))
        odb.read_lef(db, os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"))
        for master in MACRO_MASTERS.values():
            odb.read_lef(db, os.path.join(PLATFORM, "lef", master + ".lef"))
        odb.read_def(db.getTech(), path)
    return db


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner, slack=0):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def wire_shapes(wire):
    """Yields (layer, box) for every shape of a routed wire. This OpenROAD's Python has no
    dbWireShapeItr, and dbWire.getBBox gives an optional that Python cannot open, so the path
    iterator is used."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            yield item.layer, (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


class Design:
    def __init__(self, db):
        self.db = db
        self.block = db.getChip().getBlock()
        self.tech = db.getTech()
        self.dbu = self.block.getDefUnits()
        self.die = rect(self.block.getDieArea())
        self.core = rect(self.block.getCoreArea())
        self.core_width = self.core[2] - self.core[0]
        self.core_height = self.core[3] - self.core[1]
        self.keepout = (round(self.core[0] + (1 - KEEPOUT_WIDTH) * self.core_width),
                        round(self.core[1] + (1 - KEEPOUT_HEIGHT) * self.core_height),
                        self.die[2], self.die[3])
        self.insts = list(self.block.getInsts())
        self.macros = [inst for inst in self.insts if inst.getMaster().isBlock()]
        self.cells = [inst for inst in self.insts if not inst.getMaster().isBlock()]

    def um(self, value):
        return value / self.dbu


def check_outline(design):
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    if width <= height:
        fail(f"outline {design.um(width):.1f} x {design.um(height):.1f} um: long side is not west to east")
    elif abs(width / height - ASPECT) > ASPECT_TOLERANCE * ASPECT:
        fail(f"outline aspect {width / height:.3f}, target {ASPECT}")
    else:
        passed(f"outline {design.um(width):.1f} x {design.um(height):.1f} um, aspect {width / height:.3f}")


def check_utilization(design, settings):
    if abs(settings["target_utilization"] - UTILIZATION) > 1e-6:
        fail(f"flow targets utilization {settings['target_utilization']}, specification {UTILIZATION}")
    free = design.core_width * design.core_height
    free -= (design.core[2] - design.keepout[0]) * (design.core[3] - design.keepout[1])
    area = lambda insts: sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in insts)
    cell_area = area(c for c in design.cells if c.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP"))
    macro_area = area(design.macros)
    utilization = (cell_area + macro_area) / free
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"utilization {100 * utilization:.1f}% outside {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}%")
    else:
        passed(f"utilization {100 * utilization:.1f}% (cells {design.um(design.um(cell_area)):.0f} um2, "
               f"macros {design.um(design.um(macro_area)):.0f} um2)")
    if "planned_area_um2" in settings:
        planned = settings["planned_area_um2"] * design.dbu ** 2 / free
        if abs(planned - UTILIZATION) > PLANNED_TOLERANCE:
            fail(f"floorplan sized for {100 * planned:.1f}%, target {100 * UTILIZATION:.0f}%")
        else:
            passed(f"floorplan sized for {100 * planned:.1f}% with the flow's repair margin")


def check_keepout(design, settings):
    start = len(failures)
    keepout = design.keepout
    for key, target in (("keepout_width_fraction", KEEPOUT_WIDTH), ("keepout_height_fraction", KEEPOUT_HEIGHT)):
        if abs(settings[key] - target) > 1e-6:
            fail(f"flow setting {key} = {settings[key]}, specification {target}")
    blockages = [rect(b.getBBox()) for b in design.block.getBlockages()]
    if not any(contains(b, keepout, design.dbu) for b in blockages):
        fail("no placement blockage covers the keep-out")
    obstructed = {o.getBBox().getTechLayer().getName() for o in design.block.getObstructions()
                  if contains(rect(o.getBBox()), keepout, design.dbu)}
    for layer in SIGNAL_LAYERS:
        if layer not in obstructed:
            fail(f"no {layer} routing blockage covers the keep-out")
    inside = [i.getName() for i in design.insts if i.isPlaced() and overlaps(rect(i.getBBox()), keepout)]
    if inside:
        fail(f"{len(inside)} instances in the keep-out, first {inside[0]}")
    rows = [r.getName() for r in design.block.getRows() if overlaps(rect(r.getBBox()), keepout)]
    if rows:
        fail(f"{len(rows)} rows reach into the keep-out")
    metal = 0
    for net in design.block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layers = [box.getTechLayer()] if not box.isVia() else []
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layers = [via.getBottomLayer(), via.getTopLayer()] if via else []
                if any(l and l.getName() in SIGNAL_LAYERS for l in layers) and overlaps(rect(box), keepout):
                    metal += 1
        wire = net.getWire()
        if wire is not None:
            for layer, box in wire_shapes(wire):
                if layer is not None and layer.getName() in SIGNAL_LAYERS and overlaps(box, keepout):
                    metal += 1
    for bterm in design.block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() in SIGNAL_LAYERS and overlaps(rect(box), keepout):
                    metal += 1
    if metal:
        fail(f"{metal} Metal1 to Metal5 shapes in the keep-out")
    if len(failures) == start:
        passed(f"keep-out {design.um(keepout[2] - keepout[0]):.1f} x {design.um(keepout[3] - keepout[1]):.1f} um clear")


def edge_of(design, box):
    sides = []
    if box[0] <= design.die[0]:
        sides.append("west")
    if box[2] >= design.die[2]:
        sides.append("east")
    if box[1] <= design.die[1]:
        sides.append("south")
    if box[3] >= design.die[3]:
        sides.append("north")
    return sides


def expected_edge(name):
    if name.startswith("rx_"):
        return "west"
    if name.startswith("eq_"):
        return "east"
    return "south"


def check_pins(design):
    start = len(failures)
    for bterm in design.block.getBTerms():
        name = bterm.getName()
        pins = list(bterm.getBPins())
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if not pins:
            fail(f"pin {name} is not placed")
            continue
        for pin in pins:
            for box in pin.getBoxes():
                sides = edge_of(design, rect(box))
                if expected_edge(name) not in sides:
                    fail(f"pin {name} on {'/'.join(sides) or 'no edge'}, expected {expected_edge(name)}")
                if box.getTechLayer().getName() not in SIGNAL_LAYERS:
                    fail(f"pin {name} on {box.getTechLayer().getName()}")
    clock = design.block.findBTerm("clk")
    if clock is not None and clock.getBPins():
        box = rect(list(clock.getBPins())[0].getBoxes()[0])
        middle = (design.die[0] + design.die[2]) / 2
        if abs((box[0] + box[2]) / 2 - middle) > 0.01 * (design.die[2] - design.die[0]):
            fail(f"clk at x = {design.um((box[0] + box[2]) / 2):.1f} um, not at the middle of the south edge")
    if len(failures) == start:
        passed("signal pins on their edges and layers, clk at the middle of the south edge")

    start = len(failures)
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    for net_name in ("VDD", "VSS"):
        bterm = design.block.findBTerm(net_name)
        found = {"west": [], "south": [], "north": [], "east": []}
        if bterm is not None:
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer().getName() != "TopMetal2":
                        fail(f"{net_name} tap on {box.getTechLayer().getName()}")
                    for side in edge_of(design, rect(box)):
                        along = ((box.yMin() + box.yMax()) / 2 - design.die[1]) / height if side in ("west", "east") \
                            else ((box.xMin() + box.xMax()) / 2 - design.die[0]) / width
                        found[side].append(along)
        for side, targets in SUPPLY_TAPS.items():
            positions = sorted(found[side])
            if len(positions) != len(targets) or any(
                    abs(p - t) > TAP_TOLERANCE for p, t in zip(positions, targets)):
                fail(f"{net_name} taps on the {side} edge at {[round(p, 3) for p in positions]}, expected {targets}")
        if found["east"]:
            fail(f"{net_name} has taps on the east edge")
        north_east = [p for p in found["north"] if p * width + design.die[0] > design.keepout[0]]
        if north_east:
            fail(f"{net_name} has a north tap above the keep-out")
    if len(failures) == start:
        passed("six TopMetal2 taps a rail: two west, two south, two north west of the keep-out")


def check_macros(design, settings):
    start = len(failures)
    for key, target in (("halo_pin_side_um", HALO_PIN_SIDE), ("halo_other_um", HALO_OTHER), ("channel_um", CHANNEL),
                        ("east_corridor_um", EAST_CORRIDOR), ("pair_gap_um", PAIR_GAP), ("column_base_um", COLUMN_BASE)):
        if key not in settings:
            fail(f"flow setting {key} missing")
        elif abs(settings[key] - target) > 1e-6:
            fail(f"flow setting {key} = {settings[key]}, specification {target}")
    grid = round(design.tech.getManufacturingGrid())
    counts = {"burst": 0, "whitened": 0, "training": 0}
    blockages = [rect(b.getBBox()) for b in design.block.getBlockages()]
    tolerance = POSITION_TOLERANCE * design.dbu
    for inst in design.macros:
        name = inst.getName()
        master = inst.getMaster().getName()
        box = rect(inst.getBBox())
        orient = inst.getOrient()
        x, y = inst.getOrigin()
        height = design.um(box[3] - box[1])
        pair_pitch = 2 * height + CHANNEL + PAIR_GAP
        left = design.um(box[0] - design.core[0])
        bottom = design.um(box[1] - design.core[1])
        if orient not in ("R0", "MX"):
            fail(f"{name} oriented {orient}")
        if x % grid or y % grid:
            fail(f"{name} off the manufacturing grid")
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            fail(f"{name} is {inst.getPlacementStatus()}, not fixed")
        burst = re.search(r"u_bank_a(\d)_s(\d)", name)
        whitened = re.search(r"u_bank_s(\d)", name)
        if master == MACRO_MASTERS["burst"] and burst:
            counts["burst"] += 1
            antenna, slot = int(burst.group(1)), int(burst.group(2))
            expect = ("MX" if antenna == 0 else "R0", BURST_X,
                      COLUMN_BASE + slot * pair_pitch + antenna * (height + CHANNEL))
        elif master == MACRO_MASTERS["whitened"] and whitened:
            counts["whitened"] += 1
            slot = int(whitened.group(1))
            expect = ("MX" if slot % 2 == 0 else "R0",
                      design.um(design.core_width) - design.um(box[2] - box[0]) - EAST_CORRIDOR,
                      COLUMN_BASE + (slot // 2) * pair_pitch + (slot % 2) * (height + CHANNEL))
        elif master == MACRO_MASTERS["training"] and "u_train_mem" in name:
            counts["training"] += 1
            expect = ("R0", TRAINING_X, None)
            if design.um(design.core[3] - box[3]) > 8 * 3.78:
                fail(f"{name} is {design.um(design.core[3] - box[3]):.1f} um below the north edge")
        else:
            fail(f"macro {name} ({master}) has no place in the floorplan")
            continue
        orientation, want_x, want_y = expect
        if orient != orientation:
            fail(f"{name} is {orient}, expected {orientation}")
        if abs(left - want_x) * design.dbu > tolerance:
            fail(f"{name} at x = {left:.3f} um in the core, expected {want_x:.3f}")
        if want_y is not None and abs(bottom - want_y) * design.dbu > tolerance:
            fail(f"{name} at y = {bottom:.3f} um in the core, expected {want_y:.3f}")
        if not contains(design.core, box):
            fail(f"{name} leaves the core")
        pins_up = orient == "MX"
        halo = (box[0] - HALO_OTHER * design.dbu,
                box[1] - (HALO_OTHER if pins_up else HALO_PIN_SIDE) * design.dbu,
                box[2] + HALO_OTHER * design.dbu,
                box[3] + (HALO_PIN_SIDE if pins_up else HALO_OTHER) * design.dbu)
        clipped = (max(halo[0], design.core[0]), max(halo[1], design.core[1]),
                   min(halo[2], design.core[2]), min(halo[3], design.core[3]))
        if not any(contains(b, clipped) for b in blockages):
            fail(f"{name} lacks its halo blockage")
        intruders = [c.getName() for c in design.cells if c.isPlaced() and overlaps(rect(c.getBBox()), clipped)]
        if intruders:
            fail(f"{len(intruders)} cells inside the halo of {name}, first {intruders[0]}")
    for other in design.macros:
        for inst in design.macros:
            if inst.getName() < other.getName() and overlaps(rect(inst.getBBox()), rect(other.getBBox())):
                fail(f"{inst.getName()} overlaps {other.getName()}")
    if counts != {"burst": 8, "whitened": 4, "training": 1}:
        fail(f"macros found {counts}, expected 8 burst, 4 whitened and 1 training")
    if len(failures) == start:
        passed("13 macros in place, R0 or MX, on the grid, with their halos")


def check_layers(design, settings):
    start = len(failures)
    layers = settings.get("signal_layers", [])
    order = [layer.getName() for layer in design.tech.getLayers() if layer.getType() == "ROUTING"]
    if not layers or any(layer not in SIGNAL_LAYERS for layer in layers):
        fail(f"flow routes signals on {layers}, allowed {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
    top = order.index(SIGNAL_LAYERS[-1])
    high = 0
    for net in design.block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for layer, _ in wire_shapes(wire):
            if layer is not None and layer.getType() == "ROUTING" and order.index(layer.getName()) > top:
                high += 1
    if high:
        fail(f"{high} signal wire shapes above {SIGNAL_LAYERS[-1]}")
    if len(failures) == start:
        passed(f"signals on {layers[0]} to {layers[-1]}")


def clock_root(iterm):
    seen = 0
    net = iterm.getNet()
    while net is not None and seen < 64:
        seen += 1
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = next((t for t in net.getITerms() if t.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None:
            return None
        net = source.getNet()
    return None


def is_repeater(inst):
    name = inst.getMaster().getName()
    return name.startswith("sg13g2_buf_") or name.startswith("sg13g2_inv_")


def reachable(net):
    # Repair may buffer a scan connection, and hold repair may put delay cells in it, so a chain link is any
    # net reached through buffers and delay cells.
    seen = {net.getId()}
    frontier = [net]
    while frontier:
        current = frontier.pop()
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isOutputSignal() or not inst.getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                continue
            output = inst.findITerm("X").getNet()
            if output is not None and output.getId() not in seen:
                seen.add(output.getId())
                frontier.append(output)
    return seen


def functional_loads(net, depth=0):
    loads = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal() or iterm.getMTerm().getName() == "SCD":
            continue
        inst = iterm.getInst()
        if is_repeater(inst) and depth < 6:
            output = (inst.findITerm("X") or inst.findITerm("Y")).getNet()
            if output is not None:
                loads.extend(functional_loads(output, depth + 1))
        else:
            loads.append(iterm)
    return loads


def first_stage(inst):
    for pin in ("Q", "Q_N"):
        iterm = inst.findITerm(pin)
        if iterm is None or iterm.getNet() is None:
            continue
        loads = functional_loads(iterm.getNet())
        if len(loads) == 1 and loads[0].getMTerm().getName() == "D" and \
                loads[0].getInst().getMaster().getName().startswith("sg13g2_sdf"):
            return True
    return False


def check_scan(design, settings, scandef):
    start = len(failures)
    if settings.get("scan_chains") != CHAINS:
        fail(f"flow stitches {settings.get('scan_chains')} chains, specification {CHAINS}")
    chains = []
    current = None
    with open(scandef) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("- "):
                current = {"name": line[2:], "start": None, "stop": None, "elements": []}
                chains.append(current)
            elif line.startswith("+ START PIN"):
                current["start"] = line.split()[3]
            elif line.startswith("+ STOP PIN"):
                current["stop"] = line.split()[3]
            elif current is not None and "( IN" in line:
                match = re.match(r"(\S+) \( IN (\S+) \) \( OUT (\S+) \)", line)
                name = match.group(1).replace("\\", "")
                current["elements"].append((name, match.group(2), match.group(3)))
    if len(chains) != CHAINS:
        fail(f"{len(chains)} scan chains, expected {CHAINS}")
        return

    flops = {i.getName().replace("\\", ""): i for i in design.cells if i.getMaster().getName().startswith("sg13g2_sdf")}
    plain = [i.getName() for i in design.cells if re.match(r"sg13g2_df", i.getMaster().getName())]
    if plain:
        fail(f"{len(plain)} flops were not swapped to scan flops, first {plain[0]}")
    by_name = {i.getName().replace("\\", ""): i for i in design.insts}
    listed = {}
    lengths = []
    for index, chain in enumerate(chains):
        count = 0
        previous = design.block.findBTerm(chain["start"])
        previous_net = previous.getNet() if previous else None
        latch_seen = False
        for position, (name, pin_in, pin_out) in enumerate(chain["elements"]):
            inst = by_name.get(name)
            if inst is None:
                fail(f"{chain['name']} lists {name}, which is not in the design")
                previous_net = None
                continue
            is_latch = inst.getMaster().getName().startswith("sg13g2_dl")
            if is_latch:
                latch_seen = True
                if index != 0:
                    fail(f"{chain['name']} holds a lockup latch; only chain 0 crosses clocks")
            else:
                count += 1
                listed[name] = listed.get(name, 0) + 1
                root = clock_root(inst.findITerm("CLK"))
                want = "host_clk" if index == 0 and not latch_seen else "clk"
                if root != want:
                    fail(f"{chain['name']} element {position} ({name}) is clocked from {root}, expected {want}")
            term = inst.findITerm(pin_in)
            if previous_net is None or term is None or term.getNet() is None or \
                    term.getNet().getId() not in reachable(previous_net):
                fail(f"{chain['name']} is broken at {name}/{pin_in}")
            out = inst.findITerm(pin_out)
            previous_net = out.getNet() if out else None
        stop = design.block.findBTerm(chain["stop"])
        if stop is None or previous_net is None or stop.getNet() is None or \
                stop.getNet().getId() not in reachable(previous_net):
            fail(f"{chain['name']} does not end on {chain['stop']}")
        if index == 0 and not latch_seen:
            fail("chain 0 has no lockup latch between its host clock and clk parts")
        if chain["elements"]:
            last = by_name.get(chain["elements"][-1][0])
            if last is not None and first_stage(last):
                fail(f"{chain['name']} ends on {last.getName()}, the first stage of a synchronizer")
        lengths.append(count)
    missing = [name for name in flops if name not in listed]
    repeated = [name for name, times in listed.items() if times > 1]
    if missing:
        fail(f"{len(missing)} scan flops are in no chain, first {missing[0]}")
    if repeated:
        fail(f"{len(repeated)} flops are in several chains, first {repeated[0]}")
    if max(lengths) - min(lengths) > 1:
        fail(f"chain lengths {lengths} differ by more than one flop")
    if len(failures) == start:
        passed(f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops, host clock head and lockup latch in chain 0")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("settings")
    parser.add_argument("scandef")
    args = parser.parse_args()
    with open(args.settings) as handle:
        settings = json.load(handle)
    design = Design(load(args.design))

    check_outline(design)
    check_utilization(design, settings)
    check_keepout(design, settings)
    check_pins(design)
    check_macros(design, settings)
    check_layers(design, settings)
    check_scan(design, settings, args.scandef)

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: all targets met")


main()
