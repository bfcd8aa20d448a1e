# ============================================================================
# check_vt.py : SLVT share of the standard cells
# ============================================================================

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from session import Session  # noqa: E402

# Specification's limit, in percent of all cells
SLVT_LIMIT = 32.0
FLAVOURS = ["L", "R", "SL"]
SUFFIX = "_ASAP7_75t_"

# Well taps, endcaps, fill and decap carry no logic and are all LVT, so they
# are left out of both counts instead of diluting the share
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")


def flavour(master):
    name = master.getName()
    if SUFFIX not in name:
        return None
    tag = name.rsplit(SUFFIX, 1)[1]
    return tag if tag in FLAVOURS else None


def main():
    parser = argparse.ArgumentParser(description="hold the SLVT share of the standard cells to its limit")
    parser.add_argument("database")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT, help="percent of all cells")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        print(f"FAIL  no database {args.database}")
        print("check_vt: 1 failures")
        sys.exit(1)
    session = Session()
    try:
        block = session.open(args.database)
    except Exception as error:
        print(f"FAIL  {args.database} cannot be read: {error}")
        print("check_vt: 1 failures")
        sys.exit(1)

    # Count by flavour
    counts = collections.Counter()
    physical = collections.Counter()
    unknown = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if master.getType().startswith(PHYSICAL_TYPES):
            physical[master.getType()] += 1
            continue
        tag = flavour(master)
        if tag is None:
            unknown[master.getName()] += 1
        else:
            counts[tag] += 1
    total = sum(counts.values()) + sum(unknown.values())

    print(f"{'Flavour':<8}  {'Cells':>8}  {'Share':>7}")
    for tag in FLAVOURS:
        share = 100.0 * counts[tag] / total if total else 0.0
        print(f"{tag:<8}  {counts[tag]:>8}  {share:>6.2f}%")
    if unknown:
        print(f"{'other':<8}  {sum(unknown.values()):>8}")
    print(f"{'total':<8}  {total:>8}")
    left_out = ", ".join(f"{count} {kind}" for kind, count in sorted(physical.items()))
    print(f"Left out by LEF class: {left_out if left_out else 'none'}, and the macros")

    # Limit
    failures = 0
    if total == 0:
        print(f"FAIL  no standard cell in {args.database}")
        failures += 1
    if unknown:
        print(f"FAIL  cells of no known flavour: {sorted(unknown)[:8]}")
        failures += 1
    if total:
        share = 100.0 * counts["SL"] / total
        passed = share <= args.limit
        print(f"{'PASS' if passed else 'FAIL'}  SLVT share {share:.2f}% "
              f"({counts['SL']} of {total} cells, at most {args.limit:g}%)")
        failures += 0 if passed else 1

    print(f"check_vt: {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
