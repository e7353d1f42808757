#!/usr/bin/env python3
"""Usage: views_sdc.py MODE.sdc REFERENCES.tsv PORTS.tsv OUT.sdc [--undriven-clocks | --model]"""

import fnmatch
import re
import sys
from pathlib import Path

HEADING = re.compile(r"^# [A-Z0-9][A-Z0-9 ,/-]*$")


def fail(message):
    print(f"views_sdc: {message}")
    sys.exit(1)


def read_table(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        if line.strip():
            rows.append(line.split("\t"))
    if not rows:
        fail(f"{path} is empty")
    return rows


def bit_key(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def port_list(names, ports):
    """Names as get_ports patterns, a whole bus as base[*]."""
    buses = {}
    for name in ports:
        base, bit = bit_key(name)
        if bit >= 0:
            buses.setdefault(base, set()).add(name)
    chosen = set(names)
    words = []
    done = set()
    for name in sorted(names, key=bit_key):
        base, bit = bit_key(name)
        if bit >= 0 and buses[base] <= chosen:
            if base not in done:
                words.append(f"{base}[*]")
                done.add(base)
        else:
            words.append(name)
    return "[get_ports {" + " ".join(words) + "}]"


def internal_clocks_to_port(lines, references):
    """Each clock generated inside the block gives way to its port clock."""
    generated = {}
    for line in lines:
        found = re.match(r"^create_generated_clock -name (\w+) -source \[get_ports (\w+)\]", line)
        if found:
            generated[found.group(1)] = found.group(2)
    if not generated:
        fail("no generated clock to replace")
    kept = []
    for line in lines:
        name = re.search(r"-name (\w+)|\[get_clocks (\w+)\]", line)
        clock = name and (name.group(1) or name.group(2))
        if clock in generated:
            if line.startswith("create_generated_clock"):
                while kept and kept[-1].startswith("#") and not HEADING.match(kept[-1]):
                    kept.pop()
                kept.append(f"# {clock} is left out, so that its registers take {generated[clock]} through the")
                kept.append("# divider's gate. write_timing_model relates no arc to a clock generated")
                kept.append(f"# inside the block, and every {clock} edge is a {generated[clock]} edge through that gate.")
            continue
        for inner, port in generated.items():
            line = line.replace(f"-clock {inner} -reference_pin [get_pins {{{references[inner]}}}]",
                                f"-clock {port} -reference_pin [get_pins {{{references[port]}}}]")
            if re.search(rf"\b{inner}\b", line) and not line.startswith("#"):
                fail(f"{inner} is left in the model SDC: {line[:60]}")
        kept.append(line)
    return kept


def main():
    args = [arg for arg in sys.argv[1:] if not arg.startswith("--")]
    model = "--model" in sys.argv[1:]
    undriven = model or "--undriven-clocks" in sys.argv[1:]
    if len(args) != 4:
        fail(__doc__)
    source, references_path, ports_path, out = args

    references = {clock: pin for clock, pin in read_table(references_path)}
    ports = {name: direction for name, direction in read_table(ports_path)}
    text = Path(source).read_text()

    # The propagated clocks are unconditional once the tree is built.
    text, count = re.subn(
        r"if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*(set_propagated_clock \[all_clocks\])\n\}",
        r"\1", text)
    if count != 1:
        fail(f"{source} has no propagated clock block")

    def expand_filter(match):
        direction, patterns = match.group(1), match.group(2).strip("{}").split()
        names = [name for name, kind in ports.items()
                 if kind == direction and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not names:
            fail(f"no {direction} port matches {patterns}")
        return port_list(names, ports)

    def reference(match):
        clock = match.group(1)
        if clock not in references:
            fail(f"no reference register for {clock}")
        return f"-clock {clock} -reference_pin [get_pins {{{references[clock]}}}]"

    variables = {}
    lines = []
    for line in text.splitlines():
        if line.startswith("source "):
            continue
        line = re.sub(r'\[get_ports -filter "direction == (input|output)" (\{[^}]*\}|\S+)\]', expand_filter, line)
        line = re.sub(r"\[at_mean_arrival (\w+)\]", reference, line)
        for name, value in variables.items():
            line = line.replace("{*}$" + name, value)
            line = re.sub(r"\$" + name + r"\b", lambda _: value, line)
        assignment = re.match(r"^set (\w+) (.+)$", line)
        if assignment:
            variables[assignment.group(1)] = assignment.group(2)
            continue
        lines.append(line)

    if model:
        lines = internal_clocks_to_port(lines, references)
    if undriven:
        clocks = set()
        for line in lines:
            found = re.match(r"^create_clock .*\[get_ports (\w+)\]$", line)
            if found:
                clocks.add(found.group(1))
        inputs = [name for name, kind in ports.items() if kind == "input" and name not in clocks]
        edited = []
        for line in lines:
            if re.match(r"^set_driving_cell .*\[all_inputs\]$", line):
                edited.append("# The clock ports have no driver, so that neither the timing model's arcs")
                edited.append("# nor the clock latencies carry the driver's delay.")
                line = line.replace("[all_inputs]", port_list(inputs, ports))
            edited.append(line)
        if edited == lines:
            fail(f"{source} sets no driving cell on all inputs")
        lines = edited

    # Blank lines that the removed assignments left behind
    tidy = []
    for line in lines:
        if line == "" and (not tidy or tidy[-1] == "" or HEADING.match(tidy[-1])):
            continue
        tidy.append(line)
    while tidy and tidy[-1] == "":
        tidy.pop()

    # Pin names may hold a $, but only inside braces
    body = "\n".join(tidy)
    outside = re.sub(r"\[get_pins \{[^}]*\}\]", "", body)
    for pattern in [r"\$", r"at_mean_arrival", r"-filter", r"::", r"^\s*source\s", r"^\s*if\s"]:
        if re.search(pattern, outside, re.MULTILINE):
            fail(f"{pattern!r} is left in the SDC written from {source}")

    header = (f"# Generated by flow/scripts/views_sdc.py from {source} and the reference registers\n"
              f"# of the routed database, each the register whose clock arrives nearest its clock's\n"
              f"# mean at TT. Every port budget counts from the clock at that register.\n")
    Path(out).write_text(header + body + "\n")
    print(f"views_sdc: {out} written, {len(tidy)} lines")


if __name__ == "__main__":
    main()
