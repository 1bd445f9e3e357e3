#!/usr/bin/env python3
"""Hand-off package of a derivative that kept the main design's module names.

tests/cases/package_kept_names.py PACKAGE CASE

CASE gets links to the main design's level folders of PACKAGE, and beside them folders of the
derivative's levels that hold the main design's views under the derivative's file names. The
name check must find rsd_part and rsd_top in both products.
"""

import sys
from pathlib import Path

LEVELS = {"rsd_part": "rsd_part_deep", "rsd_top": "rsd_top_deep"}

package, case = Path(sys.argv[1]).resolve(), Path(sys.argv[2])
case.mkdir(parents=True, exist_ok=True)
for main, deep in LEVELS.items():
    source = package / main
    if not source.is_dir():
        sys.exit(f"package kept names: {source} is missing")
    (case / main).symlink_to(source, target_is_directory=True)
    (case / deep).mkdir()
    for view in source.iterdir():
        (case / deep / view.name.replace(main, deep)).symlink_to(view)
