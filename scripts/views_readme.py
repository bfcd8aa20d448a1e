#!/usr/bin/env python3
# ============================================================================
# views_readme.py : index of the hand-off views
# ============================================================================

import argparse
import hashlib
import json
import re
import subprocess
import time
from pathlib import Path

DESIGN = "sighet_txs"
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]

# File, and how it was made
FILES = [
    (f"{DESIGN}.gds", "GDS of the final database, streamed by the kit's def2stream.py with the cell layouts "
                      "(the fakeram macros are empty cells)"),
    (f"{DESIGN}.lef", "abstract of the final database (write_abstract_lef -bloat_occupied_layers)"),
    (f"{DESIGN}.v", "final netlist without taps, fill and decap (write_verilog)"),
    (f"{DESIGN}.spef", "parasitics of the final database from the kit's extraction rules, one model for "
                       "every corner"),
    ("func.sdc", "constraints/func.sdc with the port reference registers resolved (flow/views_sdc.tcl)"),
    ("shift.sdc", "constraints/shift.sdc, likewise"),
    *[(f"{DESIGN}_{corner}.lib", f"timing model at {corner}, functional mode, one corner in its session "
                                 "(flow/timing_model.tcl)") for corner in CORNERS],
    *[(f"timing/{mode}_{corner}.rpt", f"setup, hold and port paths, {mode} mode at {corner} "
                                      "(flow/views_timing.tcl)") for mode in MODES for corner in CORNERS],
    ("latency.rpt", "leaf turnaround and pass-through latency (tests/latency/run.sh)"),
    ("check.rpt", "view check (scripts/check_views.py)"),
]

LIMITS = """Known limits:
- The fakeram macros have a typical view only. Timing through them is
  derated by 10% in the SDC, and power and IR figures rest on that view
  and on 1.5 mW counted for each macro, so figures through the macros are
  estimates.
- The Liberty views are written without the SDC's derates (OpenSTA sets
  derates, port delays and port loads aside while it builds a model), with
  ideal input edges and no driving cell, so the chip applies its own derate
  and drivers. VDD and VSS appear in them as plain inputs without arcs.
- The LEF obstructs every layer from M1 to M9 over the whole outline, so
  the chip routes no signal over the block and reaches the M9 supply pins
  from above.
"""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def size(path):
    value = path.stat().st_size
    for unit in ("B", "KB", "MB", "GB"):
        if value < 1024 or unit == "GB":
            return f"{value:.0f} {unit}" if unit == "B" else f"{value:.1f} {unit}"
        value /= 1024


def power_section(report, database, database_hash):
    if not report.is_file():
        return [f"Not available: no sign-off report at {report}."]
    try:
        data = json.loads(report.read_text())
        inputs = data.get("inputs", {})
        checks = data["checks"]
    except (ValueError, KeyError) as error:
        return [f"Not available: {report} cannot be read ({error})."]
    recorded = next((value for key, value in inputs.items() if key.endswith("final.odb")), None)
    if recorded != database_hash:
        return [f"Not available: {report} was made on another database than {database}."]
    lines = [f"From {report} (verdict {data.get('verdict', 'unknown')}), made on this database:", ""]
    for check in ("power", "ir"):
        entry = checks.get(check)
        if not entry:
            lines.append(f"{check}: not in the report")
            continue
        lines.append(f"{check}: {entry['status']}")
        lines += [f"  {item['name']}: {item['text']}" for item in entry.get("items", [])]
        lines += [f"  note: {note}" for note in entry.get("notes", [])]
    return lines


def main():
    parser = argparse.ArgumentParser(description="write the index of the hand-off views")
    parser.add_argument("--views", default=f"build/{DESIGN}/views")
    parser.add_argument("--database", default=f"build/{DESIGN}/final.odb")
    parser.add_argument("--signoff-report", default=f"build/signoff/{DESIGN}/report.json")
    args = parser.parse_args()

    views = Path(args.views)
    database = Path(args.database)
    database_hash = sha256(database) if database.is_file() else "missing"
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.strip()

    lines = [
        f"{DESIGN} hand-off views",
        "=" * (len(DESIGN) + 15),
        "",
        f"Made by make views from {database} (sha256 {database_hash[:16]}),",
        f"checkout {commit or 'unknown'}{', with local changes' if changed else ''}, "
        f"index written {time.strftime('%Y-%m-%d %H:%M')}.",
        "",
        f"{'File':<24}{'Size':>10}  Made by",
    ]
    for name, made in FILES:
        path = views / name
        lines.append(f"{name:<24}{size(path) if path.is_file() else 'missing':>10}  {made}")

    # Verdicts of the checks
    lines += ["", "Checks:"]
    check = views / "check.rpt"
    verdict = re.findall(r"^VIEWS .*$", check.read_text(), re.M) if check.is_file() else []
    lines.append(f"  views: {verdict[-1] if verdict else 'not run'} (check.rpt)")
    latency = views / "latency.rpt"
    if latency.is_file():
        text = latency.read_text()
        for key, body in re.findall(r"^-- (.+?) -+$(.*?)(?=^-- |\Z)", text, re.M | re.S):
            found = re.search(r"^Verdict\s+(.*)$", body, re.M)
            lines.append(f"  latency, {key}: {found.group(1) if found else 'no verdict'} (latency.rpt)")
    else:
        lines.append("  latency: not run")

    # Timing summary
    lines += ["", f"{'Timing':<16}{'setup (ps)':>12}{'hold (ps)':>12}"]
    for mode in MODES:
        for corner in CORNERS:
            path = views / "timing" / f"{mode}_{corner}.rpt"
            text = path.read_text() if path.is_file() else ""
            setup = re.search(r"^worst setup slack (\S+) ps$", text, re.M)
            hold = re.search(r"^worst hold slack (\S+) ps$", text, re.M)
            lines.append(f"{mode + ' ' + corner:<16}{setup.group(1) if setup else 'missing':>12}"
                         f"{hold.group(1) if hold else 'missing':>12}")

    lines += ["", "Power and IR drop:"]
    lines += power_section(Path(args.signoff_report), database, database_hash)
    lines += ["", LIMITS]

    (views / "README").write_text("\n".join(lines))
    print(f"views_readme.py: wrote {views / 'README'}")


if __name__ == "__main__":
    main()
