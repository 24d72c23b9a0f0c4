import json
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "cases" / "spec"))

import spec_harness as h  # noqa: E402

CASE = "r3_links"

# the pins that serve only the scan path: SI pins, the scan-out port, and the
# inputs of the two hold buffers and of the mid-link buffer
SCAN_LOADS = {("e0_reg", "SI"), ("hold_a", "A"), ("hold_b", "A"), ("e1_reg", "SI"),
              ("buf_mid", "A"), ("e2_reg", "SI"), ("PIN", "so0")}


@pytest.fixture(scope="module")
def placed(tmp_path_factory):
    folder = tmp_path_factory.mktemp("measure")
    database, _ = h.build_database(h.load_facts(CASE), folder)
    return folder, database


def wirelength(measured):
    """The total scan-connection wirelength in measure's JSON: a top-level
    number or table whose key names the wirelength, else the sum over chains."""
    keys = sorted(measured, key=lambda key: "scan" not in key.lower())
    for key in keys:
        value = measured[key]
        if "wirelength" in key.lower():
            if isinstance(value, (int, float)):
                return value
            if isinstance(value, dict) and isinstance(value.get("total"), (int, float)):
                return value["total"]
    chains = measured.get("chains") or []
    values = [value for chain in chains for key, value in chain.items()
              if "wirelength" in key.lower() and isinstance(value, (int, float))]
    assert values, f"no scan-connection wirelength in measure's JSON: {sorted(measured)}"
    return sum(values)


def measure(folder, database, name):
    report = folder / f"{name}.json"
    result = h.lulua("measure", "--config", h.CONFIG / f"{CASE}.toml", "--db", database,
                     "--scandef", h.HERE / f"{CASE}.scandef", "--json", report, cwd=folder)
    return result, report


def test_r3_scan_wirelength_counts_scan_branches_only(placed):
    """R3: QN to HB to HB to SI counts every wire of its three nets; on the
    net whose driver feeds both a mid-link buffer and logic, only the branch
    from the branch point to the buffer counts."""
    folder, database = placed
    full = h.route_database(database, h.load_facts(CASE), folder, SCAN_LOADS | {("u_logic", "A")},
                            name="all_counted")[1]
    routed, expected = h.route_database(database, h.load_facts(CASE), folder, SCAN_LOADS)
    assert full - expected > 10.0, "case does not separate the functional branch"

    result, report = measure(folder, routed, "measure")
    assert result.returncode == 0, h.describe(result)
    measured = wirelength(json.loads(report.read_text()))
    assert measured == pytest.approx(expected, abs=0.01), \
        f"measured {measured} um, expected {expected} um (all branches would give {full} um)"


def test_r3_unrouted_scan_net_is_error(placed):
    """R3: a scan net with loads and no routed wire is an error, not a zero."""
    folder, database = placed
    routed, _ = h.route_database(database, h.load_facts(CASE), folder, SCAN_LOADS,
                                 skip={"hold_a_y"}, name="unrouted")
    result, report = measure(folder, routed, "unrouted")
    h.assert_bad_input(result, "hold_a_y")
