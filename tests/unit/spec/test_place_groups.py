import re
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "cases" / "spec"))

import spec_harness as h  # noqa: E402

DLL = h.LOCKUP_LOW
DHL = h.LOCKUP_HIGH


def groups_by_name(case, rules):
    """Element name to its expected clock group, from the naming of the case."""
    groups = {}
    for instance in h.load_facts(case)["instances"]:
        if instance["master"].startswith("SDF"):
            for pattern, group in rules:
                if re.match(pattern, instance["name"]):
                    groups[instance["name"]] = group
                    break
            else:
                raise AssertionError(f"no group for {instance['name']}")
    return groups


R1_GROUPS = [(r"a_fall", "clk_a_fall"), (r"b_fall", "clk_b_fall"),
             (r"a_rise", "clk_a_rise"), (r"b_rise", "clk_b_rise"),
             (r"fall_", "clk_a_fall"), (r"rise_", "clk_a_rise")]

# leaf polarity of every group's clock nets, and the latches expected along
# the one chain, written out from the lockup table
R1_CASES = {
    "r1_direct": ({"clk_a_fall": 0, "clk_b_fall": 0, "clk_a_rise": 0, "clk_b_rise": 0},
                  ["clk_a_fall", "clk_b_fall", "clk_a_rise", "clk_b_rise"], [DHL, DLL, DLL]),
    "r1_inverted": ({"clk_a_fall": 1, "clk_b_fall": 1, "clk_a_rise": 1, "clk_b_rise": 1},
                    ["clk_a_fall", "clk_b_fall", "clk_a_rise", "clk_b_rise"], [DLL, DHL, DHL]),
    "r1_same_tree": ({"clk_a_fall": 1, "clk_a_rise": 0},
                     ["clk_a_fall", "clk_a_rise"], [DHL]),
}


def test_lockup_table_as_written():
    """The test's copy of the lockup table, checked against its rows."""
    assert h.lockup_master("rise", "rise", 0) == DLL
    assert h.lockup_master("rise", "rise", 1) == DHL
    assert h.lockup_master("fall", "fall", 0) == DHL
    assert h.lockup_master("fall", "fall", 1) == DLL
    assert h.lockup_master("fall", "rise", 0) == DLL
    assert h.lockup_master("fall", "rise", 1) == DHL
    with pytest.raises(KeyError):
        h.lockup_master("rise", "fall", 0)


@pytest.mark.parametrize("case", sorted(R1_CASES))
def test_r1_lockup_master_by_edge_and_leaf(case, tmp_path):
    """R1: falling to falling, falling to rising and rising to rising in
    another tree, on direct and inverted leaf nets; rising to falling never
    made."""
    polarity, order, masters = R1_CASES[case]
    result, out = h.place_facts(case, tmp_path)
    h.assert_ok(result)
    config = {"scan_in": ["si0"], "scan_out": ["so0"]}
    chains = h.check_chain_rules(h.read_scandef(out), config, groups_by_name(case, R1_GROUPS))

    pieces = chains["chain0"]
    assert [piece.partitions[0] for piece in pieces] == order
    joins = h.boundaries(pieces)
    assert len(joins) == len(masters)

    latches = h.report_latches(h.read_report(out))
    assert len(latches) == len(masters), latches
    changes = (out / "changes.tcl").read_text().splitlines()
    for (latch, _, _, before, after), master in zip(joins, masters):
        source, sink = before.partitions[0], after.partitions[0]
        assert master == h.lockup_master(h.edge_of(source), h.edge_of(sink), polarity[source])
        assert latches.get(latch) == master, f"{latch} from {source} to {sink}: {latches.get(latch)}"
        assert any(latch in line and master in line for line in changes), \
            f"no change adds {latch} as {master}"


def test_r2_interleaved_groups(tmp_path):
    """R2: rising and falling elements of one tree mixed in space, three
    chains. Each chain visits each group once, falling groups first, with one
    latch at each group change and no rising-to-falling link."""
    result, out = h.place_facts("r2_interleaved", tmp_path)
    h.assert_ok(result)
    groups = groups_by_name("r2_interleaved", [(r"eg_rise", "clk_e_rise"),
                                                (r"eg_fall", "clk_e_fall"),
                                                (r"core", "clk_c_rise")])
    config = {"scan_in": ["si0", "si1", "si2"], "scan_out": ["so0", "so1", "so2"]}
    chains = h.check_chain_rules(h.read_scandef(out), config, groups)

    assert sorted(len(h.chain_elements(c)) for c in chains.values()) == [13, 13, 14]
    changes = sum(len(h.boundaries(chain)) for chain in chains.values())
    assert changes == sum(len(chain) - 1 for chain in chains.values())
    latches = h.report_latches(h.read_report(out))
    assert len(latches) == changes
    for chain in chains.values():
        for latch, stop, start, before, after in h.boundaries(chain):
            assert (stop, start) == ("D", "Q")
            assert latches[latch] == h.lockup_master(
                h.edge_of(before.partitions[0]), h.edge_of(after.partitions[0]), 0)


def test_balance_uneven_case(tmp_path):
    """Balance: 50 elements in 3 groups over 7 chains, every length within one
    bit of the mean (six of 7 bits and one of 8)."""
    result, out = h.place_facts("balance", tmp_path)
    h.assert_ok(result)
    groups = groups_by_name("balance", [(r"a_fall", "clk_a_fall"), (r"a_rise", "clk_a_rise"),
                                        (r"b_rise", "clk_b_rise")])
    config = {"scan_in": [f"scan_in[{i}]" for i in range(7)],
              "scan_out": [f"scan_out[{i}]" for i in range(7)]}
    chains = h.check_chain_rules(h.read_scandef(out), config, groups)

    lengths = {name: len(h.chain_elements(chain)) for name, chain in chains.items()}
    assert sorted(lengths.values()) == [7, 7, 7, 7, 7, 7, 8]
    assert all(abs(length - 50 / 7) < 1 for length in lengths.values())

    report = h.read_report(out)
    assert "chains" in report, "report.json has no chains key"
    reported = {chain["name"]: chain["bits"] for chain in report["chains"]}
    assert reported == lengths
    assert "balance" in report, "report.json has no balance key"
    numbers = {value for value in report["balance"].values() if isinstance(value, (int, float))}
    assert {7, 8} <= numbers, f"balance {report['balance']} does not give 7 and 8 bits"
