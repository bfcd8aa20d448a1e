#!/usr/bin/env python3
# ============================================================================
# report.py : one design's section of the latency report
# ============================================================================

import argparse
import re
from pathlib import Path

TITLE = """sighet_txs latency report
=========================

Leaf turnaround and pass-through latency in clk cycles, measured by
tests/latency/run.sh on the workload vectors. Each design simulated has a
section of its own, which is replaced when that design is simulated again.
"""

MARK = re.compile(r"^-- (.+?) -+$")
WIDTH = 76


def sections(text):
    found = {}
    key = None
    for line in text.splitlines():
        match = MARK.match(line)
        if match:
            key = match.group(1)
            found[key] = []
        if key is not None:
            found[key].append(line)
    return {key: "\n".join(lines).rstrip() + "\n" for key, lines in found.items()}


def figure(value, unit="cycles"):
    return "not measured" if value is None else f"{value} {unit}"


def main():
    parser = argparse.ArgumentParser(description="write one design's section of the latency report")
    parser.add_argument("--report", required=True)
    parser.add_argument("--key", required=True, help="RTL or the netlist's path")
    parser.add_argument("--design", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--turnaround", type=int)
    parser.add_argument("--bound", type=int)
    parser.add_argument("--latency-best", type=int)
    parser.add_argument("--latency-worst", type=int)
    parser.add_argument("--verdict", choices=["PASS", "FAIL"], required=True)
    parser.add_argument("--reason", default="")
    args = parser.parse_args()

    # Figures against their bounds
    if args.turnaround is None or args.bound is None:
        turnaround_verdict = "not measured" if args.turnaround is None else "no bound"
    else:
        turnaround_verdict = "met" if args.turnaround <= args.bound else "missed"
    if args.latency_best is None or args.latency_worst is None:
        latency = "not measured"
        latency_verdict = "not measured"
    else:
        latency = f"{args.latency_best} to {args.latency_worst} cycles"
        latency_verdict = "met" if args.latency_best == args.latency_worst == 2 else "missed"

    bound = "not known" if args.bound is None else f"at most {args.bound} cycles"
    rows = [
        ("Figure", "Measured", "Bound", "Verdict"),
        ("leaf turnaround", figure(args.turnaround), bound, turnaround_verdict),
        ("pass-through latency", latency, "exactly 2 cycles", latency_verdict),
    ]
    table = [f"{a:<24}{b:<18}{c:<24}{d}" for a, b, c, d in rows]

    verdict = args.verdict if not args.reason else f"{args.verdict}, {args.reason}"
    lines = [
        f"-- {args.key} ".ljust(WIDTH, "-"),
        "",
        f"{'Design':<14}{args.design}",
        f"{'Commit':<14}{args.commit}",
        f"{'Run':<14}{args.run}",
        f"{'Log':<14}{args.log}",
        "",
        *table,
        "",
        f"{'Verdict':<14}{verdict}",
    ]
    section = "\n".join(lines) + "\n"

    # Merge with the sections of other designs, the RTL first
    path = Path(args.report)
    found = sections(path.read_text()) if path.is_file() else {}
    found[args.key] = section
    order = sorted(found, key=lambda key: (key != "RTL", key))
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(TITLE + "".join("\n" + found[key] for key in order))


if __name__ == "__main__":
    main()
