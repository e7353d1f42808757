#!/usr/bin/env python3
"""Usage:
  check_views.py gds FILE.gds TOP
  check_views.py lef FILE.lef NETLIST.v
  check_views.py liberty FILE.lib NETLIST.v CORNER MODEL.sdc CONFIG.toml
  check_views.py netlist LOGICAL.v PHYSICAL.v
  check_views.py spef FILE.spef TOP
  check_views.py sdc FILE.sdc
  check_views.py same WRITTEN_A.sdc WRITTEN_B.sdc [--any-reference]
  check_views.py --self-test"""

import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib
from collections import Counter

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "cases", "views")
PHYSICAL_MASTERS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SUPPLIES = {"VDD": ("POWER", "M9"), "VSS": ("GROUND", "M9")}
SUPPLY_VOLTS = {"SS": 0.63, "TT": 0.70, "FF": 0.77}
CLOCK_PORTS = ["core_clk", "fabric_clk"]
SAMPLE_OUTPUT = "in_ready"
SAMPLE_LOAD_FF = 5.76
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


class Failed(Exception):
    pass


def fail(message):
    raise Failed(message)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    if os.path.getsize(path) == 0:
        fail(f"{path} is empty")
    with open(path, errors="replace") as stream:
        return stream.read()


# NETLIST
def netlist(path):
    """Ports as bits, instance count by master."""
    ports = {}
    masters = Counter()
    module = None
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    with open(path, errors="replace") as stream:
        for line in stream:
            if module is None:
                found = re.match(r"^module (\S+) ?\(", line)
                if found:
                    module = found.group(1)
                continue
            declared = re.match(r"^ (input|output|inout) (?:\[(\d+):(\d+)\] )?(\S+);", line)
            if declared:
                kind, high, low, name = declared.groups()
                if high is None:
                    ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = kind
                continue
            instance = re.match(r"^ ([A-Za-z_]\w*) (\\\S+|\S+)\s*\(", line)
            if instance and instance.group(1) not in KEYWORDS:
                masters[instance.group(1)] += 1
    if module is None:
        fail(f"{path} has no module")
    if not ports:
        fail(f"{path} declares no port")
    if not masters:
        fail(f"{path} has no instance")
    return module, ports, masters


def check_netlist(logical, physical):
    module, ports, masters = netlist(logical)
    physical_module, physical_ports, physical_masters = netlist(physical)
    if physical_module != module:
        fail(f"the physical netlist is of {physical_module}, the logical of {module}")
    filler = {name: count for name, count in masters.items() if PHYSICAL_MASTERS.match(name)}
    if filler:
        fail(f"the logical netlist holds physical cells {filler}")
    added = {name: count for name, count in physical_masters.items() if PHYSICAL_MASTERS.match(name)}
    if not any(name.startswith("FILLER") for name in added) or not any(name.startswith("TAPCELL") for name in added):
        fail("the physical netlist lacks fill or taps")
    logic = sum(physical_masters.values()) - sum(added.values())
    if logic != sum(masters.values()):
        fail(f"the physical netlist has {logic} logic instances, the logical {sum(masters.values())}")
    missing = set(ports) - set(physical_ports)
    if missing:
        fail(f"the physical netlist lacks ports {sorted(missing)[:5]}")
    return (f"{module}: {len(ports)} port bits, {sum(masters.values())} instances; physical netlist "
            f"adds {sum(added.values())} ({', '.join(f'{name} {count}' for name, count in sorted(added.items()))})")


# LEF
def check_lef(path, netlist_path):
    text = read_text(path)
    module, ports, _ = netlist(netlist_path)
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.MULTILINE | re.DOTALL)
    if not macro or macro.group(1) != module:
        fail(f"{path} has no MACRO {module}")
    body = macro.group(2)
    if not re.search(r"^\s*CLASS BLOCK ;", body, re.MULTILINE):
        fail(f"{module} is not CLASS BLOCK")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.MULTILINE)
    if not size:
        fail(f"{module} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    pins = {}
    for found in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.MULTILINE | re.DOTALL):
        name, pin = found.groups()
        use = re.search(r"USE (\w+) ;", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            layer_line = re.match(r"^\s*LAYER (\S+) ;", line)
            if layer_line:
                layer = layer_line.group(1)
            rect = re.match(r"^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if rect:
                shapes.append((layer, *map(float, rect.groups())))
        pins[name] = (use.group(1) if use else None, shapes)

    expected = set(ports) | set(SUPPLIES)
    if set(pins) != expected:
        extra, missing = sorted(set(pins) - expected), sorted(expected - set(pins))
        fail(f"LEF pins differ from the netlist's ports: {len(missing)} missing {missing[:3]}, {len(extra)} extra {extra[:3]}")

    edges = Counter()
    for name, (use, shapes) in pins.items():
        if not shapes:
            fail(f"pin {name} has no shape")
        if name in SUPPLIES:
            want_use, want_layer = SUPPLIES[name]
            if use != want_use or {shape[0] for shape in shapes} != {want_layer}:
                fail(f"{name} is USE {use} on {sorted({shape[0] for shape in shapes})}, not {want_use} on {want_layer}")
            continue
        layer, x0, y0, x1, y1 = shapes[0]
        tolerance = 0.001
        side = ("west" if x0 <= tolerance else "east" if abs(x1 - width) <= tolerance else
                "south" if y0 <= tolerance else "north" if abs(y1 - height) <= tolerance else None)
        if side is None:
            fail(f"pin {name} lies on no edge")
        edges[(side, layer)] += 1

    obstruction = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.MULTILINE | re.DOTALL)
    if not obstruction:
        fail(f"{module} has no obstruction")
    covered = set()
    layer = None
    for line in obstruction.group(1).splitlines():
        layer_line = re.match(r"^\s*LAYER (\S+) ;", line)
        if layer_line:
            layer = layer_line.group(1)
        rect = re.match(r"^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if rect:
            x0, y0, x1, y1 = map(float, rect.groups())
            if x0 <= 0 and y0 <= 0 and x1 >= width - 0.001 and y1 >= height - 0.001:
                covered.add(layer)
    routing = [f"M{level}" for level in range(1, 10)]
    open_layers = [layer for layer in routing if layer not in covered]
    if open_layers:
        fail(f"the obstruction leaves {open_layers} open over part of the outline")

    supplies = ", ".join(f"{name} {len(pins[name][1])} on M9" for name in SUPPLIES)
    sides = ", ".join(f"{side} {layer} {count}" for (side, layer), count in sorted(edges.items()))
    return f"{module} {width} x {height} um, {len(pins)} pins ({sides}; {supplies}), obstruction M1 to M9"


# LIBERTY
def untimed_allowed(sdc_path, config_path):
    """Ports that may have no arc: held by case analysis, or listed as unread or constant."""
    allowed = {}
    for name in re.findall(r"^set_case_analysis \S+ \[get_ports (\S+)\]", read_text(sdc_path), re.MULTILINE):
        allowed[name] = "case analysis"
    with open(config_path, "rb") as stream:
        config = tomllib.load(stream)
    for entry in config.get("allow", []):
        if entry.get("what") in ("unread_input", "constant_output"):
            for name in entry.get("names", []):
                allowed[name] = entry["what"].replace("_", " ")
    return allowed


def check_liberty(path, netlist_path, corner, sdc_path, config_path):
    text = read_text(path)
    module, ports, _ = netlist(netlist_path)
    allowed = untimed_allowed(sdc_path, config_path)
    library = re.match(r"\s*library \((\S+)\)", text)
    if not library or library.group(1) != f"{module}_{corner}":
        fail(f"{path} is not library {module}_{corner}")
    voltage = re.search(r"nom_voltage\s*:\s*(\S+);", text)
    if not voltage or abs(float(voltage.group(1)) - SUPPLY_VOLTS[corner]) > 1e-6:
        fail(f"{path} has nominal voltage {voltage.group(1) if voltage else 'none'}, not the {corner} corner's {SUPPLY_VOLTS[corner]}")
    cell = re.search(r"^\s*cell \(\"?([^\s\")]+)\"?\)", text, re.MULTILINE)
    if not cell or cell.group(1) != module:
        fail(f"{path} has no cell {module}")

    pins = {}
    starts = [(found.start(), found.group(1)) for found in re.finditer(r'pin\("([^"]+)"\)', text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        block = text[start:end]
        direction = re.search(r"direction : (\w+);", block)
        arcs = re.findall(r"timing_type : (\w+);", block)
        related = re.findall(r'related_pin : "([^"]+)";', block)
        pins[name] = (direction.group(1) if direction else None, arcs, related, block, "clock : true;" in block)

    missing = sorted(set(ports) - set(pins))
    if missing:
        fail(f"{len(missing)} ports have no pin in the model, first {missing[0]}")
    for name, kind in ports.items():
        if pins[name][0] != kind:
            fail(f"pin {name} is {pins[name][0]} in the model and {kind} in the netlist")

    numbers = re.findall(r'values\("([^"]*)"\)', text)
    for row in numbers:
        for value in row.split(","):
            if not math.isfinite(float(value)):
                fail(f"{path} holds a value that is not finite")

    arcs = Counter()
    for name, (_, kinds, _, _, _) in pins.items():
        arcs.update(kinds)
    for clock in CLOCK_PORTS:
        direction, kinds, _, _, is_clock = pins[clock]
        if not is_clock or "min_clock_tree_path" not in kinds or "max_clock_tree_path" not in kinds:
            fail(f"clock pin {clock} lacks its clock flag or its clock tree arcs")
    outputs = [name for name, kind in ports.items() if kind == "output"]
    timed_outputs = [name for name in outputs if "rising_edge" in pins[name][1]]
    inputs = [name for name, kind in ports.items() if kind == "input" and name not in CLOCK_PORTS]
    timed_inputs = [name for name in inputs if "setup_rising" in pins[name][1]]
    if not timed_outputs or not timed_inputs:
        fail(f"{path} has {len(timed_outputs)} timed outputs and {len(timed_inputs)} timed inputs")
    untimed = [name for name in outputs + inputs if name not in timed_outputs + timed_inputs]
    unexplained = [name for name in untimed if name not in allowed]
    if unexplained:
        fail(f"{len(unexplained)} ports have no arc and no reason, first {', '.join(unexplained[:4])}")
    reasons = Counter(allowed[name] for name in untimed)

    sample = pins.get(SAMPLE_OUTPUT)
    if not sample or "rising_edge" not in sample[1]:
        fail(f"{SAMPLE_OUTPUT} has no clock-to-output arc")
    table = re.search(r'cell_rise\(\w+\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\);', sample[3])
    if not table:
        fail(f"{SAMPLE_OUTPUT} has no cell_rise table")
    loads = [float(value) for value in table.group(1).split(",")]
    delays = [float(value) for value in table.group(2).split(",")]
    if SAMPLE_LOAD_FF not in loads:
        fail(f"{SAMPLE_OUTPUT}'s table has no {SAMPLE_LOAD_FF} fF point")
    delay = delays[loads.index(SAMPLE_LOAD_FF)]
    latency = re.search(r'max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"\)', pins["core_clk"][3])

    kinds = ", ".join(f"{kind} {count}" for kind, count in sorted(arcs.items()))
    return (f"{library.group(1)} at {voltage.group(1)} V: {sum(arcs.values())} arcs ({kinds}); "
            f"{len(timed_outputs)} of {len(outputs)} outputs and {len(timed_inputs)} of {len(inputs)} data inputs timed, "
            f"the rest by {', '.join(f'{reason} {count}' for reason, count in sorted(reasons.items())) or 'none'}; "
            f"{SAMPLE_OUTPUT} clock-to-output {delay:.1f} ps at {SAMPLE_LOAD_FF} fF, "
            f"core_clk tree {float(latency.group(1)) if latency else float('nan'):.1f} ps late rise")


# SPEF
def check_spef(path, top):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    nets = ends = 0
    design = None
    last = ""
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                nets += 1
            elif line.startswith("*END"):
                ends += 1
            elif design is None and line.startswith("*DESIGN"):
                design = line.split('"')[1] if '"' in line else None
            if line.strip():
                last = line.strip()
    if design != top:
        fail(f"{path} is of design {design}, not {top}")
    if nets == 0:
        fail(f"{path} has no net")
    if nets != ends or last != "*END":
        fail(f"{path} is cut short: {nets} nets, {ends} ends, last line {last[:40]!r}")
    return f"{design}: {nets} nets, {os.path.getsize(path) / 1e6:.1f} MB"


# SDC
EXCEPTIONS = re.compile(r"^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_case_analysis|"
                        r"set_clock_groups|set_disable_timing|create_generated_clock)\b")


def check_sdc(path):
    text = read_text(path)
    lines = text.splitlines()
    outside = re.sub(r"\[get_pins \{[^}]*\}\]", "", text)
    for pattern, what in [(r"\$", "a variable"), (r"::", "a namespace"), (r"^\s*source\s", "a sourced file"),
                          (r"-filter", "a filter"), (r"at_mean_arrival|mean_clock_arrival", "the sign-off helper"),
                          (r"/opt/|/usr/|/var/|/work/|/home/", "an installed path"), (r"\benv\(", "the environment")]:
        found = re.search(pattern, outside, re.MULTILINE)
        if found:
            fail(f"{path} uses {what}: {found.group(0)!r}")
    if not re.search(r"^create_clock ", text, re.MULTILINE):
        fail(f"{path} creates no clock")
    for index, line in enumerate(lines):
        if EXCEPTIONS.match(line):
            above = index - 1
            reason = False
            while above >= 0 and lines[above].strip():
                if lines[above].startswith("#") and not re.match(r"^# [A-Z0-9][A-Z0-9 ,/-]*$", lines[above]):
                    reason = True
                    break
                above -= 1
            if not reason:
                fail(f"{path} line {index + 1} has no written reason: {line[:60]}")
    budgets = len(re.findall(r"^set_(input|output)_delay ", text, re.MULTILINE))
    if budgets == 0:
        fail(f"{path} sets no port budget")
    clocks = re.findall(r"^create_(?:generated_)?clock -name (\S+)", text, re.MULTILINE)
    return f"{len(lines)} lines, clocks {', '.join(clocks)}, {budgets} port delay commands"


def written_lines(path, any_reference):
    lines = []
    for line in read_text(path).replace("\\\n", " ").splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        if any_reference:
            line = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", "-reference_pin REFERENCE", line)
        lines.append(re.sub(r"\s+", " ", line.strip()))
    return lines


def check_same(first, second, any_reference):
    # write_sdc dumps the constraints as held, with no command that overrides
    # another, but lists some (the derates on library cells) in hash order,
    # so the commands are compared as sets.
    one, two = Counter(written_lines(first, any_reference)), Counter(written_lines(second, any_reference))
    only_first, only_second = one - two, two - one
    if only_first or only_second:
        left = next(iter(only_first), "")
        right = next(iter(only_second), "")
        fail(f"the SDCs differ in {sum(only_first.values())} and {sum(only_second.values())} commands, "
             f"first {left[:100]!r} against {right[:100]!r}")
    return f"{sum(one.values())} commands alike" + (", reference registers aside" if any_reference else "")


def check_gds(path, top):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        fail(f"{path} has top cells {tops[:5]}, not {top} alone")
    cell = layout.cell(top)
    box = cell.dbbox()
    if box.empty() or box.width() <= 0:
        fail(f"{top} is empty")
    placed = sum(1 for _ in cell.each_inst())
    return f"{top} {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells, {placed} placed in the top"


def run(arguments):
    kind = arguments[0] if arguments else ""
    rest = [argument for argument in arguments[1:] if not argument.startswith("--")]
    shapes = {"gds": 2, "lef": 2, "liberty": 5, "netlist": 2, "spef": 2, "sdc": 1, "same": 2}
    if kind not in shapes or len(rest) != shapes[kind]:
        print(__doc__.strip())
        return 2
    try:
        if kind == "gds":
            detail = check_gds(*rest)
        elif kind == "lef":
            detail = check_lef(*rest)
        elif kind == "liberty":
            detail = check_liberty(*rest)
        elif kind == "netlist":
            detail = check_netlist(*rest)
        elif kind == "spef":
            detail = check_spef(*rest)
        elif kind == "sdc":
            detail = check_sdc(*rest)
        else:
            detail = check_same(*rest, "--any-reference" in arguments)
    except (Failed, OSError, ValueError, RuntimeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL views {kind} {rest[0]}: {error}")
        return 1
    print(f"PASS views {kind} {rest[0]}: {detail}")
    return 0


# SELF-TEST
# The cases in tests/cases/views pass, and each bad case is one edited copy
# that must fail with the reason given.
def edit(name, old, new, count=1):
    def apply(folder):
        path = os.path.join(folder, name)
        with open(path) as stream:
            text = stream.read()
        if old not in text:
            raise RuntimeError(f"self-test case {name} lacks {old!r}")
        with open(path, "w") as stream:
            stream.write(text.replace(old, new, count))
    return apply


def empty(name):
    def apply(folder):
        open(os.path.join(folder, name), "w").close()
    return apply


def make_gds(folder, top_names):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    child = layout.create_cell("TAPCELL_ASAP7_75t_L")
    child.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 54, 270))
    for name in top_names:
        top = layout.create_cell(name)
        top.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 20000, 22000))
        top.insert(db.CellInstArray(child.cell_index(), db.Trans(1000, 1000)))
    layout.write(os.path.join(folder, "good.gds"))


GOOD = [
    ["netlist", "good.v", "good_physical.v"],
    ["lef", "good.lef", "good.v"],
    ["liberty", "good_SS.lib", "good.v", "SS", "good.sdc", "good.toml"],
    ["spef", "good.spef", "good"],
    ["sdc", "good.sdc"],
    ["same", "written_a.sdc", "written_a.sdc"],
    ["same", "written_a.sdc", "written_b.sdc", "--any-reference"],
    ["gds", "good.gds", "good"],
]

BAD = [
    ("netlist with fill", ["netlist", "good.v", "good_physical.v"],
     edit("good.v", " BUFx2_ASAP7_75t_L u_buffer", " FILLER_ASAP7_75t_L u_buffer"), "physical cells"),
    ("physical netlist without taps", ["netlist", "good.v", "good_physical.v"],
     edit("good_physical.v", "TAPCELL_ASAP7_75t_L", "FILLERxp5_ASAP7_75t_L"), "lacks fill or taps"),
    ("empty netlist", ["netlist", "good.v", "good_physical.v"], empty("good.v"), "missing or empty"),
    ("LEF without power pin on M9", ["lef", "good.lef", "good.v"],
     edit("good.lef", "  PIN VDD\n    DIRECTION INOUT ;\n    USE POWER ;\n    PORT\n      LAYER M9 ;",
          "  PIN VDD\n    DIRECTION INOUT ;\n    USE POWER ;\n    PORT\n      LAYER M8 ;"), "not POWER on M9"),
    ("LEF missing a pin", ["lef", "good.lef", "good.v"],
     edit("good.lef", "  PIN data_out\n", "  PIN data_gone\n"), "differ from the netlist"),
    ("LEF obstruction short of the outline", ["lef", "good.lef", "good.v"],
     edit("good.lef", "    LAYER M4 ;\n     RECT  0 0 20 22 ;", "    LAYER M4 ;\n     RECT  0 0 18.92 22 ;"), "open over part"),
    ("empty LEF", ["lef", "good.lef", "good.v"], empty("good.lef"), "is empty"),
    ("Liberty of another corner", ["liberty", "good_SS.lib", "good.v", "SS", "good.sdc", "good.toml"],
     edit("good_SS.lib", "nom_voltage                    : 0.63;", "nom_voltage                    : 0.77;"), "nominal voltage"),
    ("Liberty without clock tree arcs", ["liberty", "good_SS.lib", "good.v", "SS", "good.sdc", "good.toml"],
     edit("good_SS.lib", "max_clock_tree_path", "combinational"), "clock tree arcs"),
    ("Liberty without setup arcs", ["liberty", "good_SS.lib", "good.v", "SS", "good.sdc", "good.toml"],
     edit("good_SS.lib", "setup_rising", "hold_rising", -1), "timed inputs"),
    ("Liberty with an output left untimed", ["liberty", "good_SS.lib", "good.v", "SS", "good.sdc", "good.toml"],
     edit("good_SS.lib", 'related_pin : "fabric_clk";\n        timing_type : rising_edge;', 'related_pin : "fabric_clk";\n        timing_type : none;'),
     "no arc and no reason"),
    ("empty Liberty", ["liberty", "good_SS.lib", "good.v", "SS", "good.sdc", "good.toml"], empty("good_SS.lib"), "is empty"),
    ("SPEF cut short", ["spef", "good.spef", "good"], edit("good.spef", "*END\n\n*D_NET *4", "\n*D_NET *4"), "cut short"),
    ("SPEF of another design", ["spef", "good.spef", "good"], edit("good.spef", '*DESIGN "good"', '*DESIGN "other"'), "not good"),
    ("SDC with an environment variable", ["sdc", "good.sdc"],
     edit("good.sdc", "-period 1250", "-period $::env(PERIOD)"), "variable"),
    ("SDC sourcing a flow file", ["sdc", "good.sdc"],
     edit("good.sdc", "# DRIVERS", "source /opt/signoff/sdc.tcl\n# DRIVERS"), "sourced file"),
    ("SDC exception without reason", ["sdc", "good.sdc"],
     edit("good.sdc", "# The synchronizer samples the pin at any phase, so it has no hold check.\n", ""), "no written reason"),
    ("SDCs that differ", ["same", "written_a.sdc", "written_b.sdc"], lambda folder: None, "SDCs differ"),
    ("GDS with two top cells", ["gds", "good.gds", "good"], lambda folder: make_gds(folder, ["good", "stray"]), "top cells"),
    ("empty GDS", ["gds", "good.gds", "good"], empty("good.gds"), "missing or empty"),
]


def self_test():
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        def fresh():
            for name in os.listdir(folder):
                os.remove(os.path.join(folder, name))
            for name in os.listdir(CASES):
                shutil.copy(os.path.join(CASES, name), folder)
            make_gds(folder, ["good"])

        def case(arguments):
            command = [sys.executable, os.path.abspath(__file__)] + [
                os.path.join(folder, argument) if "." in argument else argument
                for argument in arguments]
            result = subprocess.run(command, capture_output=True, text=True)
            return result.returncode, result.stdout.strip()

        fresh()
        for arguments in GOOD:
            status, output = case(arguments)
            print(f"case good {arguments[0]}: exit {status}, {output}")
            if status != 0:
                failures.append(f"good {arguments[0]}")

        for name, arguments, change, reason in BAD:
            fresh()
            change(folder)
            status, output = case(arguments)
            print(f"case {name}: exit {status}, {output}")
            if status != 1 or reason not in output:
                failures.append(name)

    total = len(GOOD) + len(BAD)
    print(f"self test {'FAIL' if failures else 'PASS'}: {total - len(failures)} of {total} cases as expected"
          + (f", missed: {', '.join(failures)}" if failures else ""))
    return 1 if failures else 0


def main():
    if sys.argv[1:] == ["--self-test"]:
        return self_test()
    return run(sys.argv[1:])


if __name__ == "__main__":
    sys.exit(main())
