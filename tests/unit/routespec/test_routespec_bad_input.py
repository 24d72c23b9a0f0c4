import hashlib
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "cases" / "routespec"))

import route_harness as rh  # noqa: E402


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


@pytest.fixture(scope="module")
def paths(tmp_path_factory):
    return rh.block(tmp_path_factory)


def assert_refused(result, out, database, before, *names):
    culprit, rule = rh.spec.assert_bad_input(result, *names)
    rh.spec.assert_no_result(out)
    assert digest(database) == before, "input database changed"
    return culprit, rule


def test_unrouted_database(paths, tmp_path):
    before = digest(paths["placed"])
    out = tmp_path / "out"
    result = rh.run_stage(tmp_path, paths["config"], paths["placed"], paths["scandef"], out)
    _, rule = assert_refused(result, out, paths["placed"], before)
    assert "database is not routed" in rule, rule


def test_scandef_not_matching_netlist(paths, tmp_path):
    text = paths["scandef"].read_text()
    assert text.count("reg4 ( IN SI )") == 1
    scandef = tmp_path / "renamed.def"
    scandef.write_text(text.replace("reg4 ( IN SI )", "reg44 ( IN SI )"))
    before = digest(paths["routed"])
    out = tmp_path / "out"
    result = rh.run_stage(tmp_path, paths["config"], paths["routed"], scandef, out)
    assert_refused(result, out, paths["routed"], before, "reg44")


@pytest.mark.parametrize("option, value, culprit", [
    ("rcx_rules", "missing_rcx.rules", "missing_rcx.rules"),
    ("shift_sdc", "missing_shift.sdc", "missing_shift.sdc"),
], ids=["missing-rcx-rules", "missing-shift-sdc"])
def test_missing_file(paths, tmp_path, option, value, culprit):
    config = rh.write_config(tmp_path, "variant.toml", **{option: str(tmp_path / value)})
    before = digest(paths["routed"])
    out = tmp_path / "out"
    result = rh.run_stage(tmp_path, config, paths["routed"], paths["scandef"], out)
    assert_refused(result, out, paths["routed"], before, culprit)


def test_shift_sdc_not_configured(paths, tmp_path):
    text = rh.case.config_text()
    line = next(line for line in text.splitlines() if line.startswith("shift = "))
    config = tmp_path / "variant.toml"
    config.write_text(text.replace(line + "\n", ""))
    before = digest(paths["routed"])
    out = tmp_path / "out"
    result = rh.run_stage(tmp_path, config, paths["routed"], paths["scandef"], out)
    assert_refused(result, out, paths["routed"], before, "sdc.shift")


def test_unclocked_sink(paths, tmp_path):
    """A shift session that leaves the late leaf's SI pins unclocked stops
    the stage."""
    sdc = tmp_path / "unclocked.sdc"
    sdc.write_text((rh.HERE / "shift.sdc").read_text() + "\nset_disable_timing [get_cells late_buffer]\n")
    config = rh.write_config(tmp_path, "variant.toml", shift_sdc=str(sdc))
    before = digest(paths["routed"])
    out = tmp_path / "out"
    result = rh.run_stage(tmp_path, config, paths["routed"], paths["scandef"], out)
    _, rule = assert_refused(result, out, paths["routed"], before)
    assert "unclocked" in rule, rule
