"""Writes the routed blocks that the route-stage tests start from into
FOLDER: the cts test block, stitched by the place stage, then routed and
filled by route_skewed.tcl, the hand-stitched linked block with its
link buffers, placed and routed by build_linked.tcl, and the hand-stitched
recovery block with its functional paths in three groups, placed and routed
by build_recovery.tcl. Usage: make_routed.py FOLDER"""

import re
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


def linked_config():
    """The skewed block's configuration with the linked block's top, SDC and
    synchronizer rules."""
    text = (HERE / "skewed.toml").read_text()
    edits = [
        ('top = "skewed"', 'top = "linked"'),
        ('functional = "tests/cases/routestage/skewed_functional.sdc"',
         f'functional = "{HERE / "linked_functional.sdc"}"'),
        ('shift = "tests/cases/cts/skewed_shift.sdc"', f'shift = "{HERE / "linked_shift.sdc"}"'),
        ("[cells]", '[rules]\nsynchronizer = ["u_sync.stage*"]\ndont_touch = ["u_sync.stage*"]\n\n[cells]'),
        ("[margins]", "[margins]\nadded_area_fraction = 1.0"),
    ]
    for old, new in edits:
        if old not in text:
            raise RuntimeError(f"skewed.toml has no line {old!r} to edit for the linked block")
        text = text.replace(old, new)
    return text


def build_linked(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    paths = {"placed": folder / "linked_placed.odb", "routed": folder / "linked_routed.odb",
             "scandef": HERE / "linked.scandef", "config": folder / "linked.toml"}
    paths["config"].write_text(linked_config())
    openroad.run_tcl(HERE / "build_linked.tcl", folder / "build_linked.log",
                     {"LULUA_TEST_PLACED": paths["placed"].resolve(), "LULUA_TEST_ODB": paths["routed"].resolve()},
                     timeout=600, threads=2)
    return paths


def build_recovery(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    paths = {"placed": folder / "recovery_placed.odb", "routed": folder / "recovery_routed.odb",
             "scandef": HERE / "recovery.scandef", "config": HERE / "recovery.toml"}
    openroad.run_tcl(HERE / "build_recovery.tcl", folder / "build_recovery.log",
                     {"LULUA_TEST_PLACED": paths["placed"].resolve(), "LULUA_TEST_ODB": paths["routed"].resolve()},
                     timeout=600, threads=2)
    return paths


def dont_touch_edits(text, netlist):
    """Lines of a change list that would edit a dont-touch instance, a pin
    of one, or a net that the database flags."""
    instances = {name for name, instance in netlist.instances.items() if instance.dont_touch}
    nets = {name for name, net in netlist.nets.items() if net.dont_touch}
    found = []
    for line in text.splitlines():
        named = set(re.findall(r"findInst \{([^}]*)\}", line))
        touched = set(re.findall(r"findNet \{([^}]*)\}", line))
        pin = re.search(r"findInst \{([^}]*)\}\] findITerm \{([^}]*)\}\] disconnect", line)
        if pin is not None and pin.group(1) in netlist.instances:
            touched.add(netlist.instances[pin.group(1)].pins.get(pin.group(2)))
        port = re.search(r"findBTerm \{([^}]*)\}\] disconnect", line)
        if port is not None:
            touched.add(netlist.ports[port.group(1)].net)
        if named & instances or touched & nets or "setDoNotTouch" in line:
            found.append(line)
    return found


if __name__ == "__main__":
    print(*build(sys.argv[1]))
    print(*build_linked(sys.argv[1]).values())
    print(*build_recovery(sys.argv[1]).values())
