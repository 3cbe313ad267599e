#!/usr/bin/env python3
"""Complete a corner's hand-off timing model with the arcs of flow/views_ports.tcl.

The base model is write_timing_model's (flow/views.tcl). This script
- drops every arc of a pin related to that pin itself (the writer relates
  wl_clk's arcs to wl_clk, the generated clock defined on that port),
- gives each bidirectional pin the arcs of the session that made it an input
  (setup and hold) and of the session that made it an output (clock-to-output),
- gives wl_clk the arcs of the output session, in which its path is launched
  by core_clk, and
- gives each wl_data pin the arcs of the wl_data fragment.
Only those pins' timing groups are taken from the other files; everything else
is the base model's, line for line. Any pin that should get arcs and finds
none in its source is an error.
"""
import argparse
import re
import sys

PIN = re.compile(r'^(\s*)pin\("([^"]+)"\)\s*\{\s*$')
TIMING = re.compile(r"^\s*timing\(\)\s*\{\s*$")
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"')
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)\s*;")


def depth_change(line):
    return line.count("{") - line.count("}")


def read_pins(path):
    """Map each pin name to (start, end, direction, timing groups) in the file's lines.

    The model writer and views_ports.tcl put one attribute or group opening
    on each line; a timing group is the list of its lines.
    """
    with open(path) as handle:
        lines = handle.readlines()
    pins = {}
    depth = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        match = PIN.match(line)
        if match:
            name = match.group(2)
            if name in pins:
                raise ValueError(f"{path}: pin {name} twice")
            start = index
            level = depth_change(line)
            direction = None
            groups = []
            index += 1
            while level > 0:
                if index >= len(lines):
                    raise ValueError(f"{path}: pin {name} is not closed")
                inner = lines[index]
                found = DIRECTION.match(inner)
                if found and level == 1:
                    direction = found.group(1)
                if TIMING.match(inner) and level == 1:
                    group_start = index
                    group_level = depth_change(inner)
                    index += 1
                    while group_level > 0:
                        if index >= len(lines):
                            raise ValueError(f"{path}: a timing group of {name} is not closed")
                        group_level += depth_change(lines[index])
                        index += 1
                    groups.append(lines[group_start:index])
                    continue
                level += depth_change(inner)
                index += 1
            pins[name] = (start, index, direction, groups)
            continue
        depth += depth_change(line)
        index += 1
    return lines, pins


def related(group):
    for line in group:
        match = RELATED.match(line)
        if match:
            return match.group(1)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--inputs", required=True, help="model with the bidirectional pins as inputs")
    parser.add_argument("--outputs", required=True, help="model with the bidirectional pins as outputs")
    parser.add_argument("--wl-data", required=True, help="wl_data arcs of flow/views_ports.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines, base = read_pins(args.base)
    _, inputs = read_pins(args.inputs)
    _, outputs = read_pins(args.outputs)
    _, fragment = read_pins(args.wl_data)

    bidir = sorted(name for name, pin in base.items() if pin[2] == "inout")
    wl_data = sorted(name for name in base if name.startswith("wl_data["))
    if len(bidir) != 18 or len(wl_data) != 16 or "wl_clk" not in base:
        print(f"MERGE FAIL: base model has {len(bidir)} inout pins, {len(wl_data)} wl_data pins"
              f"{'' if 'wl_clk' in base else ', no wl_clk'}")
        return 1

    sources = {name: [(args.inputs, inputs), (args.outputs, outputs)] for name in bidir}
    sources["wl_clk"] = [(args.outputs, outputs)]
    for name in wl_data:
        sources[name] = [(args.wl_data, fragment)]

    errors = []
    added = {}
    for name, files in sources.items():
        groups = []
        for path, pins in files:
            if name not in pins:
                errors.append(f"{name}: no pin in {path}")
                continue
            taken = [group for group in pins[name][3] if related(group) not in (None, name)]
            if not taken:
                errors.append(f"{name}: no arcs in {path}")
            groups.extend(taken)
        added[name] = groups

    merged = []
    dropped = []
    index = 0
    by_start = {pin[0]: (name, pin) for name, pin in base.items()}
    while index < len(lines):
        if index not in by_start:
            merged.append(lines[index])
            index += 1
            continue
        name, (start, end, direction, groups) = by_start[index]
        body = lines[start:end]
        # Copy the pin's lines without its timing groups, then its kept and added groups.
        kept = [group for group in groups if related(group) != name]
        dropped += [f"{name} related to {name}"] * (len(groups) - len(kept))
        plain = []
        line_index = 1
        level = depth_change(body[0])
        while line_index < len(body) - 1:
            line = body[line_index]
            if TIMING.match(line) and level == 1:
                group_level = depth_change(line)
                line_index += 1
                while group_level > 0:
                    group_level += depth_change(body[line_index])
                    line_index += 1
                continue
            level += depth_change(line)
            plain.append(line)
            line_index += 1
        merged.append(body[0])
        merged.extend(plain)
        for group in kept + added.get(name, []):
            merged.extend(group)
        merged.append(body[-1])
        index = end

    if errors:
        for error in errors:
            print(f"MERGE FAIL: {error}")
        return 1
    text = "".join(merged)
    if text.count("{") != text.count("}"):
        print("MERGE FAIL: unbalanced braces in the merged model")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    count = sum(len(groups) for groups in added.values())
    print(f"merged {args.out}: {count} arcs added on {len(added)} pins "
          f"({len(bidir)} bidirectional, wl_clk, {len(wl_data)} wl_data), "
          f"{len(dropped)} self-related arcs dropped ({', '.join(sorted(set(dropped))) or 'none'})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
