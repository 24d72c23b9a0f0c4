import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "cases" / "spec"))

import spec_harness as h  # noqa: E402

NETLIST = h.HERE / "check_chains.v"
SCANDEF = h.HERE / "check_chains.scandef"
CONFIG = h.CONFIG / "check_chains.toml"


def variant(path, tmp_path, *edits, name="variant"):
    """A copy of a case file with exact replacements, each found once."""
    text = path.read_text()
    for old, new in edits:
        assert text.count(old) == 1, f"{old!r} not found exactly once in {path.name}"
        text = text.replace(old, new)
    copy = tmp_path / f"{name}{path.suffix}"
    copy.write_text(text)
    return copy


def check(tmp_path, netlist=NETLIST, scandef=SCANDEF):
    return h.lulua("check", "--config", CONFIG, "--netlist", netlist, "--scandef", scandef,
                   cwd=tmp_path)


def assert_fails_naming(result, *names):
    assert result.returncode == 1, h.describe(result)
    report = result.stdout + result.stderr
    assert any(name in report for name in names), h.describe(result)


# the route stage's input: the same chains before the hold cell
BASE_EDITS = [
    ("  HB1xp67_ASAP7_75t_R lulua_hold_0 (.A(a0_q), .Y(hold0_q));\n", ""),
    (".SI(hold0_q)", ".SI(a0_q)"),
    ("wire b0_q, b1_q, lock0_q, a0_q, hold0_q;", "wire b0_q, b1_q, lock0_q, a0_q;"),
]

WRONG_LATCH = {
    "falling-to-rising-direct": [("DLLx1_ASAP7_75t_R lulua_lockup_0", "DHLx1_ASAP7_75t_R lulua_lockup_0")],
    "falling-to-rising-inverted": [("DHLx1_ASAP7_75t_R lulua_lockup_1", "DLLx1_ASAP7_75t_R lulua_lockup_1")],
}

MISSING_LATCH_NETLIST = [
    ("  DLLx1_ASAP7_75t_R lulua_lockup_0 (.CLK(leaf_b), .D(b1_q), .Q(lock0_q));\n", ""),
    (".SI(lock0_q)", ".SI(b1_q)"),
]
MISSING_LATCH_SCANDEF = [
    ("SCANCHAINS 5 ;", "SCANCHAINS 4 ;"),
    ("  + STOP lulua_lockup_0 D ;\n- chain0_1\n  + PARTITION clk_a_rise\n"
     "  + START lulua_lockup_0 Q\n  + FLOATING a0", "  a0"),
]


def test_check_passes_on_matching_input(tmp_path):
    """check: the hand-built chains with their SCANDEF pass (latches of the
    right type on a direct and an inverted leaf, a hold cell, a segment)."""
    result = check(tmp_path)
    assert result.returncode == 0, h.describe(result)


@pytest.mark.parametrize("edit", sorted(WRONG_LATCH))
def test_check_fails_on_wrong_latch_type(edit, tmp_path):
    """R1: a latch transparent in the wrong phase fails check."""
    result = check(tmp_path, netlist=variant(NETLIST, tmp_path, *WRONG_LATCH[edit]))
    assert_fails_naming(result, "lulua_lockup_0" if "direct" in edit else "lulua_lockup_1")


def test_check_fails_on_swapped_elements(tmp_path):
    """check: two elements swapped in the SCANDEF."""
    scandef = variant(SCANDEF, tmp_path, ("a0 ( IN SI ) ( OUT QN ) a1 ( IN SI ) ( OUT QN )",
                                          "a1 ( IN SI ) ( OUT QN ) a0 ( IN SI ) ( OUT QN )"))
    assert_fails_naming(check(tmp_path, scandef=scandef), "a0", "a1")


def test_check_fails_on_missing_latch(tmp_path):
    """R1, R2: a chain that changes group with no latch fails check."""
    netlist = variant(NETLIST, tmp_path, *MISSING_LATCH_NETLIST)
    scandef = variant(SCANDEF, tmp_path, *MISSING_LATCH_SCANDEF)
    assert_fails_naming(check(tmp_path, netlist, scandef), "chain0", "b1", "a0")


def structure(tmp_path, netlist):
    base = variant(NETLIST, tmp_path, *BASE_EDITS, name="base")
    return h.lulua("check", "--structure", "--config", CONFIG, "--netlist", netlist,
                   "--base", base, cwd=tmp_path)


def test_structure_passes_on_hold_cell_on_si(tmp_path):
    """check --structure: a prefixed hold cell in front of an SI pin, on a net
    that also feeds logic, passes."""
    result = structure(tmp_path, NETLIST)
    assert result.returncode == 0, h.describe(result)


def test_structure_fails_on_hold_cell_on_functional_load(tmp_path):
    """R4: the same hold cell also driving a functional load fails."""
    netlist = variant(NETLIST, tmp_path, ("NAND2xp5_ASAP7_75t_R u_logic (.A(a0_q)",
                                          "NAND2xp5_ASAP7_75t_R u_logic (.A(hold0_q)"))
    assert_fails_naming(structure(tmp_path, netlist), "lulua_hold_0", "u_logic")


SEEDS = [1, 2, 3, 4, 5, 6]


def shiftsim(tmp_path, netlist, seed):
    h.require_tool("iverilog")
    out = tmp_path / f"sim{seed}"
    result = h.lulua("shiftsim", "--config", CONFIG, "--netlist", netlist, "--scandef", SCANDEF,
                     "--out", out, "--seed", seed, cwd=tmp_path)
    return result, out


def test_shiftsim_passes_on_matching_input(tmp_path):
    """shiftsim: every element of both chains holds its bit, QN polarity and
    latch phases included, and each chain unloads its stream."""
    for seed in SEEDS[:3]:
        result, out = shiftsim(tmp_path, NETLIST, seed)
        assert result.returncode == 0, h.describe(result)
        assert any(out.iterdir()), "shiftsim wrote no testbench or log"


def test_shiftsim_fails_on_swapped_elements(tmp_path):
    """shiftsim: a netlist with a0 and a1 swapped relative to its SCANDEF.
    A random pattern shows the swap only where the two bits differ, so the
    swap must be caught under at least one of six seeds and must never crash
    or pass as bad input."""
    netlist = variant(NETLIST, tmp_path, ("SDFHx1_ASAP7_75t_R a0 (", "SDFHx1_ASAP7_75t_R a_swap ("),
                      ("SDFHx1_ASAP7_75t_R a1 (", "SDFHx1_ASAP7_75t_R a0 ("),
                      ("SDFHx1_ASAP7_75t_R a_swap (", "SDFHx1_ASAP7_75t_R a1 ("))
    codes = []
    for seed in SEEDS:
        result, _ = shiftsim(tmp_path, netlist, seed)
        assert result.returncode in (0, 1), h.describe(result)
        codes.append(result.returncode)
        if result.returncode == 1:
            assert "a0" in result.stdout + result.stderr or "a1" in result.stdout + result.stderr, \
                h.describe(result)
    assert 1 in codes, f"swap not caught under seeds {SEEDS}"


@pytest.mark.parametrize("edit", sorted(WRONG_LATCH))
def test_shiftsim_fails_on_wrong_latch_type(edit, tmp_path):
    """R1: with a latch transparent in the wrong phase the chain shifts one
    bit more than its SCANDEF states, which shiftsim must show under at least
    one of six seeds."""
    netlist = variant(NETLIST, tmp_path, *WRONG_LATCH[edit])
    codes = []
    for seed in SEEDS:
        result, _ = shiftsim(tmp_path, netlist, seed)
        assert result.returncode in (0, 1), h.describe(result)
        codes.append(result.returncode)
    assert 1 in codes, f"wrong latch not caught under seeds {SEEDS}"
