#!/usr/bin/env python3
import argparse
import os
import re
import sys

CLOCK_PORT = re.compile(r"^create_clock\s.*\[get_ports \{(\S+)\}\]")
PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"')
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)\s*;")


def clock_ports(sdc_path):
    with open(sdc_path) as handle:
        return [match.group(1) for match in map(CLOCK_PORT.match, handle) if match]


def liberty_arcs(lib_path):
    # The model writer puts one attribute or group opening on each line.
    pins = {}
    clocks = set()
    directions = {}
    pin = None
    pin_depth = 0
    depth = 0
    with open(lib_path) as handle:
        for line in handle:
            match = PIN.match(line)
            if match:
                pin = match.group(1)
                pin_depth = depth
                pins.setdefault(pin, [])
            elif pin and re.match(r"^\s*clock\s*:\s*true", line):
                clocks.add(pin)
            elif pin and depth == pin_depth + 1 and DIRECTION.match(line):
                directions[pin] = DIRECTION.match(line).group(1)
            elif pin:
                match = RELATED.match(line)
                if match:
                    pins[pin].append(match.group(1))
            depth += line.count("{") - line.count("}")
            if pin and depth <= pin_depth:
                pin = None
    if depth != 0:
        raise ValueError(f"unbalanced braces ({depth}) in {lib_path}")
    return pins, clocks, directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--clock-sdc", required=True, help="view SDC whose create_clock ports must have arcs")
    parser.add_argument("--bare", default="",
                        help="space-separated pins that may have no arcs (supplies, pins held constant in func)")
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    failures = []
    for name in args.views:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            failures.append(f"{name}: missing")
        elif os.path.getsize(path) == 0:
            failures.append(f"{name}: empty")
        else:
            print(f"view {name} {os.path.getsize(path)} bytes")

    # CLOCK ARCS
    sdc_path = os.path.join(args.folder, args.clock_sdc)
    clocks = clock_ports(sdc_path) if os.path.isfile(sdc_path) else []
    if not clocks:
        failures.append(f"{args.clock_sdc}: no clock on a port")
    for name in args.views:
        path = os.path.join(args.folder, name)
        if not name.endswith(".lib") or not os.path.isfile(path) or os.path.getsize(path) == 0:
            continue
        try:
            pins, lib_clocks, directions = liberty_arcs(path)
        except ValueError as error:
            failures.append(f"{name}: {error}")
            continue
        arcs = [related for related_pins in pins.values() for related in related_pins]
        counts = []
        for clock in clocks:
            if clock not in pins:
                failures.append(f"{name}: no pin {clock}")
            elif clock not in lib_clocks:
                failures.append(f"{name}: pin {clock} is not a clock")
            if arcs.count(clock) == 0:
                failures.append(f"{name}: no timing arcs for clock {clock}")
            counts.append(f"{clock} {arcs.count(clock)}")
        # Every signal pin has arcs, unless listed as bare.
        allowed = set(args.bare.split())
        bare = sorted(pin for pin, related in pins.items() if not related and pin not in lib_clocks)
        unexpected = [pin for pin in bare if pin not in allowed]
        if unexpected:
            failures.append(f"{name}: no arcs on {len(unexpected)} pins: {' '.join(unexpected)}")
        # An arc is related to an input or bidirectional pin of the model,
        # never to an output (the model writer relates a generated clock's
        # output port to itself).
        wrong = sorted({f"{pin} to {source}" for pin, related in pins.items() for source in related
                        if directions.get(source) not in ("input", "inout")})
        if wrong:
            failures.append(f"{name}: arcs related to a pin that is not an input: {', '.join(wrong)}")
        print(f"model {name}: {len(pins)} pins, {len(arcs)} clock-related arcs ({', '.join(counts)})")
        print(f"model {name}: no arcs on {' '.join(bare)}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"VIEWS CHECK FAIL: {len(failures)} faults")
        return 1
    print(f"VIEWS CHECK PASS: {len(args.views)} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
