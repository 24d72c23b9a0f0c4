import re

import pytest

from check_cases import CONFIG, case

BASE = case("three_chains_route_input.v")


def config_with(tmp_path, order):
    """The three-chain configuration with the L and SL Liberty beside the R
    files, and route.vt_order when order is given."""
    lines = []
    for line in CONFIG.read_text().splitlines():
        lines.append(line)
        if re.search(r"_RVT_(SS|FF)_nldm_", line):
            lines.extend(line.replace("_RVT_", f"_{flavor}_") for flavor in ("LVT", "SLVT"))
    text = "\n".join(lines) + "\n"
    assert text.count("_SLVT_") >= 8, "no Liberty line was given its other flavors"
    if order is not None:
        text += "\n[route]\nvt_order = [" + ", ".join(f'"{suffix}"' for suffix in order) + "]\n"
    path = tmp_path / "config.toml"
    path.write_text(text)
    return path


def changed(tmp_path, *edits):
    text = open(case("three_chains.v")).read()
    for old, new in edits:
        assert old in text
        text = text.replace(old, new)
    path = tmp_path / "changed.v"
    path.write_text(text)
    return path


NAND = "NAND2xp5_ASAP7_75t_R u_logic0"
BUFFER = "BUFx2_ASAP7_75t_R u_dout0_buf"


def structure(lulua, config, netlist):
    return lulua("check", "--structure", "--config", config, "--netlist", netlist, "--base", BASE)


def test_flavor_changes_of_route_vt_order_pass(lulua, tmp_path):
    config = config_with(tmp_path, ["_R", "_L", "_SL"])
    netlist = changed(tmp_path, (NAND, "NAND2xp5_ASAP7_75t_L u_logic0"), (BUFFER, "BUFx2_ASAP7_75t_SL u_dout0_buf"))
    code, out, err = structure(lulua, config, netlist)
    assert (code, err) == (0, [])
    assert out == ["check: PASS (7 added instances, 46 base nets)"]


@pytest.mark.parametrize("master", ["NAND2xp67_ASAP7_75t_R", "NAND2xp67_ASAP7_75t_L", "NOR2xp33_ASAP7_75t_R",
                                    "NOR2xp33_ASAP7_75t_L", "AND2x2_ASAP7_75t_SL"],
                         ids=["drive", "drive_and_flavor", "function", "function_and_flavor", "other_cell"])
def test_other_master_changes_fail(master, lulua, tmp_path):
    config = config_with(tmp_path, ["_R", "_L", "_SL"])
    code, out, _ = structure(lulua, config, changed(tmp_path, (NAND, f"{master} u_logic0")))
    assert code == 1
    assert [line for line in out if line.startswith("u_logic0:")] and out[-1] == "check: FAIL (1 faults)", out


def test_flavor_change_without_route_vt_order_fails(lulua, tmp_path):
    config = config_with(tmp_path, None)
    code, out, _ = structure(lulua, config, changed(tmp_path, (NAND, "NAND2xp5_ASAP7_75t_L u_logic0")))
    assert code == 1
    assert [line for line in out if line.startswith("u_logic0:")] and out[-1] == "check: FAIL (1 faults)", out


def test_flavor_outside_route_vt_order_fails(lulua, tmp_path):
    config = config_with(tmp_path, ["_R", "_L"])
    netlist = changed(tmp_path, (NAND, "NAND2xp5_ASAP7_75t_L u_logic0"), (BUFFER, "BUFx2_ASAP7_75t_SL u_dout0_buf"))
    code, out, _ = structure(lulua, config, netlist)
    assert code == 1
    assert [line for line in out if line.startswith("u_dout0_buf:")] and out[-1] == "check: FAIL (1 faults)", out
