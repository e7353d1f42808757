#!/usr/bin/env python3
"""Usage: check_floorplan.py PLACED.odb [TECH.tcl]"""

import os
import re
import sys

try:
    import odb
except ImportError:
    # odb exists only inside OpenROAD, so the script runs itself there.
    script = os.path.abspath(__file__)
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", script] + sys.argv[1:])

UTILIZATION = (0.47, 0.55)
CORE_UM = (281.286, 309.420)
MARGIN_UM = 1.080
HALO_UM = 2.0
BUS_SPAN_UM = (100.0, 200.0)
MACRO_ORIENTATIONS = {"R0", "MY"}
CHAIN_CLOCKS = ["core_clk"] * 6 + ["fabric_clk"] * 2
SIGNAL_TOP = "M7"
SUPPLY_LAYERS = {"M8", "M9"}

results = []


def report(item, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def bterm_box(bterm):
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            return box
    return None


# CLOCK OF A FLOP
def clock_port(net, depth=0):
    if depth > 8:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            inputs = [t for t in inst.getITerms() if t.isInputSignal() and t.getNet()]
            clock_inputs = [t for t in inputs if t.getMTerm().getName() in ("CLK", "A")]
            if re.match(r"(ICG|BUF|CKINV|INV)", master) and clock_inputs:
                return clock_port(clock_inputs[0].getNet(), depth + 1)
            return None
    return None


def scan_loads(net, depth=0):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI":
            found.append(iterm)
        elif depth < 6 and inst.getMaster().getName().startswith("BUF"):
            output = inst.findITerm("Y").getNet()
            if output is not None:
                found.extend(scan_loads(output, depth + 1))
    return found


def reaches_port(net, name, depth=0):
    if any(bterm.getName() == name for bterm in net.getBTerms()):
        return True
    if depth > 4:
        return False
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith("BUF"):
            output = inst.findITerm("Y").getNet()
            if output is not None and reaches_port(output, name, depth + 1):
                return True
    return False


def check_outline(block):
    core = block.getCoreArea()
    die = block.getDieArea()
    width = um(core.dx(), block)
    height = um(core.dy(), block)
    margins = [um(core.xMin() - die.xMin(), block), um(core.yMin() - die.yMin(), block),
               um(die.xMax() - core.xMax(), block), um(die.yMax() - core.yMax(), block)]
    fixed = (abs(width - CORE_UM[0]) < 1e-3 and abs(height - CORE_UM[1]) < 1e-3
             and all(abs(margin - MARGIN_UM) < 1e-3 for margin in margins))
    report("outline", fixed,
           f"core {width:.3f} x {height:.3f} um, die {um(die.dx(), block):.3f} x {um(die.dy(), block):.3f} um, "
           f"fixed core {CORE_UM[0]:.3f} x {CORE_UM[1]:.3f} um with a {MARGIN_UM:.3f} um margin")

    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(master.getWidth(), block) * um(master.getHeight(), block)
        if master.isBlock():
            macros += area
        elif master.getType() not in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
            cells += area
    utilization = (cells + macros) / (width * height)
    report("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
           f"{100 * utilization:.1f}% ({cells:.0f} um2 cells, {macros:.0f} um2 macros), "
           f"window {100 * UTILIZATION[0]:.0f} to {100 * UTILIZATION[1]:.0f}%")


def check_macros(block):
    grid_x = 54
    grid_y = 270
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report("macro count", len(macros) == 13, f"{len(macros)} macros")

    wrong = []
    off_grid = []
    for inst in macros:
        if inst.getOrient() not in MACRO_ORIENTATIONS:
            wrong.append(f"{inst.getName()} {inst.getOrient()}")
        box = inst.getBBox()
        if (box.xMin() - core.xMin()) % grid_x or (box.yMin() - core.yMin()) % grid_y:
            off_grid.append(inst.getName())
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            wrong.append(f"{inst.getName()} is {inst.getPlacementStatus()}")
    report("macro orientation", not wrong,
           "every macro R0 or MY and fixed" if not wrong else "; ".join(wrong[:5]))
    report("macro grid", not off_grid,
           "every macro on the site and row grid" if not off_grid else ", ".join(off_grid[:5]))

    missing = []
    rows = [row.getBBox() for row in block.getRows()]
    for inst in macros:
        halo = inst.getHalo()
        if halo is None or min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) < HALO_UM * block.getDbUnitsPerMicron():
            missing.append(f"{inst.getName()} has no {HALO_UM} um halo")
            continue
        box = inst.getBBox()
        x1 = box.xMin() - halo.xMin()
        y1 = box.yMin() - halo.yMin()
        x2 = box.xMax() + halo.xMax()
        y2 = box.yMax() + halo.yMax()
        for row in rows:
            if row.xMin() < x2 and row.xMax() > x1 and row.yMin() < y2 and row.yMax() > y1:
                missing.append(f"a row enters the keep-out of {inst.getName()}")
                break
    report("keep-outs", not missing,
           f"{len(macros)} halos of {HALO_UM} um or more, no row inside" if not missing else "; ".join(missing[:5]))


def check_pins(block):
    die = block.getDieArea()
    west_wrong = []
    north = {}
    south = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = bterm_box(bterm)
        if box is None:
            west_wrong.append(f"{name} unplaced")
            continue
        match = re.fullmatch(r"bus_(in|out)\[(\d+)\]", name)
        if match:
            side = north if match.group(1) == "in" else south
            edge = box.yMax() == die.yMax() if side is north else box.yMin() == die.yMin()
            side[int(match.group(2))] = ((box.xMin() + box.xMax()) / 2, edge)
        elif box.xMin() != die.xMin():
            west_wrong.append(name)
    report("west pins", not west_wrong,
           "streams, AXI4-Lite, clocks, reset and scan on the west edge" if not west_wrong
           else f"{len(west_wrong)} off the west edge: {', '.join(west_wrong[:5])}")

    problems = []
    if not north or sorted(north) != sorted(south):
        problems.append(f"{len(north)} bus_in and {len(south)} bus_out bits")
    span = (BUS_SPAN_UM[0] * block.getDbUnitsPerMicron(), BUS_SPAN_UM[1] * block.getDbUnitsPerMicron())
    previous = None
    for bit in sorted(north):
        x_in, on_north = north[bit]
        x_out, on_south = south.get(bit, (None, False))
        if not on_north:
            problems.append(f"bus_in[{bit}] off the north edge")
        if not on_south:
            problems.append(f"bus_out[{bit}] off the south edge")
        if x_out != x_in:
            problems.append(f"bit {bit} in and out at different x")
        if not span[0] <= x_in <= span[1]:
            problems.append(f"bit {bit} outside {BUS_SPAN_UM[0]:.0f} to {BUS_SPAN_UM[1]:.0f} um")
        if previous is not None and x_in <= previous:
            problems.append(f"bit {bit} out of order")
        previous = x_in
    report("bus pins", not problems,
           f"{len(north)} bits north and south at equal x, in bit order" if not problems
           else "; ".join(problems[:5]))


def check_chains(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    seen = set()
    problems = []
    lengths = []
    for index, clock in enumerate(CHAIN_CLOCKS):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        scan_out = block.findBTerm(f"scan_out[{index}]")
        if scan_in is None or scan_out is None or scan_in.getNet() is None:
            problems.append(f"chain {index} has no scan ports")
            lengths.append(0)
            continue
        net = scan_in.getNet()
        length = 0
        last = None
        while True:
            loads = scan_loads(net)
            if len(loads) != 1:
                break
            flop = loads[0].getInst()
            if flop.getName() in seen:
                problems.append(f"chain {index} loops at {flop.getName()}")
                break
            seen.add(flop.getName())
            port = clock_port(flop.findITerm("CLK").getNet())
            if port != clock:
                problems.append(f"chain {index} holds {flop.getName()} on {port}")
            length += 1
            last = flop
            net = flop.findITerm("QN").getNet()
        lengths.append(length)
        if length == 0:
            problems.append(f"chain {index} is not stitched")
        elif not reaches_port(net, f"scan_out[{index}]"):
            problems.append(f"chain {index} does not end on scan_out[{index}]")
        if last is not None and "reset_sync" in last.getName():
            problems.append(f"chain {index} ends on a synchronizer")
    unchained = len(flops) - len(seen)
    if unchained:
        problems.append(f"{unchained} scan flops in no chain")
    report("scan chains", not problems,
           f"8 chains, lengths {lengths}, six on core_clk and two on fabric_clk" if not problems
           else "; ".join(problems[:5]))


def check_layers(block, tech_file):
    tech = block.getDataBase().getTech()
    top = tech.findLayer(SIGNAL_TOP).getRoutingLevel()
    problems = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                problems.append(f"{net.getName()} on {layer.getName()}")
                break
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                supply = bterm.getSigType() in ("POWER", "GROUND")
                if supply and layer.getName() not in SUPPLY_LAYERS:
                    problems.append(f"supply pin {bterm.getName()} on {layer.getName()}")
                if not supply and layer.getRoutingLevel() > top:
                    problems.append(f"pin {bterm.getName()} on {layer.getName()}")
    settings = {}
    if os.path.exists(tech_file):
        with open(tech_file) as stream:
            for line in stream:
                match = re.match(r"set ::tech_(\w+)_layers \{(\S+) (\S+)\}", line)
                if match:
                    settings[match.group(1)] = (match.group(2), match.group(3))
    else:
        problems.append(f"no flow settings at {tech_file}")
    for kind in ("signal", "clock"):
        if kind not in settings or settings[kind][1] != SIGNAL_TOP:
            problems.append(f"flow routes {kind} nets to {settings.get(kind, ('?', '?'))[1]}")
    report("routing layers", not problems,
           f"signals and clocks M1 to {SIGNAL_TOP}, supply pins on M8 and M9 only" if not problems
           else "; ".join(problems[:5]))


def main():
    if len(sys.argv) < 2:
        print(__doc__.strip())
        return 2
    path = sys.argv[1]
    tech_file = sys.argv[2] if len(sys.argv) > 2 else os.path.join(os.path.dirname(path), "tech", "tech.tcl")
    if not os.path.exists(path):
        print(f"FAIL database: {path} does not exist")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    check_outline(block)
    check_macros(block)
    check_pins(block)
    check_chains(block)
    check_layers(block, tech_file)
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
