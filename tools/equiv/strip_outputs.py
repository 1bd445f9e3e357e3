#!/usr/bin/env python3
"""Copy a netlist with some outputs of its top module turned into inner wires."""
import re
import sys


def strip(text, top, names):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"strip_outputs: no module {top}")
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in names]
    if len(kept) + len(names) != len(ports):
        sys.exit(f"strip_outputs: {top} lacks some of {' '.join(names)}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # The declaration stays, as a wire, so that every connection to it still reads
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for name in names:
        body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;",
                              r"wire\1" + name + ";", body, count=1)
        if count != 1:
            sys.exit(f"strip_outputs: no output declaration of {name}")
    return text[:body_start] + body + text[body_end:]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: strip_outputs.py NETLIST OUT TOP PORT..")
    source, target, top = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, top, sys.argv[4:]))


if __name__ == "__main__":
    main()
