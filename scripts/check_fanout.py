# ============================================================================
# check_fanout.py : flop loads through buffer and inverter trees
# ============================================================================

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from session import Session  # noqa: E402

# Specification's limit on the loads of a flop after placement
LOAD_LIMIT = 32

# Buffers, hold buffers and inverters pass their loads on to the flop
TRANSPARENT = re.compile(r"^(BUF|HB\d|INV|CKINVDC)x")

# Scan pins of flops and clock gates belong to the scan network
SCAN_PINS = {"SI", "SE"}

# The fakeram clock pins are declared as signals in the kit's LEF
MACRO_CLOCK_PINS = {"clk"}

# Bit index of a register as synthesis names it (name[7]_reg)
BIT_INDEX = re.compile(r"\[\d+\](?=_reg$)")


def is_flop(master):
    """A standard cell with a clock pin whose output is data, not a gated clock."""
    if master.isBlock():
        return False
    clocked = any(mterm.getSigType() == "CLOCK" and mterm.getIoType() == "INPUT"
                  for mterm in master.getMTerms())
    gate = any(mterm.getName() == "GCLK" for mterm in master.getMTerms())
    return clocked and not gate


def is_counted(iterm):
    mterm = iterm.getMTerm()
    if mterm.getSigType() == "CLOCK" or mterm.getName() in SCAN_PINS:
        return False
    if iterm.getInst().getMaster().isBlock() and mterm.getName() in MACRO_CLOCK_PINS:
        return False
    return True


def leaf_loads(net):
    """Loads reached from a net through buffers and inverters, and the buffers passed."""
    loads = 0
    buffers = 0
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        loads += sum(1 for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if TRANSPARENT.match(inst.getMaster().getName()):
                buffers += 1
                pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
            elif is_counted(iterm):
                loads += 1
    return loads, buffers


def plain(name):
    return name.replace("\\", "")


def label(inst):
    """Instance name, and for a flop that synthesis left unnamed, the net at its D pin."""
    name = plain(inst.getName())
    data = inst.findITerm("D")
    if name.startswith("_") and data is not None and data.getNet() is not None:
        name += f" (D from {plain(data.getNet().getName())})"
    return name


def main():
    parser = argparse.ArgumentParser(description="hold every flop to its load limit, through buffer trees")
    parser.add_argument("database")
    parser.add_argument("--limit", type=int, default=LOAD_LIMIT)
    parser.add_argument("--worst", type=int, default=20, help="flops and registers listed")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        print(f"FAIL  no database {args.database}")
        print("check_fanout: 1 failures")
        sys.exit(1)
    session = Session()
    try:
        block = session.open(args.database)
    except Exception as error:
        print(f"FAIL  {args.database} cannot be read: {error}")
        print("check_fanout: 1 failures")
        sys.exit(1)

    # Loads of every flop output
    flops = []
    for inst in block.getInsts():
        if not is_flop(inst.getMaster()):
            continue
        loads = 0
        buffers = 0
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet():
                reached, passed = leaf_loads(iterm.getNet())
                loads += reached
                buffers += passed
        flops.append((loads, buffers, label(inst), inst.getMaster().getName()))
    flops.sort(key=lambda flop: (-flop[0], flop[2]))
    over = [flop for flop in flops if flop[0] > args.limit]

    # Distribution
    print(f"Flops: {len(flops)}")
    for bound in sorted({8, 16, 32, 64, 128, args.limit}):
        print(f"  over {bound:>4} loads: {sum(1 for flop in flops if flop[0] > bound):>6}")

    # Worst flops
    print(f"\n{'Loads':>6}  {'Buffers':>7}  Flop")
    for loads, buffers, name, master in flops[:args.worst]:
        print(f"{loads:>6}  {buffers:>7}  {name} ({master})")

    # Registers with bits over the limit
    registers = collections.defaultdict(list)
    for loads, buffers, name, master in over:
        registers[BIT_INDEX.sub("[*]", name)].append(loads)
    if registers:
        print(f"\nRegisters with bits over {args.limit} loads: {len(registers)}")
        print(f"{'Bits':>6}  {'Worst':>6}  Register")
        ranked = sorted(registers.items(), key=lambda item: (-max(item[1]), item[0]))
        for name, loads in ranked[:args.worst]:
            print(f"{len(loads):>6}  {max(loads):>6}  {name}")

    # Limit
    failures = 0
    if not flops:
        print(f"FAIL  no flop in {args.database}")
        failures += 1
    else:
        print(f"\n{'PASS' if not over else 'FAIL'}  {len(over)} flops over {args.limit} loads, "
              f"worst {flops[0][0]} ({flops[0][2]})")
        failures += 1 if over else 0

    print(f"check_fanout: {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
