#!/usr/bin/env python3
"""Usage: trace_summary.py paths STA.tsv COUNT PATHS.txt
       trace_summary.py summary TRACE_DIR [COUNT [OUT.tsv]]
       trace_summary.py case TRACE_DIR CASE_DIR
       trace_summary.py --self-test"""

import math
import os
import re
import statistics
import sys

STAGES = ("placement", "cts", "global_route")
TRACES = STAGES + ("signoff",)
TOLERANCE_PS = 0.05
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "cases", "stage_trace")

# Contribution of each component to the slack, in the order of the tables.
# A path's slack is the capture edge less the launch edge plus the sum of
# these terms.
COMPONENTS = (
    ("launch", "launch clock latency", -1),
    ("capture", "capture clock latency", +1),
    ("cell", "cell delay", -1),
    ("slew", "cell delay from input slew", -1),
    ("wire", "wire delay", -1),
    ("setup", "setup time", -1),
    ("external", "port delay", -1),
    ("derate", "derates", +1),
    ("uncertainty", "uncertainty", -1),
    ("crpr", "CRPR", +1),
)


class TraceError(Exception):
    pass


def read_lines(path, what):
    if not os.path.isfile(path):
        raise TraceError(f"{what} {path} does not exist")
    with open(path) as stream:
        lines = stream.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    return lines


# SIGN-OFF PATHS
def worst_paths(facts, count):
    setup = []
    ended = False
    for index, line in enumerate(read_lines(facts, "sign-off facts"), 1):
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] != "slack" or fields[1] != "max":
            continue
        if len(fields) != 7:
            raise TraceError(f"{facts}:{index}: unparsed slack line {line[:80]!r}")
        try:
            slack = 1000.0 * float(fields[4])
        except ValueError:
            raise TraceError(f"{facts}:{index}: slack {fields[4]!r} is not a number")
        setup.append((slack, fields[5], fields[6]))
    if not ended:
        raise TraceError(f"{facts} has no end line, so it is cut short")
    if len(setup) < count:
        raise TraceError(f"{facts} has {len(setup)} setup endpoints, fewer than {count}")
    setup.sort()
    return setup[:count]


# PATH REPORTS
# The report is read by its columns: each number belongs to the header
# word whose right end it shares, and what follows the numbers is the
# description.
NUMBER = re.compile(r"-?\d+\.\d+")


def report_points(lines, where):
    header = next((line for line in lines if line.strip().startswith("Cap")), None)
    if header is None:
        raise TraceError(f"{where}: no column header in the report")
    columns = {}
    for match in re.finditer(r"\S+", header):
        columns[match.group()] = match.end()
    for name in ("Cap", "Slew", "Delay", "Time", "Description"):
        if name not in columns:
            raise TraceError(f"{where}: no {name} column in the report")
    description_start = columns["Description"] - len("Description")
    points = []
    for line in lines[lines.index(header) + 2:]:
        if line.startswith("-----"):
            break
        if not line.strip():
            continue
        values = {}
        rest = line
        for match in NUMBER.finditer(line[:description_start + 2]):
            end = match.end()
            name = min(("Cap", "Slew", "Delay", "Time"), key=lambda column: abs(columns[column] - end))
            if abs(columns[name] - end) > 1:
                raise TraceError(f"{where}: number out of its column in {line!r}")
            values[name] = float(match.group())
            rest = line[end:]
        text = rest.strip()
        edge = ""
        if text[:2] in ("^ ", "v "):
            edge, text = text[0], text[2:]
        points.append({"text": text, "edge": edge, "pin": text.split(" ")[0] if edge else "",
                       "cap": values.get("Cap"), "slew": values.get("Slew"),
                       "delay": values.get("Delay"), "time": values.get("Time")})
    return points


def components(lines, startpoint, reported_slack, where):
    points = report_points(lines, where)
    texts = [point["text"] for point in points]
    try:
        arrival_at = texts.index("data arrival time")
        required_at = texts.index("data required time")
    except ValueError:
        raise TraceError(f"{where}: no data arrival or required time")
    launch_points = points[:arrival_at]
    capture_points = points[arrival_at + 1:required_at + 1]
    if not launch_points or not launch_points[0]["text"].startswith("clock "):
        raise TraceError(f"{where}: the launch clock edge is not the first line")
    if not capture_points or not capture_points[0]["text"].startswith("clock "):
        raise TraceError(f"{where}: the capture clock edge does not follow the arrival")

    start = next((index for index, point in enumerate(launch_points)
                  if point["pin"] == startpoint or point["text"] in (f"{startpoint} (in)",)), None)
    if start is None:
        raise TraceError(f"{where}: startpoint {startpoint} is not on the path")
    result = {name: 0.0 for name, _, _ in COMPONENTS}
    result["launch_edge"] = launch_points[0]["time"]
    result["capture_edge"] = capture_points[0]["time"]
    for point in launch_points[1:start]:
        if point["text"] == "input external delay":
            result["external"] += point["delay"]
        elif point["delay"] is not None:
            result["launch"] += point["delay"]
    nets = []
    for point in launch_points[start:]:
        if point["delay"] is None:
            raise TraceError(f"{where}: no delay on {point['text']!r}")
        if point["cap"] is not None:
            result["cell"] += point["delay"]
            nets.append(point)
        else:
            result["wire"] += point["delay"]
    for point in capture_points[1:-1]:
        if point["text"] == "clock uncertainty":
            result["uncertainty"] -= point["delay"]
        elif point["text"] == "clock reconvergence pessimism":
            result["crpr"] += point["delay"]
        elif point["text"] == "library setup time":
            result["setup"] -= point["delay"]
        elif point["text"] == "output external delay":
            result["external"] -= point["delay"]
        elif point["delay"] is not None:
            result["capture"] += point["delay"]
    arrival = points[arrival_at]["time"]
    required = points[required_at]["time"]

    # The parts must add up to the report's own times.
    own_arrival = result["launch_edge"] + result["launch"] + result["cell"] + result["wire"] + \
        sum(point["delay"] for point in launch_points[1:start] if point["text"] == "input external delay")
    own_required = result["capture_edge"] + result["capture"] - result["uncertainty"] + result["crpr"] - \
        result["setup"] + sum(point["delay"] for point in capture_points[1:-1]
                              if point["text"] == "output external delay")
    for name, own, reported in (("arrival", own_arrival, arrival), ("required", own_required, required),
                                ("slack", required - arrival, reported_slack)):
        if abs(own - reported) > TOLERANCE_PS * max(1, len(points) / 10):
            raise TraceError(f"{where}: the parts give {name} {own:.3f}, the report {reported:.3f}")
    result["slack"] = reported_slack
    result["drivers"] = [(point["pin"], point["cap"]) for point in nets]
    result["pins"] = [point["pin"] for point in launch_points[start:]]
    return result


# TRACE FILES
def read_trace(path, stage):
    lines = read_lines(path, f"{stage} trace")
    if not lines or lines[-1] != "end":
        raise TraceError(f"{path} has no end line, so {stage} was not traced to the end")
    paths = {}
    reports = {}
    slews = {}
    lengths = {}
    missing = []
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        kind = fields[0]
        if number == 1 and line.startswith("# "):
            continue
        if kind == "path" and len(fields) == 6:
            paths[(int(fields[1]), fields[2])] = (fields[3], fields[4], float(fields[5]))
        elif kind == "report" and len(fields) >= 3:
            reports.setdefault((int(fields[1]), fields[2]), []).append("\t".join(fields[3:]))
        elif kind in ("missing", "unconstrained") and len(fields) == 5:
            missing.append((int(fields[1]), fields[2], kind, fields[3]))
        elif kind == "slew" and len(fields) == 4:
            slews[fields[1]] = (float(fields[2]), float(fields[3]))
        elif kind == "length" and len(fields) == 4:
            lengths.setdefault(fields[2], []).append(fields[3])
        elif kind == "annotated" and len(fields) == 2:
            pass
        else:
            raise TraceError(f"{path}:{number}: unparsed line {line[:80]!r}")

    traced = {}
    for key, (endpoint, startpoint, slack) in paths.items():
        if key not in reports:
            raise TraceError(f"{path}: path {key[0]} of pass {key[1]} has no report")
        where = f"{path}, path {key[0]} pass {key[1]}"
        traced[key] = components(reports[key], startpoint, slack, where)
        traced[key]["endpoint"] = endpoint
    return traced, missing, slews, lengths


# STAGE COMPONENTS
# In a stage the cell delay is taken at sign-off's slews, and what its
# own slews add to the cell delays and setup time is given apart.
def stage_parts(traced, index, stage):
    derated = traced.get((index, "derated"))
    underated = traced.get((index, "underated"))
    if derated is None or underated is None:
        return None
    parts = {name: underated[name] for name, _, _ in COMPONENTS}
    parts["uncertainty"] = derated["uncertainty"]
    parts["crpr"] = derated["crpr"]
    parts["derate"] = (derated["slack"] - derated["crpr"]) - (underated["slack"] - underated["crpr"])
    parts["slew"] = 0.0
    if stage != "signoff":
        exchanged = traced.get((index, "slews"))
        if exchanged is None:
            return None
        parts["cell"] = exchanged["cell"]
        parts["setup"] = exchanged["setup"]
        parts["slew"] = (underated["cell"] + underated["setup"]) - (exchanged["cell"] + exchanged["setup"])
    parts["edges"] = underated["capture_edge"] - underated["launch_edge"]
    parts["slack"] = derated["slack"]
    total = parts["edges"] + sum(sign * parts[name] for name, _, sign in COMPONENTS)
    if abs(total - parts["slack"]) > 0.2:
        raise TraceError(f"{stage} path {index}: the components give {total:.3f}, the slack is {parts['slack']:.3f}")
    parts["endpoint"] = derated["endpoint"]
    parts["drivers"] = derated["drivers"]
    return parts


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def lengths_of(lines):
    found = {}
    for net, texts in lines.items():
        for text in texts:
            match = re.search(r"wire length: (\d+(?:\.\d+)?)um", text)
            if match:
                found[net] = float(match.group(1))
    return found


def summary(folder, count=None, out_path=None):
    traces = {}
    for stage in TRACES:
        traces[stage] = read_trace(os.path.join(folder, f"{stage}.trace"), stage)
    signoff_traced, signoff_missing, slews, signoff_lengths = traces["signoff"]
    if signoff_missing:
        raise TraceError(f"signoff: {len(signoff_missing)} paths not found, first {signoff_missing[0][3]}")
    traced = len({index for index, _ in signoff_traced})
    if traced == 0:
        raise TraceError("signoff: no path traced")
    count = traced if count is None else count
    if count > traced:
        raise TraceError(f"signoff: {traced} paths traced, {count} asked for")

    parts = {stage: {} for stage in TRACES}
    for stage in TRACES:
        for index in range(count):
            found = stage_parts(traces[stage][0], index, stage)
            if found is None:
                raise TraceError(f"{stage}: path {index} was not traced in every pass")
            parts[stage][index] = found

    signs = {name: sign for name, _, sign in COMPONENTS}
    signs["slack"] = +1
    signs["edges"] = +1

    def difference(stage, index, name):
        return signs[name] * (parts[stage][index][name] - parts["signoff"][index][name])

    print(f"{count} worst sign-off setup paths at SS in func mode, traced at each stage (ps)")
    print()
    print("Mean over the paths, each component as it enters the slack")
    print(f"{'component':<28}" + "".join(f"{stage:>14}" for stage in TRACES))
    for name, label, sign in COMPONENTS + (("edges", "clock edges", +1), ("slack", "slack", +1)):
        values = [statistics.mean(sign * parts[stage][index][name] for index in range(count)) for stage in TRACES]
        print(f"{label:<28}" + "".join(f"{value:>14.1f}" for value in values))

    print()
    print("Stage less sign-off as it enters the slack, positive where the stage is optimistic")
    print(f"{'':<28}" + "".join(f"{stage:>18}" for stage in STAGES))
    print(f"{'component':<28}" + "".join(f"{'p50':>9}{'mean':>9}" for stage in STAGES))
    rows = []
    for name, label, sign in COMPONENTS + (("slack", "slack", +1),):
        cells = ""
        for stage in STAGES:
            differences = [difference(stage, index, name) for index in range(count)]
            cells += f"{percentile(differences, 0.5):>9.1f}{statistics.mean(differences):>9.1f}"
            for index in range(count):
                rows.append((stage, index, parts["signoff"][index]["endpoint"], name,
                             sign * parts[stage][index][name], sign * parts["signoff"][index][name],
                             differences[index]))
        print(f"{label:<28}" + cells)
    slack = [difference("global_route", index, "slack") for index in range(count)]
    print(f"global route slack less sign-off: p95 {percentile(slack, 0.95):.1f}, "
          f"from {min(slack):.1f} to {max(slack):.1f}")

    if count <= 20:
        print()
        print("Each path at global route less sign-off")
        short = [name for name, _, _ in COMPONENTS]
        print(f"{'path':>4}" + "".join(f"{name[:8]:>9}" for name in short) + f"{'slack':>9}  endpoint")
        for index in range(count):
            print(f"{index:>4}" + "".join(f"{difference('global_route', index, name):>9.1f}" for name in short) +
                  f"{difference('global_route', index, 'slack'):>9.1f}  {parts['signoff'][index]['endpoint']}")

    # NETS OF THE PATHS
    # Load on each driver of the sign-off path, pin and wire, against the
    # same pin in the stage where the stage has it, and the global route's
    # length of each net against the routed one.
    print()
    print("Drivers of the sign-off paths: load in the stage over sign-off's, summed over the pins found")
    for stage in STAGES:
        stage_total = 0.0
        signoff_total = 0.0
        pins = 0
        for index in range(count):
            stage_caps = dict(parts[stage][index]["drivers"])
            for pin, cap in parts["signoff"][index]["drivers"]:
                if pin in stage_caps and stage_caps[pin] is not None and cap:
                    stage_total += stage_caps[pin]
                    signoff_total += cap
                    pins += 1
        if pins:
            print(f"{stage:<14}{stage_total / signoff_total:>8.3f} over {pins} pins")
    routed = lengths_of(signoff_lengths)
    global_routed = lengths_of(traces["global_route"][3])
    common = [net for net in routed if net in global_routed]
    if common:
        ratio = sum(global_routed[net] for net in common) / sum(routed[net] for net in common)
        print(f"global route length over routed length {ratio:.3f} on {len(common)} nets of the traced paths")

    if out_path:
        with open(out_path, "w") as stream:
            stream.write("# Written by scripts/stage_margins/trace_summary.py from the traces in "
                         f"{folder}; components as they enter the slack, in ps.\n")
            stream.write("stage\tpath\tendpoint\tcomponent\tstage_ps\tsignoff_ps\tdifference_ps\n")
            for row in rows:
                stream.write("\t".join(f"{value:.3f}" if isinstance(value, float) else str(value)
                                       for value in row) + "\n")
    return parts


# SELF TEST
# tests/cases/stage_trace holds the first path of run 014's traces, written
# by the case command. The good case must close and give the figures below,
# and each bad case, an edited copy, must fail for its own reason.
GOOD = {"signoff": -47.504, "global_route": 21.479}


def write_case(folder, case_folder):
    os.makedirs(case_folder, exist_ok=True)
    for stage in TRACES:
        source = os.path.join(folder, f"{stage}.trace")
        kept = [f"# Written by scripts/stage_margins/trace_summary.py case from {source}, path 0 only"]
        for line in read_lines(source, f"{stage} trace"):
            fields = line.split("\t")
            if fields[0] in ("path", "report", "missing", "unconstrained") and fields[1] != "0":
                continue
            if fields[0] in ("slew", "length"):
                continue
            kept.append(line)
        with open(os.path.join(case_folder, f"{stage}.trace"), "w") as stream:
            stream.write("\n".join(kept) + "\n")


def edit(name, change):
    def apply(folder):
        path = os.path.join(folder, name)
        lines = read_lines(path, name)
        with open(path, "w") as stream:
            stream.write("".join(line + "\n" for line in change(lines)))
    return apply


def shift_delay(lines):
    # One cell delay of the global route's data path 5 ps longer, with the
    # times after it left as they were.
    for index, line in enumerate(lines):
        if line.startswith("report\t0\tderated\t") and "fanout_63716_0_1/Y" in line:
            match = list(NUMBER.finditer(line))[2]
            value = float(match.group()) + 5.0
            lines[index] = line[:match.start()] + f"{value:{match.end() - match.start()}.3f}" + line[match.end():]
            return lines
    raise TraceError("the case has no fanout_63716_0_1/Y line")


BAD_CASES = [
    ("no sign-off trace", lambda folder: os.remove(os.path.join(folder, "signoff.trace")), "signoff trace"),
    ("cut short", edit("cts.trace", lambda lines: lines[:-1]), "no end line"),
    ("unparsed line", edit("placement.trace", lambda lines: lines[:3] + ["point\t0\tx"] + lines[3:]), "unparsed line"),
    ("delay not adding up", edit("global_route.trace", shift_delay), "the parts give"),
    ("pass left out", edit("global_route.trace", lambda lines: [line for line in lines
                                                                if "\tslews\t" not in line]), "not traced in every pass"),
    ("report without header", edit("signoff.trace", lambda lines: [line for line in lines
                                                                   if "Description" not in line]), "no column header"),
]


def self_test():
    import contextlib
    import io
    import shutil
    import tempfile
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        def fresh():
            for name in os.listdir(folder):
                os.remove(os.path.join(folder, name))
            for stage in TRACES:
                shutil.copy(os.path.join(CASES, f"{stage}.trace"), folder)

        def run():
            output = io.StringIO()
            with contextlib.redirect_stdout(output):
                try:
                    parts = summary(folder)
                    return parts, output.getvalue(), None
                except TraceError as error:
                    return None, output.getvalue(), str(error)

        fresh()
        parts, output, error = run()
        found = {stage: round(parts[stage][0]["slack"], 3) for stage in GOOD} if parts else None
        if error or found != GOOD:
            failures.append("good case")
            print(output, end="")
        print(f"case good: {error or 'closed'}, slacks {found}")

        for name, change, reason in BAD_CASES:
            fresh()
            change(folder)
            parts, output, error = run()
            if not error or reason not in error:
                failures.append(name)
            print(f"case {name}: {'FAIL stage trace: ' + error if error else 'no failure'}")

    print(f"self test {'FAIL' if failures else 'PASS'}: {len(BAD_CASES) + 1 - len(failures)} of "
          f"{len(BAD_CASES) + 1} cases as expected" + (f", missed: {', '.join(failures)}" if failures else ""))
    return 1 if failures else 0


def main():
    arguments = sys.argv[1:]
    try:
        if arguments == ["--self-test"]:
            return self_test()
        if len(arguments) == 4 and arguments[0] == "paths":
            worst = worst_paths(arguments[1], int(arguments[2]))
            with open(arguments[3], "w") as stream:
                for slack, endpoint, startpoint in worst:
                    stream.write(f"{endpoint}\t{startpoint}\n")
            print(f"{len(worst)} paths from {worst[0][0]:.1f} to {worst[-1][0]:.1f} ps in {arguments[3]}")
            return 0
        if len(arguments) in (2, 3, 4) and arguments[0] == "summary":
            count = int(arguments[2]) if len(arguments) >= 3 else None
            summary(arguments[1], count, arguments[3] if len(arguments) == 4 else None)
            return 0
        if len(arguments) == 3 and arguments[0] == "case":
            write_case(arguments[1], arguments[2])
            return 0
    except TraceError as error:
        print(f"FAIL stage trace: {error}")
        return 1
    print(__doc__.strip())
    return 2


if __name__ == "__main__":
    sys.exit(main())
