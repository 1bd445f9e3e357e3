#!/usr/bin/env python3
"""Stricter copy of the kit's antenna deck, written at build time.

scripts/antenna/strict_deck.py KIT_DECK OUT

The kit's deck sets one diode flag for each net from its whole connectivity, so a diode that only
a higher metal joins protects the gate at every layer. In this copy each layer's ratio is taken
from the net as it stands when that layer is etched, and counts as zero only where a diode of
more than 0.16 um2 is joined by then. The sum of the ratios is then held to the limit without a
diode. Each edit must match the kit's text exactly as expected, so a changed deck stops here.
"""

import os
import re
import sys

EDITS = [
    # diode flag of the whole net: never set
    (re.escape("area(d) > 0.16 ? 1 : 0"), "0", 1),
    # every layer's net sees the diode layer as well
    (re.escape("{ var => eval(layer.to_s) }"), '{ "d" => diode, var => eval(layer.to_s) }', 1),
    # a layer's ratio is zero where a diode is joined at that layer
    (re.escape("area(#{var}) / area"), "(area(d) > 0.16 ? 0 : area(#{var}) / area)", 1),
]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[2])
    kit_deck, out = sys.argv[1:]
    text = open(kit_deck).read()
    for pattern, replacement, expected in EDITS:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count != expected:
            sys.exit(f"strict deck: '{pattern}' matched {count} times in {kit_deck}, {expected} expected")
    # The rule values lie beside the kit's deck.
    folder = os.path.dirname(os.path.abspath(kit_deck))
    text, count = re.subn(r"^(\s*)script_dir = .*$", lambda match: f"{match.group(1)}script_dir = '{folder}'",
                          text, flags=re.M)
    if count != 1:
        sys.exit(f"strict deck: script_dir set {count} times in {kit_deck}, once expected")
    with open(out, "w") as channel:
        channel.write(text)


if __name__ == "__main__":
    main()
