#!/usr/bin/env python3
# ============================================================================
# unit_size.py : table of cells and area by unit
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
import textwrap
from pathlib import Path

FLOPS = re.compile(r"^(DFF|SDF)")
GATES = re.compile(r"^ICG")
MACROS = re.compile(r"^fakeram")

# Units by instance, in the order of the data flow
UNITS = [
    ("u_block_in", "block-in port and staging buffer"),
    ("u_predict", "prediction and residual"),
    ("u_fwd_txfm", "forward 1-D engine"),
    ("u_fwd_transpose", "forward transpose banks"),
    ("u_quant", "quantizer and rate estimate"),
    ("u_inv_txfm", "dequantizer and inverse 1-D engine"),
    ("u_inv_transpose", "inverse transpose banks"),
    ("u_decide", "reconstruction, SSE, cost and decision"),
    ("u_seq", "block schedule and configuration"),
    ("u_result_out", "level writer and result-out port"),
    ("u_apb", "APB slave and crossings"),
    ("u_pass_through", "pass-through stages"),
    ("u_cs0 u_cs1", "coefficient store wrappers"),
    ("u_lb0 u_lb1 u_ct", "line buffer and cost table wrappers"),
    ("u_core_reset_sync u_apb_reset_sync", "reset synchronizers"),
]


def load(path):
    text = Path(path).read_text()
    start = text.find("\n{")
    if start < 0:
        sys.exit(f"unit_size.py: no statistics in {path}")
    return json.loads(text[start + 1:])


def counts(modules, name):
    """Cells, flops, clock gates and macros of a module and its submodules, and its area."""
    module = modules[name]
    # Yosys counts cells per module but gives area with the submodules
    total = {"cells": 0, "flops": 0, "gates": 0, "macros": 0, "area": module["area"]}
    for cell, number in module["num_cells_by_type"].items():
        child = "\\" + cell
        if child in modules:
            below = counts(modules, child)
            for key in ("cells", "flops", "gates", "macros"):
                total[key] += below[key] * number
            continue
        total["cells"] += number
        if FLOPS.match(cell):
            total["flops"] += number
        elif GATES.match(cell):
            total["gates"] += number
        elif MACROS.match(cell):
            total["macros"] += number
    return total


def macro_area(modules, name, areas):
    module = modules[name]
    area = 0.0
    for cell, number in module["num_cells_by_type"].items():
        child = "\\" + cell
        if child in modules:
            area += macro_area(modules, child, areas) * number
        elif MACROS.match(cell):
            area += areas[cell] * number
    return area


def main():
    parser = argparse.ArgumentParser(description="write the table of cells and area by unit")
    parser.add_argument("statistics", help="JSON of scripts/unit_size.tcl")
    parser.add_argument("output")
    parser.add_argument("--flat", required=True, help="synth_stat.txt of the flat synthesis")
    parser.add_argument("--macro-liberty", nargs="+", required=True, help="Liberty of each macro, for its area")
    args = parser.parse_args()

    data = load(args.statistics)
    modules = data["modules"]
    top = "\\sighet_txs"
    if top not in modules:
        sys.exit("unit_size.py: no module sighet_txs in the statistics")
    areas = {}
    for path in args.macro_liberty:
        text = Path(path).read_text()
        match = re.search(r"^\s*cell\s*\(\s*(\w+)\s*\).*?^\s*area\s*:\s*([0-9.]+)", text, re.M | re.S)
        if not match:
            sys.exit(f"unit_size.py: no cell area in {path}")
        areas[match.group(1)] = float(match.group(2))

    # Instance of the top module to its module's name
    instances = {}
    for cell in modules[top]["num_cells_by_type"]:
        match = re.match(r"^[^$]+\$sighet_txs\.(\w+)$", cell)
        if match:
            instances[match.group(1)] = "\\" + cell

    rows = []
    covered = set()
    for names, function in UNITS:
        total = {"cells": 0, "flops": 0, "gates": 0, "macros": 0, "area": 0.0}
        for instance in names.split():
            if instance not in instances:
                sys.exit(f"unit_size.py: no instance {instance} under sighet_txs")
            found = counts(modules, instances[instance])
            found["area"] -= macro_area(modules, instances[instance], areas)
            for key in total:
                total[key] += found[key]
            covered.add(instance)
        rows.append((names.replace(" ", ", "), function, total))
    missing = sorted(set(instances) - covered)
    if missing:
        sys.exit(f"unit_size.py: instances without a unit: {', '.join(missing)}")

    whole = counts(modules, top)
    whole["area"] -= macro_area(modules, top, areas)
    local = dict(whole)
    for _, _, total in rows:
        for key in local:
            local[key] -= total[key]
    rows.append(("top level", "unit reset registers and port buffers", local))

    # Flat synthesis of the same RTL, for the difference
    flat_text = Path(args.flat).read_text()
    match = re.search(r"^\s+(\d+)\s+\S+\s+cells$", flat_text, re.M)
    if not match:
        sys.exit(f"unit_size.py: no cell count in {args.flat}")
    flat_cells = int(match.group(1))

    # Revision of the inputs
    commit = subprocess.run(["git", "log", "-1", "--format=%h", "--", "rtl", "design.json"],
                            capture_output=True, text=True).stdout.strip() or "unknown"

    width = (36, 40, 9, 8, 7, 11, 7)
    rule = "  ".join("=" * w for w in width)

    def line(values):
        return "  ".join(f"{value:<{w}}" if i < 2 else f"{value:>{w}}"
                         for i, (value, w) in enumerate(zip(values, width))).rstrip()

    lines = [
        ".. " + "=" * 75,
        ".. unit_size.rst : cells and area by unit, generated",
        ".. " + "=" * 75,
        "",
        ".. Generated by scripts/unit_size.py (make unit-size) from the statistics of",
        f".. scripts/unit_size.tcl on the RTL of commit {commit}, {data['creator'].split(' (')[0]}.",
        ".. Do not edit.",
        "",
        "The cells of each unit are given below, from a synthesis with the",
        "hierarchy kept (``scripts/unit_size.tcl``) that follows the steps of",
        "``flow/synth.tcl``. A row counts the unit's instance and everything below",
        "it, clock gates and synchronizers included. Area is standard-cell area",
        "from Liberty, macros left out.",
        "",
        rule,
        line(("Instance", "Function", "Cells", "Flops", "ICGs", "Area (um2)", "Share")),
        rule,
    ]
    for names, function, total in rows:
        share = 100.0 * total["cells"] / whole["cells"]
        lines.append(line((names, function, f"{total['cells']:,}", f"{total['flops']:,}", f"{total['gates']:,}",
                           f"{total['area']:,.1f}", f"{share:.1f}%")))
    lines += [
        line(("all", "", f"{whole['cells']:,}", f"{whole['flops']:,}", f"{whole['gates']:,}",
              f"{whole['area']:,.1f}", "100.0%")),
        rule,
        "",
    ]
    excess = 100.0 * (whole["cells"] - flat_cells) / flat_cells
    lines += textwrap.wrap(
        f"The cell counts include the {whole['macros']} macros. Kept apart, the units cannot share an "
        f"inverter or drop a constant across a module boundary, so this total is {excess:.1f}% above the "
        f"{flat_cells:,} cells of the flat synthesis of the same RTL.", 76)
    lines.append("")
    Path(args.output).write_text("\n".join(lines))
    print(f"unit_size.py: {whole['cells']:,} cells in {len(rows)} rows, flat {flat_cells:,}, written to {args.output}")


if __name__ == "__main__":
    main()
