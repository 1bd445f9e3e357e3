#!/usr/bin/env python3
"""Names that a chip loading both products of the hand-off package would find twice.

scripts/check_package_names.py PACKAGE --product NAME LEVEL.. --product NAME LEVEL..

Each level's folder holds its LEF, its Liberty models, its netlists and its GDS. Every view must
carry the level's own name, and no LEF macro, Liberty library or cell, netlist module or GDS top
structure of one product may appear in another. GDS structures below the tops (the kit's cells,
SRAMs and vias) may be shared, but only with the same content in every file that holds them.
"""

import argparse
import hashlib
import re
import struct
import sys
from collections import defaultdict
from pathlib import Path

CORNERS = ["slow", "typ", "fast"]
NETLISTS = ["final.v", "final_pg.v", "synth.v"]

# GDS record types
ENDLIB = 0x0400
STRNAME = 0x0606
ENDSTR = 0x0700
SNAME = 0x1206
ENDEL = 0x1100
ELEMENTS = {0x0800, 0x0900, 0x0A00, 0x0B00, 0x0C00, 0x1500, 0x2D00}


def lef_names(path):
    return {"LEF macro": re.findall(r"^\s*MACRO\s+(\S+)", path.read_text(), re.MULTILINE)}


def liberty_names(path):
    text = path.read_text()
    return {"Liberty library": re.findall(r"^\s*library\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.MULTILINE),
            "Liberty cell": re.findall(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.MULTILINE)}


def netlist_names(path):
    found = re.findall(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", path.read_text(), re.MULTILINE)
    return {"netlist module": [name.lstrip("\\") for name in found]}


def gds_structures(path):
    """{structure: content digest} and the top structures of a GDS file.

    The digest is taken over the structure's elements in sorted order, so that two writers that
    order the same shapes differently give the same digest.
    """
    data = path.read_bytes()
    structures, referenced = {}, set()
    name, elements, start = None, [], 0
    position, kind = 0, None
    while kind != ENDLIB:
        if position + 4 > len(data):
            raise ValueError(f"the GDS ends at byte {len(data)} without its ENDLIB record")
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f"unreadable GDS record at byte {position}")
        if kind == STRNAME:
            name, elements = data[position + 4:position + length].rstrip(b"\0").decode(), []
        elif kind in ELEMENTS:
            start = position
        elif kind == ENDEL:
            elements.append(data[start:position + length])
        elif kind == SNAME:
            referenced.add(data[position + 4:position + length].rstrip(b"\0").decode())
        elif kind == ENDSTR:
            digest = hashlib.sha256()
            for element in sorted(elements):
                digest.update(element)
            structures[name] = digest.hexdigest()
        position += length
    return structures, sorted(set(structures) - referenced)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("package", type=Path)
    parser.add_argument("--product", nargs="+", action="append", required=True, metavar=("NAME", "LEVEL"))
    arguments = parser.parse_args()
    products = {product[0]: product[1:] for product in arguments.product}
    if len(products) < 2 or any(not levels for levels in products.values()):
        sys.exit("package names: name at least two products, each with its levels")

    faults = []
    # {kind: {name: {product: [file, ..]}}}
    defined = defaultdict(lambda: defaultdict(lambda: defaultdict(list)))
    # {structure: {product: {digest: [file, ..]}}}
    structures = defaultdict(lambda: defaultdict(lambda: defaultdict(list)))
    tops = {level for levels in products.values() for level in levels}

    for product, levels in products.items():
        for level in levels:
            views = [(f"{level}/{level}.lef", lef_names)]
            views += [(f"{level}/{level}_{corner}.lib", liberty_names) for corner in CORNERS]
            views += [(f"{level}/{netlist}", netlist_names) for netlist in NETLISTS]
            for name, reader in views:
                path = arguments.package / name
                if not path.is_file():
                    faults.append(f"{name} is missing")
                    continue
                for kind, names in reader(path).items():
                    own = path.stem if kind == "Liberty library" else level
                    if own not in names:
                        faults.append(f"{name} defines no {kind} {own} (only {', '.join(names) or 'none'})")
                    for found in names:
                        defined[kind][found][product].append(name)

            name = f"{level}/final.gds"
            path = arguments.package / name
            if not path.is_file():
                faults.append(f"{name} is missing")
                continue
            try:
                contents, top_structures = gds_structures(path)
            except ValueError as error:
                faults.append(f"{name}: {error}")
                continue
            if top_structures != [level]:
                faults.append(f"{name} has the top structures {', '.join(top_structures) or 'none'}, not {level} alone")
            for found, digest in contents.items():
                structures[found][product][digest].append(name)

    def places(owners):
        return " and ".join(f"{product} ({', '.join(sorted(files))})" for product, files in owners.items())

    # Views other than GDS: one product a name
    compared = 0
    for kind, names in defined.items():
        for found, owners in sorted(names.items()):
            compared += 1
            if len(owners) > 1:
                faults.append(f"{kind} {found} is defined by {places(owners)}")

    # GDS: a top structure in one product alone, any other shared structure the same everywhere
    shared = 0
    for found, owners in sorted(structures.items()):
        compared += 1
        if len(owners) < 2:
            continue
        files = {product: {file for files in digests.values() for file in files} for product, digests in owners.items()}
        if found in tops:
            faults.append(f"GDS top structure {found} is defined by {places(files)}")
            continue
        shared += 1
        if len({digest for digests in owners.values() for digest in digests}) > 1:
            faults.append(f"GDS structure {found} has different contents in {places(files)}")

    counts = {product: {kind: sum(1 for owners in names.values() if product in owners) for kind, names in defined.items()}
              for product in products}
    for product in products:
        counts[product]["GDS structure"] = sum(1 for owners in structures.values() if product in owners)
    kinds = {"LEF macro": "LEF macros", "Liberty library": "Liberty libraries", "Liberty cell": "Liberty cells",
             "netlist module": "netlist modules", "GDS structure": "GDS structures"}
    print(f"package names: {'product':24} " + " ".join(f"{title:>17}" for title in kinds.values()))
    for product in products:
        print(f"package names: {product:24} " + " ".join(f"{counts[product].get(kind, 0):17}" for kind in kinds))
    print(f"package names: {shared} GDS structures below the tops are shared by products (kit cells, SRAMs and vias)")
    for fault in faults:
        print(f"package names: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"package names: {compared} names compared across {len(products)} products, {len(faults)} faults, {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
