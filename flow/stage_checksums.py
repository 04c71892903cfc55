#!/usr/bin/env python3
"""Stage output checksums of one build, or of two builds side by side."""

import hashlib
import sys
from pathlib import Path

TILE = [
    "1_synth.v", "2_floorplan.odb", "3_scan.odb", "4_pdn.odb", "5_global.odb",
    "place.def", "place.odb", "cts.odb", "route.odb", "final.odb", "final.def",
    "final.v", "final.spef", "final.gds",
    "views/dre_tile.lef", "views/dre_tile.v", "views/dre_tile_ss.lib",
    "views/dre_tile_tt.lib", "views/dre_tile_ff.lib",
    "handoff/dre_tile.gds", "handoff/dre_tile_ss.spef",
    "handoff/dre_tile_func.sdc", "handoff/dre_tile_shift.sdc",
]
TOP = [
    "1_synth.v", "floorplan.odb", "pdn.odb", "place.def", "place.odb",
    "cts_tree.odb", "cts.odb", "route.odb", "route.spef", "eco_placed.odb",
    "eco.odb", "final.odb", "final.def", "final.v", "final.spef", "final.gds",
    "views/dre.lef", "views/dre.v", "views/dre_ss.lib", "views/dre_tt.lib",
    "views/dre_ff.lib", "views/dre_ss.spef", "views/dre.gds",
    "views/dre_func.sdc", "views/dre_shift.sdc",
]


def checksum(path):
    if not path.is_file():
        return None
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: stage_checksums.py BUILD [OTHER_BUILD]")
    builds = [Path(argument) for argument in sys.argv[1:]]
    failed = False
    for level, files in (("dre_tile", TILE), ("dre", TOP)):
        print(f"{level}")
        first_difference = None
        for name in files:
            sums = [checksum(build / level / name) for build in builds]
            marks = []
            if None in sums:
                marks.append("missing")
                failed = True
            elif len(sums) == 2 and sums[0] != sums[1]:
                marks.append("differs")
                failed = True
                first_difference = first_difference or name
            shown = " ".join(value or "-" * 16 for value in sums)
            print(f"  {name:28s} {shown} {' '.join(marks)}".rstrip())
        if len(builds) == 2:
            print(f"  first difference: {first_difference or 'none'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
