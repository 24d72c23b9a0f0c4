"""Writes the routed skewed block that the route-stage tests start from
into FOLDER: the cts test block, stitched by the place stage, then routed
and filled by route_skewed.tcl. Usage: make_routed.py FOLDER"""

import sys
from pathlib import Path

from lulua_scan import cli, openroad

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]


def build(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    placed = folder / "skewed.odb"
    openroad.run_tcl(ROOT / "tests" / "cases" / "cts" / "build.tcl", folder / "build.log",
                     {"LULUA_TEST_ODB": placed.resolve()}, timeout=600)
    code = cli.main(["place", "--config", str(HERE / "skewed.toml"), "--db", str(placed),
                     "--out", str(folder / "place")])
    if code != 0:
        raise RuntimeError(f"place stage exited with {code}")
    routed = folder / "routed.odb"
    openroad.run_tcl(HERE / "route_skewed.tcl", folder / "route.log",
                     {"LULUA_TEST_INPUT": (folder / "place" / "result.odb").resolve(),
                      "LULUA_TEST_ODB": routed.resolve()}, timeout=600, threads=2)
    return routed, folder / "place" / "scan.def"


if __name__ == "__main__":
    print(*build(sys.argv[1]))
