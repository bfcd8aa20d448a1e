# ============================================================================
# break_chain.py : netlist copy with one scan chain broken
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from trace_chains import Netlist, trace  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--fault", choices=["cut", "enable"], default="cut")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, {})
    chain, problem = trace(netlist, arguments.chain)
    if problem is not None:
        sys.exit(f"break_chain.py: chain {arguments.chain} already broken, {problem}")
    flop = chain["flops"][len(chain["flops"]) // 2]

    # The flop in the middle of the chain loses its scan input (cut), or its
    # scan enable is tied low, which leaves every SI and QN net in place
    pin = "SI" if arguments.fault == "cut" else "SE"
    replacement = f"scan_cut_{arguments.chain}" if arguments.fault == "cut" else "1'b0"
    text = open(arguments.netlist).read()
    match = re.search(rf"\b{netlist.master(flop)}\s+{re.escape(flop)}\s*\(", text)
    if match is None:
        sys.exit(f"break_chain.py: {flop} not found in the text")
    start = match.start()
    end = text.find(";", start)
    statement, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}({replacement})", text[start:end])
    if count != 1:
        sys.exit(f"break_chain.py: {flop} has {count} {pin} pins")

    with open(arguments.output, "w") as copy:
        copy.write(text[:start] + statement + text[end:])
    print(f"break_chain.py: chain {arguments.chain}, flop {len(chain['flops']) // 2} of {len(chain['flops'])} "
          f"({flop}), {pin} now {replacement}")


if __name__ == "__main__":
    main()
