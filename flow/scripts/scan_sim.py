#!/usr/bin/env python3
# ============================================================================
# scan_sim.py  Shift simulation through every scan chain of a level
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
CORNERS = ["slow", "fast", "typical"]
TILE_INSTANCES = 12

# Late clock fault
LATE_CHAIN  = 2
LATE_MEMBER = 10
LATE_PS     = 1000.0


def fail(message):
    print(f"SCAN SIM FAIL: {message}", flush=True)
    sys.exit(1)


def run(command, env=None, noise=None):
    """Runs a command and prints its output, less the lines matching noise."""
    print("+ " + " ".join(str(part) for part in command), flush=True)
    lines = []
    left_out = 0
    with subprocess.Popen(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                          text=True) as process:
        for line in process.stdout:
            lines.append(line)
            if noise and re.search(noise, line):
                left_out += 1
            else:
                print(line, end="", flush=True)
    if left_out:
        print(f"({left_out} lines matching '{noise}' left out)", flush=True)
    return process.returncode, "".join(lines)


def read_chains(path):
    """Returns {chain: (length, entries)} from a scan_chains.txt."""
    chains = {}
    current = None
    for line in path.read_text().splitlines():
        header = re.match(r"^chain (\d+) \S+ \S+ (\d+)$", line)
        if header:
            current = int(header.group(1))
            chains[current] = (int(header.group(2)), [])
        elif line.strip() and current is not None:
            chains[current][1].append(line.strip())
    return chains


def chain_lengths(level_dir, tile_dir, count):
    """Chain lengths of the level, each checked against its listed members."""
    chains = read_chains(level_dir / "scan_chains.txt")
    tile_chains = read_chains(tile_dir / "scan_chains.txt") if level_dir != tile_dir else {}
    if sorted(chains) != list(range(count)):
        fail(f"{level_dir}/scan_chains.txt lists chains {sorted(chains)}, not 0 to {count - 1}")

    lengths = []
    for number in range(count):
        length, entries = chains[number]
        counted = 0
        for entry in entries:
            tile_chain = re.match(r"^\S+ chain (\d+)$", entry)
            if tile_chain:
                tile_number = int(tile_chain.group(1))
                if tile_number not in tile_chains:
                    fail(f"chain {number} runs through tile chain {tile_number}, which the tile lacks")
                counted += tile_chains[tile_number][0]
            else:
                counted += 1
        if counted != length:
            fail(f"chain {number} is listed with {length} flops but holds {counted}")
        lengths.append(length)
    return lengths


# ----------------------------------------------------------------------------
# SDF for Icarus
# ----------------------------------------------------------------------------
IOPATH = re.compile(r"^(\s*)\(IOPATH (\S+|\((?:posedge|negedge) \S+\)) (\S+) (.*)\)$")
INTERCONNECT = re.compile(r"^(\s*)\(INTERCONNECT (\S+) (\S+) (.*)\)$")

# Pins whose delays decide a shift: clock and scan inputs of the cells,
# and the tile's clock and scan inputs at the top
TIMED_PINS = re.compile(r"(^|/)(CLK|SI|clk_core|scan_in\[\d+\])$")
TIMED_PORTS = re.compile(r"^scan_out(\[\d+\])?$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def parse_values(text, where):
    """[(min, max)] of the delay values '(a::b) ()', None for an empty one."""
    values = []
    for group in re.findall(r"\(([^()]*)\)", text):
        if group == "":
            values.append(None)
            continue
        fields = group.split(":")
        if len(fields) != 3 or fields[1] != "":
            fail(f"{where}: delay ({group}) is not of the form (min::max)")
        values.append((float(fields[0]), float(fields[2])))
    return values


def format_values(values):
    return " ".join("()" if value is None else f"({value[0]:.1f}::{value[1]:.1f})" for value in values)


def group_end(lines, start):
    """Index of the line after the parenthesised group opened at start, or
    None where the group never closes."""
    depth = 0
    index = start
    while index < len(lines):
        depth += lines[index].count("(") - lines[index].count(")")
        index += 1
        if depth == 0:
            return index
    return None


def read_cells(raw):
    """The cells of an SDF as (celltype, instance, lines, first line number),
    with the header and the closing line."""
    lines = raw.read_text().splitlines()
    if " (TIMESCALE 1ps)" not in lines[:12]:
        fail(f"{raw} is not in ps, which the simulation's units assume")
    header = []
    cells = []
    index = 0
    while index < len(lines) and lines[index] != " (CELL":
        header.append(lines[index])
        index += 1
    while index < len(lines) and lines[index] == " (CELL":
        start = index
        index = group_end(lines, start)
        if index is None:
            fail(f"{raw}:{start + 1}: CELL never closes")
        celltype = re.match(r'^\s*\(CELLTYPE "(\S+)"\)$', lines[start + 1])
        instance = re.match(r"^\s*\(INSTANCE ?(\S*)\)$", lines[start + 2])
        if not celltype or not instance:
            fail(f"{raw}:{start + 2}: no CELLTYPE and INSTANCE")
        cells.append((celltype.group(1), unescape(instance.group(1)), lines[start:index], start + 1))
    if lines[index:] != [")"]:
        fail(f"{raw}:{index + 1}: unexpected line after the cells")
    return header, cells


def clean_sdf(raw, cleaned, dropped_types, late_pin=None):
    """Writes the SDF that Icarus can read, with delays on the shift's paths
    alone. Returns the counts.

    Icarus ignores TIMINGCHECK and COND, and rejects a COND written with & or
    | and an IOPATH on a bus bit, each of which ends the whole annotation. So
    timing checks go, a COND path goes where the cell has the same path
    without condition, and otherwise the COND paths of one input and output
    become one path, with the least minimum and the greatest maximum over the
    conditions. Cells of dropped_types go whole.

    Only the cells and wires that lead to a clock or scan input or to a scan
    output keep their delays: the clock network, the scan links and the
    launching flops. Most other cells are not in the simulation netlist.

    late_pin, an unescaped load pin, has LATE_PS added to its INTERCONNECT.
    """
    counts = {"cells": 0, "timed_cells": 0, "wires": 0, "timed_wires": 0, "merged": 0, "late": 0}
    header, cells = read_cells(raw)

    # Entries of every cell: [kind, source pin, sink pin, text]
    drivers = {}
    inputs = {}
    entries = []
    for celltype, instance, lines, first in cells:
        where = lambda offset: f"{raw}:{first + offset}"
        counts["cells"] += 1
        cell_entries = []
        entries.append(cell_entries)
        if celltype in dropped_types:
            continue
        prefix = instance + "/" if instance else ""
        plain = set()
        conditional = {}
        number = 3
        while number < len(lines) - 1:
            text = lines[number]
            stripped = text.strip()
            if stripped == "(TIMINGCHECK":
                end = group_end(lines, number)
                if end is None:
                    fail(f"{where(number)}: TIMINGCHECK never closes")
                number = end
                continue
            if stripped.startswith("(COND "):
                path = IOPATH.match(lines[number + 1][:-1])
                if not path or not lines[number + 1].endswith(")))"):
                    fail(f"{where(number)}: COND without one IOPATH")
                conditional.setdefault((path.group(2), path.group(3)), []).append(
                    parse_values(path.group(4), where(number + 1)))
                number += 2
                continue
            path = IOPATH.match(text)
            wire = INTERCONNECT.match(text)
            if path:
                plain.add((path.group(2), path.group(3)))
                cell_entries.append(["iopath", path.group(2), path.group(3), text])
            elif wire:
                cell_entries.append(["wire", wire.group(2), wire.group(3), text])
            elif stripped not in ("(DELAY", "(ABSOLUTE", ")"):
                fail(f"{where(number)}: unexpected line '{stripped}'")
            number += 1

        for (source, sink), variants in conditional.items():
            if (source, sink) in plain:
                continue
            values = []
            for position in range(max(len(variant) for variant in variants)):
                defined = [variant[position] for variant in variants
                           if position < len(variant) and variant[position] is not None]
                values.append((min(value[0] for value in defined), max(value[1] for value in defined))
                              if defined else None)
            text = f"    (IOPATH {source} {sink} {format_values(values)})"
            cell_entries.append(["iopath", source, sink, text])
            counts["merged"] += 1

        for entry in cell_entries:
            if entry[0] == "iopath":
                if "[" in entry[1] or "[" in entry[2]:
                    fail(f"{where(0)}: IOPATH on a bus bit of a {celltype}, which Icarus cannot read")
                source = prefix + unescape(re.sub(r"^\((?:posedge|negedge) (\S+)\)$", r"\1", entry[1]))
                entry[1], entry[2] = source, prefix + unescape(entry[2])
                inputs.setdefault(entry[2], []).append(source)
            else:
                entry[1], entry[2] = prefix + unescape(entry[1]), prefix + unescape(entry[2])
                drivers.setdefault(entry[2], []).append(entry[1])

    # Pins behind the clock and scan inputs and the scan outputs
    timed = set()
    stack = [pin for pin in list(drivers) + list(inputs)
             if TIMED_PINS.search(pin) or TIMED_PORTS.match(pin)]
    while stack:
        pin = stack.pop()
        if pin in timed:
            continue
        timed.add(pin)
        stack.extend(drivers.get(pin, []))
        stack.extend(inputs.get(pin, []))

    # Cells and wires into the timed pins, to 0.1 ps. Icarus keeps its
    # pending events in a list sorted by time, and with nearly every event
    # at a femtosecond of its own, inserting into that list took three
    # quarters of the top's run, and the run took three times as long.
    out = list(header)
    for (celltype, instance, lines, first), cell_entries in zip(cells, entries):
        kept = []
        for kind, source, sink, text in cell_entries:
            if kind == "wire":
                counts["wires"] += 1
            if sink not in timed:
                continue
            entry = (IOPATH if kind == "iopath" else INTERCONNECT).match(text)
            values = parse_values(entry.group(4), f"{raw}:{first}")
            if kind == "wire":
                counts["timed_wires"] += 1
                if sink == late_pin:
                    values = [None if value is None else (value[0] + LATE_PS, value[1] + LATE_PS)
                              for value in values]
                    counts["late"] += 1
            kept.append(f"{entry.group(1)}({'IOPATH' if kind == 'iopath' else 'INTERCONNECT'} "
                        f"{entry.group(2)} {entry.group(3)} {format_values(values)})")
        if not kept:
            continue
        if any(kind == "iopath" and sink in timed for kind, source, sink, text in cell_entries):
            counts["timed_cells"] += 1
        out += lines[:3] + ["  (DELAY", "   (ABSOLUTE"] + kept + ["   )", "  )", " )"]
    out.append(")")
    cleaned.write_text("\n".join(out) + "\n")
    return counts


# ----------------------------------------------------------------------------
# Clock probes
# ----------------------------------------------------------------------------
def sim_name(name):
    """An instance of scan_chains.txt under its name in the simulation."""
    return unescape(name).replace(".", "_")


def verilog_path(names):
    return ".".join(["dut"] + [name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "
                               for name in names])


def rising_delays(sdf_file, prefix, delays):
    """Adds to delays, {sink pin: [(source pin, delay, cell type)]}, the
    least delays of a rising sink in a cleaned SDF, with pins under prefix."""
    header, cells = read_cells(sdf_file)
    for celltype, instance, lines, first in cells:
        cell = prefix + (instance + "/" if instance else "")
        for offset, text in enumerate(lines):
            path = IOPATH.match(text)
            wire = INTERCONNECT.match(text)
            if not path and not wire:
                continue
            entry = path or wire
            values = parse_values(entry.group(4), f"{sdf_file}:{first + offset}")
            if not values or values[0] is None:
                fail(f"{sdf_file}:{first + offset}: no rising delay")
            source = re.sub(r"^\((?:posedge|negedge) (\S+)\)$", r"\1", entry.group(2))
            delays.setdefault(cell + unescape(entry.group(3)), []).append(
                (cell + unescape(source), values[0][0], celltype if path else "wire"))


def clock_arrival(delays, pin):
    """Sum of the delays from the bench clock to a rising pin. The clock
    network must be buffers and clock gates, one input each."""
    arrival = 0.0
    while pin in delays:
        if len(delays[pin]) != 1 or delays[pin][0][2].startswith("INV"):
            fail(f"the clock path through {pin} is not a chain of buffers and clock gates")
        pin, delay, _ = delays[pin][0]
        arrival += delay
    return arrival


# ----------------------------------------------------------------------------
# Netlists and SDF of one level
# ----------------------------------------------------------------------------
def write_views(directory, sim_dir, corners, threads, fault):
    """Netlist and one SDF a corner of a level, each corner in a session of
    its own. Returns the netlist and {corner: raw SDF}."""
    netlist = sim_dir / f"{directory.name}.v"
    raw = {}
    for number, corner in enumerate(corners):
        raw[corner] = sim_dir / f"{directory.name}_{corner}.raw.sdf"
        raw[corner].unlink(missing_ok=True)
        if number == 0:
            netlist.unlink(missing_ok=True)
        env = dict(os.environ, LEVEL_DIR=str(directory), SIM_CORNER=corner, SIM_SDF=str(raw[corner]),
                   SCAN_FAULT=fault)
        if number == 0:
            env["SIM_NETLIST"] = str(netlist)
        started = time.time()
        status, _ = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", threads,
                         str(PROJECT / "flow/scripts/sim_netlist.tcl")], env)
        if status != 0 or not raw[corner].is_file() or (number == 0 and not netlist.is_file()):
            fail(f"no netlist or SDF from {directory}/6_final.odb at corner {corner}")
        print(f"{directory.name} {corner}: views in {time.time() - started:.0f} s", flush=True)
    return netlist, raw


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["meq_tile", "cooper_meq"])
    parser.add_argument("--build", default="build")
    parser.add_argument("--models", required=True)
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--fault", default="", choices=["", "skip_flop", "late_clock"])
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()

    corners = args.corners.split()
    if not corners or any(corner not in CORNERS for corner in corners):
        fail(f"corners '{args.corners}' are not among {' '.join(CORNERS)}")

    build = Path(args.build)
    tile_dir = build / "meq_tile"
    level_dir = build / args.level
    sim_dir = level_dir / (f"sim_{args.fault}" if args.fault else "sim")
    sim_dir.mkdir(parents=True, exist_ok=True)
    top_level = args.level == "cooper_meq"

    levels = [tile_dir, level_dir] if top_level else [tile_dir]
    needed = [d / name for d in levels for name in ("6_final.odb", "6_final.spef", "scan_chains.txt")]
    if top_level:
        needed += [tile_dir / f"meq_tile_{corner}.lib" for corner in corners]
    for path in needed:
        if not path.is_file():
            fail(f"{path} missing: the level has no final database, parasitics or views")
    if not Path(args.models).is_file():
        fail(f"{args.models} missing")

    lengths = chain_lengths(level_dir, tile_dir, 17 if top_level else 4)
    lengths_file = sim_dir / "scan_lengths.hex"
    lengths_file.write_text("".join(f"{length:x}\n" for length in lengths))

    # ------------------------------------------------------------------------
    # Netlists and delays from the final databases
    # ------------------------------------------------------------------------
    # Each run writes its own copies. skip_flop goes into the netlist of the
    # level under test, late_clock into its SDF.
    late_pin = None
    if args.fault == "late_clock":
        members = [entry for entry in read_chains(level_dir / "scan_chains.txt")[LATE_CHAIN][1]
                   if " chain " not in entry]
        if len(members) < LATE_MEMBER:
            fail(f"chain {LATE_CHAIN} has no flop {LATE_MEMBER} of its own")
        late_flop = sim_name(members[LATE_MEMBER - 1])
        late_pin = f"{late_flop}/CLK"
        print(f"fault: {late_flop}, flop {LATE_MEMBER} of chain {LATE_CHAIN}, "
              f"clocked {LATE_PS:.0f} ps late", flush=True)

    netlists = []
    sdf = {corner: {} for corner in corners}
    for directory in levels:
        under_test = directory == level_dir
        netlist, raw = write_views(directory, sim_dir, corners, args.threads,
                                   args.fault if under_test and args.fault == "skip_flop" else "")
        netlists.append(netlist)

        # At the top, the tile instances take the tile's own SDF, so the
        # top's cells of the tile's timing model go, as do the SRAMs, whose
        # read data reach no scan link.
        dropped = {"meq_tile", "fakeram_256x64"} if directory.name == "cooper_meq" else set()
        for corner in corners:
            cleaned = sim_dir / f"{directory.name}_{corner}.sdf"
            started = time.time()
            counts = clean_sdf(raw[corner], cleaned, dropped, late_pin if under_test else None)
            print(f"{cleaned.name}: {counts['timed_cells']} of {counts['cells']} cells and "
                  f"{counts['timed_wires']} of {counts['wires']} wires timed, "
                  f"{counts['merged']} paths merged from conditions, in {time.time() - started:.0f} s",
                  flush=True)
            if counts["timed_cells"] == 0 or counts["timed_wires"] == 0:
                fail(f"{cleaned} holds no cell or wire delays")
            if under_test and late_pin and counts["late"] != 1:
                fail(f"{cleaned} has {counts['late']} wires into {late_pin}, not one")
            sdf[corner][directory.name] = cleaned

    # The top names its tile instances for the annotation
    annotations = sim_dir / "scan_sdf.vh"
    if top_level:
        tiles = re.findall(r"^\s*meq_tile\s+(\\\S+|\w+)\s*\(", netlists[-1].read_text(), re.MULTILINE)
        if len(tiles) != TILE_INSTANCES:
            fail(f"{netlists[-1]} holds {len(tiles)} tile instances, not {TILE_INSTANCES}")
        annotations.write_text("".join(f"    $sdf_annotate(tile_sdf, dut.{tile} );\n" for tile in tiles))
    else:
        tiles = []
        annotations.write_text("")

    # The bench reports when the clock rises at the first and last flop of
    # every chain and, at the top, at one flop of every tile. Each time must
    # equal the sum of the SDF's delays on that clock path, so a delay that
    # Icarus left out fails the run even where the chains still shift.
    chains = read_chains(level_dir / "scan_chains.txt")
    tile_chains = read_chains(tile_dir / "scan_chains.txt")
    probes = []
    for number in sorted(chains):
        own = [[sim_name(entry)] for entry in chains[number][1] if " chain " not in entry]
        probes += own[:1] + own[-1:]
        for entry in chains[number][1]:
            tile_chain = re.match(r"^(\S+) chain (\d+)$", entry)
            tile = tile_chain and sim_name(tile_chain.group(1))
            if tile and tile not in [names[0] for names in probes]:
                probes.append([tile, sim_name(tile_chains[int(tile_chain.group(2))][1][0])])
    if late_pin:
        probes.append([late_flop])
    probes = [names for number, names in enumerate(probes) if names not in probes[:number]]
    if len(probes) > 64:
        fail(f"{len(probes)} clock probes, more than the bench holds")
    (sim_dir / "scan_probes.vh").write_text("".join(
        f'  initial probe_name[{index}] = "{"/".join(names)}/CLK";\n'
        f"  always @(posedge {verilog_path(names + ['CLK'])}) probe_clock[{index}] = since_edge();\n"
        for index, names in enumerate(probes)))

    # ------------------------------------------------------------------------
    # Build
    # ------------------------------------------------------------------------
    # Icarus evaluates the kit's gate-level models in exact event order.
    # Verilator builds them in a minute but treats the flop's sequential
    # UDP like a blocking assignment, so a chain shifts through in one edge.
    # The models set 1ps/1fs, which the files after them inherit. -Tmin
    # takes the first field of each SDF triple, the delays at the corner's
    # least slews: a shift race is a hold race, which the early delays time.
    # Icarus takes one field for every arc, so data and clock paths come
    # from the same analysis.
    sources = [PROJECT / "tests/scan_shift_tb.sv", Path(args.models),
               PROJECT / "tb/models/ICGx2_ASAP7_75t_L.sv"]
    if top_level:
        sources.append(PROJECT / "tb/models/fakeram_256x64.sv")
    sources += netlists

    image = sim_dir / "scan_shift.vvp"
    defines = ["-DTOP_LEVEL"] if top_level else []
    started = time.time()
    status, _ = run(["iverilog", "-g2012", "-gspecify", "-ginterconnect", "-Tmin", *defines,
                     "-I", str(sim_dir), "-s", "scan_shift_tb", "-o", str(image),
                     *[str(source) for source in sources]],
                    noise=r"warning: Timing checks are not supported")
    if status != 0:
        fail("iverilog could not build the netlist")
    print(f"build {time.time() - started:.0f} s", flush=True)

    # ------------------------------------------------------------------------
    # One run a corner
    # ------------------------------------------------------------------------
    # The corners run side by side, as many as there are threads, each into
    # a log of its own. Any SDF message means a delay was left out.
    def simulate(corner):
        plusargs = [f"+lengths={lengths_file}", f"+sdf={sdf[corner][args.level]}"]
        if top_level:
            plusargs.append(f"+tile_sdf={sdf[corner]['meq_tile']}")
        log = sim_dir / f"scan_shift_{corner}.log"
        started = time.time()
        with log.open("w") as out:
            status = subprocess.run(["vvp", "-n", str(image), "-sdf-warn", *plusargs], stdout=out,
                                    stderr=subprocess.STDOUT).returncode
        return status, log, time.time() - started

    for corner in corners:
        print(f"+ vvp -n {image} -sdf-warn +sdf={sdf[corner][args.level]} > "
              f"{sim_dir / f'scan_shift_{corner}.log'}", flush=True)
    with ThreadPoolExecutor(max_workers=max(1, min(len(corners), int(args.threads)))) as pool:
        results = dict(zip(corners, pool.map(simulate, corners)))

    failed = []
    for corner in corners:
        status, log, seconds = results[corner]
        output = log.read_text()
        print(f"corner {corner}", flush=True)
        print("".join(line for line in output.splitlines(keepends=True) if not line.startswith("cycle ")),
              end="", flush=True)
        print(f"corner {corner}: simulation {seconds:.0f} s", flush=True)

        messages = re.findall(r"^(?:SDF )?(?:WARNING|ERROR).*$", output, re.MULTILINE)
        if messages:
            print(f"{len(messages)} SDF messages, the first: {messages[0]}", flush=True)
            fail(f"the SDF of corner {corner} was not applied in full")

        delays = {}
        rising_delays(sdf[corner][args.level], "", delays)
        for tile in tiles:
            rising_delays(sdf[corner]["meq_tile"], unescape(tile.lstrip("\\")) + "/", delays)
        arrivals = {name: float(value) for name, value in
                    re.findall(r"^clock  (\S+)  (-?[\d.]+) ps$", output, re.MULTILINE)}
        if len(arrivals) != len(probes):
            fail(f"{len(arrivals)} clock arrivals reported at corner {corner}, not {len(probes)}")
        for pin, arrival in arrivals.items():
            expected = clock_arrival(delays, pin)
            if expected <= 0 or abs(arrival - expected) > 0.01:
                fail(f"the clock at {pin} rises {arrival:.3f} ps after the edge, "
                     f"the SDF gives {expected:.3f} ps")
        print(f"corner {corner}: {len(arrivals)} clock arrivals as in the SDF, "
              f"{min(arrivals.values()):.1f} to {max(arrivals.values()):.1f} ps", flush=True)
        verdicts = re.findall(r"^SCAN SIM (PASS|FAIL)", output, re.MULTILINE)
        if "FAIL" in verdicts:
            failed.append(corner)
        elif status != 0 or verdicts != ["PASS"]:
            fail(f"the simulation of corner {corner} ended with status {status} and no single verdict")

    if failed:
        print(f"SCAN SIM FAIL: corners {' '.join(failed)}", flush=True)
        sys.exit(1)
    print(f"SCAN SIM PASS: corners {' '.join(corners)}", flush=True)


if __name__ == "__main__":
    main()
