#!/usr/bin/env python3
# ============================================================================
# strict_antenna_deck.py   Antenna deck without the kit's diode credit
# ============================================================================

# The kit's antenna deck judges a net with any diode by the limits with a
# protection diode, and counts as a diode a driver that only a higher metal
# joins, so the antennas of nets into the pads and SRAMs pass. This copy,
# written into the build folder, judges every net whose diode is 0.16 um2 or
# smaller by the limits without a diode.

import argparse
import re
import sys
from pathlib import Path

EDITS = [
    ("diode presence",
     re.compile(r"area\(d\) > 0\.16 \? 1 : 0"),
     "0"),
    ("diode in each ratio",
     re.compile(r"\{ var => "),
     '{ "d" => diode, var => '),
    ("ratio of a net with a diode",
     re.compile(r"area\(#\{var\}\) / area"),
     "area(d) > 0.16 ? 0 : area(#{var}) / area"),
    ("rule folder",
     re.compile(r"^\s*script_dir = .*$", re.MULTILINE),
     None),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--deck", required=True, help="the kit's antenna.drc")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    deck = Path(args.deck)
    text = deck.read_text()
    for name, pattern, replacement in EDITS:
        if replacement is None:
            replacement = f"script_dir = '{deck.parent}'"
        text, count = pattern.subn(lambda match: replacement, text)
        if count != 1:
            print(f"FAIL strict-antenna-deck: {name} found {count} times in {deck}, not once")
            return 1
    Path(args.output).write_text(text)
    print(f"wrote {args.output} from {deck}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
