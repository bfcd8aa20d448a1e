# ============================================================================
# open_pin.py : netlist with one input pin of one instance left open
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("instance")
    parser.add_argument("pin")
    parser.add_argument("--output")
    arguments = parser.parse_args()

    # Flattened names are escaped identifiers, which end at a blank
    name = arguments.instance if arguments.instance.startswith("\\") else "\\" + arguments.instance
    text = open(arguments.netlist).read()
    match = re.search(rf"\b\w+\s+{re.escape(name)}\s+\(", text)
    if match is None:
        sys.exit(f"open_pin.py: {arguments.instance} not found")
    end = text.find(";", match.start())
    statement, count = re.subn(rf"\.{arguments.pin}\s*\([^()]*\)", f".{arguments.pin}()",
                               text[match.start():end])
    if count != 1:
        sys.exit(f"open_pin.py: {arguments.instance} has {count} pins {arguments.pin}")

    with open(arguments.output or arguments.netlist, "w") as netlist:
        netlist.write(text[:match.start()] + statement + text[end:])
    print(f"open_pin.py: {arguments.instance} pin {arguments.pin} left open")


if __name__ == "__main__":
    main()
