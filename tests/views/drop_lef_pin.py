#!/usr/bin/env python3
# ============================================================================
# drop_lef_pin.py : copy of an abstract with one pin removed
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="write a copy of a LEF without one PIN")
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--pin", default="bi_valid")
    args = parser.parse_args()

    text = Path(args.lef).read_text()
    pattern = re.compile(rf"^\s*PIN {re.escape(args.pin)}\s*$.*?^\s*END {re.escape(args.pin)}\s*$\n", re.M | re.S)
    text, count = pattern.subn("", text)
    if count != 1:
        sys.exit(f"drop_lef_pin.py: PIN {args.pin} found {count} times in {args.lef}")
    Path(args.output).write_text(text)
    print(f"drop_lef_pin.py: {args.output} without PIN {args.pin}")


if __name__ == "__main__":
    main()
