#!/usr/bin/env python3
# ============================================================================
# check_pins.py  Pin file of the top against the interface
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

ROUTING_LAYERS = [f"M{index}" for index in range(1, 8)]
DIRECTIONS = {"in": "input", "out": "output"}


def fail(message):
    print(f"PIN CHECK FAIL: {message}", flush=True)
    sys.exit(1)


def bus(name, bits):
    return [f"{name}[{bit}]" for bit in bits]


# ----------------------------------------------------------------------------
# Interface
# ----------------------------------------------------------------------------
def read_ports(interface_file):
    """Port, direction and width from the table of top-level ports."""
    if not interface_file.is_file():
        fail(f"{interface_file} missing")
    text = interface_file.read_text()
    section = re.search(r"\n2\.1 Top-level ports\n-+\n(.*?)\n2\.2 ", text, re.S)
    if not section:
        fail(f"{interface_file} has no section 2.1 Top-level ports")
    ports = {}
    for line in section.group(1).splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[1] in DIRECTIONS and fields[2].isdigit():
            ports[fields[0]] = (DIRECTIONS[fields[1]], int(fields[2]))
    if not ports:
        fail(f"no ports read from section 2.1 of {interface_file}")
    return ports


def expected_pins(ports):
    pins = {}
    for name, (direction, width) in ports.items():
        for pin in ([name] if width == 1 else bus(name, range(width))):
            pins[pin] = direction
    return pins


def sample_order(ports):
    """The CD compensator's order: polarization, sample, I before Q, LSB first."""
    bits = [((polarization * 24 + sample) * 2 + component) * 6 + bit
            for polarization in range(2) for sample in range(24)
            for component in range(2) for bit in range(6)]
    if len(bits) != ports["smp_data"][1]:
        fail(f"smp_data is {ports['smp_data'][1]} bits wide, the sample format gives {len(bits)}")
    return ["smp_valid"] + bus("smp_data", bits)


def symbol_order(ports):
    """Carrier recovery's order: lane-major, X before Y, I before Q, LSB first."""
    bits = [((lane * 2 + polarization) * 2 + component) * 8 + bit
            for lane in range(12) for polarization in range(2)
            for component in range(2) for bit in range(8)]
    if len(bits) != ports["sym_data"][1]:
        fail(f"sym_data is {ports['sym_data'][1]} bits wide, the symbol format gives {len(bits)}")
    return ["sym_valid"] + bus("sym_data", bits)


# ----------------------------------------------------------------------------
# Pin file
# ----------------------------------------------------------------------------
def read_pin_file(pin_file):
    if not pin_file.is_file():
        fail(f"{pin_file} missing")
    die = None
    rows = []
    for number, line in enumerate(pin_file.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "edge":
            continue
        try:
            if fields[0] == "die" and len(fields) == 3:
                die = (float(fields[1]), float(fields[2]))
            elif len(fields) == 9:
                edge, order, name, direction, layer = fields[:5]
                rows.append({"edge": edge, "order": int(order), "name": name, "direction": direction,
                             "layer": layer, "box": tuple(float(value) for value in fields[5:])})
            else:
                raise ValueError
        except ValueError:
            fail(f"{pin_file}:{number}: unparsed line: {line.strip()}")
    if die is None:
        fail(f"{pin_file} gives no die size")
    if not rows:
        fail(f"{pin_file} lists no pins")
    return die, rows


def edge_of(box, die):
    x0, y0, x1, y1 = box
    width, height = die
    edges = [edge for edge, touches in (("north", y1 == height), ("east", x1 == width),
                                        ("south", y0 == 0), ("west", x0 == 0)) if touches]
    return edges[0] if len(edges) == 1 else "none"


def along(row):
    x0, y0, x1, y1 = row["box"]
    return x0 + x1 if row["edge"] in ("north", "south") else -(y0 + y1)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Checks the top's pin file against the interface.")
    parser.add_argument("pin_file", type=Path)
    parser.add_argument("--interface", type=Path, default=Path("doc/interface.rst"))
    args = parser.parse_args()

    ports = read_ports(args.interface)
    pins = expected_pins(ports)
    die, rows = read_pin_file(args.pin_file)
    failures = []

    def item(name, problems):
        print(f"{'FAIL' if problems else 'PASS'}  {name}")
        for problem in problems[:10]:
            print(f"      {problem}")
        if len(problems) > 10:
            print(f"      and {len(problems) - 10} more")
        if problems:
            failures.append(name)

    # Every port once, with its direction and a routing layer
    names = [row["name"] for row in rows]
    problems = [f"{name} listed {names.count(name)} times" for name in sorted(set(names)) if names.count(name) > 1]
    problems += [f"{name} missing" for name in pins if name not in names]
    problems += [f"{name} is no port of the interface" for name in sorted(set(names) - set(pins))]
    item("every port once", problems)

    item("directions", [f"{row['name']} is {row['direction']}, the interface gives {pins[row['name']]}"
                        for row in rows if row["name"] in pins and row["direction"] != pins[row["name"]]])
    item("layers M1 to M7", [f"{row['name']} on {row['layer']}" for row in rows
                             if row["layer"] not in ROUTING_LAYERS])

    # Edges from the shapes, and the file's own order along each edge
    problems = []
    for row in rows:
        edge = edge_of(row["box"], die)
        if edge == "none":
            problems.append(f"{row['name']} touches no edge or two")
        elif edge != row["edge"]:
            problems.append(f"{row['name']} touches {edge}, listed {row['edge']}")
    for edge in ("north", "east", "south", "west"):
        ranked = sorted((row for row in rows if row["edge"] == edge), key=along)
        problems += [f"{row['name']} listed {row['order']}, {rank} along the {edge} edge"
                     for rank, row in enumerate(ranked, 1) if row["order"] != rank]
        for first, second in zip(ranked, ranked[1:]):
            if first["layer"] == second["layer"] and along(second) - along(first) <= 0:
                problems.append(f"{first['name']} and {second['name']} share a place")
    item("edges and order column", problems)

    # North edge, west to east
    north = [row for row in sorted(rows, key=along) if row["edge"] == "north"]
    order = sample_order(ports) + symbol_order(ports)
    problems = []
    for rank, (row, name) in enumerate(zip(north, order), 1):
        if row["name"] != name:
            problems.append(f"north pin {rank} is {row['name']}, the interface order gives {name}")
    if len(north) != len(order):
        problems.append(f"{len(north)} pins on the north edge, the interface gives {len(order)}")
    item("north edge in the CD compensator's and carrier recovery's order", problems)

    middle = die[0] / 2
    problems = [f"{row['name']} reaches the east half" for row in north
                if row["name"].startswith("smp_") and row["box"][2] > middle]
    problems += [f"{row['name']} reaches the west half" for row in north
                 if row["name"].startswith("sym_") and row["box"][0] < middle]
    item("samples west and symbols east of the middle", problems)

    # West edge and the abutted edges
    west_ports = [name for name in ports if not name.startswith(("smp_", "sym_"))]
    item("register port, clocks, resets and scan on the west edge",
         [f"{row['name']} on the {row['edge']} edge" for row in rows
          if re.sub(r"\[\d+\]$", "", row["name"]) in west_ports and row["edge"] != "west"])
    item("no pin on the east or south edge",
         [f"{row['name']} on the {row['edge']} edge" for row in rows if row["edge"] in ("east", "south")])

    if failures:
        fail(f"{len(failures)} items: {', '.join(failures)}")
    print(f"PIN CHECK PASS: {len(rows)} pins")


if __name__ == "__main__":
    main()
