import json
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "cases" / "spec"))

import spec_harness as h  # noqa: E402

SEQ_FAST = "asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib"


@pytest.mark.parametrize("old, new, culprit", [
    (SEQ_FAST, "asap7sc7p5t_SEQ_RVT_FF_nldm_missing.lib", "nldm_missing.lib"),
    ("slow = [", "typical = [", "slow"),
    ('scan_in = ["si0", "si1"]', 'scan_in = ["si0", "si9"]', "si9"),
    ("seed = 1", "seed = 1\nneighbors = 10", "neighbors"),
], ids=["missing-liberty-file", "missing-slow-corner", "missing-scan-port", "unknown-key"])
def test_bad_configuration(old, new, culprit, tmp_path):
    """Bad input: one line naming the culprit, exit 2, no result."""
    config = h.derived_config("small", tmp_path, old, new)
    result, out = h.place_facts("small", tmp_path, config)
    h.assert_bad_input(result, culprit)
    h.assert_no_result(out)


def test_unreadable_liberty(tmp_path):
    """Bad input: a configured Liberty file that is not Liberty."""
    broken = tmp_path / "broken_FF.lib"
    broken.write_text("library (broken) {\n  cell (SDFHx1_ASAP7_75t_R) {\n    area : ;\n")
    config = h.derived_config("small", tmp_path, f'"$FLOW_HOME/platforms/asap7/lib/NLDM/{SEQ_FAST}"',
                              f'"{broken}"')
    result, out = h.place_facts("small", tmp_path, config)
    h.assert_bad_input(result, "broken_FF.lib")
    h.assert_no_result(out)


def test_unknown_table(tmp_path):
    """Bad input: a configuration table that the specification does not name."""
    config = h.appended_config("small", tmp_path, "[routing]\nlayers = 2\n")
    result, out = h.place_facts("small", tmp_path, config)
    h.assert_bad_input(result, "routing")
    h.assert_no_result(out)


CHECK = h.HERE / "check_chains"


@pytest.mark.parametrize("old, new, culprits", [
    ("+ FLOATING a0 ( IN SI )", "+ FLOATING a9 ( IN SI )", ["a9"]),
    ("+ FLOATING a0 ( IN SI ) ( OUT QN ) a1", "+ FLOATING a0 ( IN SI ) ( OUT QN ) u_logic ( IN A ) "
     "( OUT Y ) a1", ["u_logic"]),
    ("+ START PIN si1", "+ START PIN din", ["din", "chain1_0"]),
], ids=["unknown-instance", "not-a-scan-element", "unconfigured-port"])
def test_scandef_not_matching_netlist(old, new, culprits, tmp_path):
    """Bad input to check: a SCANDEF that does not match the netlist."""
    text = CHECK.with_suffix(".scandef").read_text()
    assert text.count(old) == 1
    scandef = tmp_path / "variant.scandef"
    scandef.write_text(text.replace(old, new))
    result = h.lulua("check", "--config", h.CONFIG / "check_chains.toml", "--netlist",
                     CHECK.with_suffix(".v"), "--scandef", scandef, cwd=tmp_path)
    h.assert_bad_input(result, *culprits)
    assert "pass" not in result.stdout.lower()



@pytest.mark.parametrize("stage", ["place", "cts"])
def test_top_other_than_the_design(stage, tmp_path):
    """Bad input: a configuration whose design.top is not the database's top module."""
    top = h.load_facts("small")["top"]
    config = h.derived_config("small", tmp_path, f'top = "{top}"', f'top = "other_{top}"')
    if stage == "place":
        result, out = h.place_facts("small", tmp_path, config)
    else:
        # the cts stage reads timing from the facts before the netlist
        h.flow_home()
        facts = tmp_path / "small.json"
        facts.write_text(json.dumps({**h.load_facts("small"), "timing": {}}))
        out = tmp_path / "out"
        scandef = tmp_path / "earlier.def"
        scandef.write_text("")
        result = h.lulua(stage, "--config", config, "--facts", facts, "--scandef", scandef,
                         "--out", out, cwd=tmp_path)
    h.assert_bad_input(result, "top module is")
    h.assert_no_result(out)


def test_liberty_pattern_with_an_unset_variable(tmp_path, monkeypatch):
    """Bad input: a Liberty pattern whose environment variable is not set says so."""
    monkeypatch.delenv("LULUA_NOT_SET", raising=False)
    config = h.derived_config("small", tmp_path, f'"$FLOW_HOME/platforms/asap7/lib/NLDM/{SEQ_FAST}"',
                              f'"$LULUA_NOT_SET/{SEQ_FAST}"')
    result, out = h.place_facts("small", tmp_path, config)
    h.assert_bad_input(result, "LULUA_NOT_SET is not set")
    h.assert_no_result(out)
