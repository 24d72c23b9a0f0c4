import json

from check_cases import CONFIG, case


def check(lulua, netlist, scandef="three_chains.scandef", *extra):
    return lulua("check", "--config", CONFIG, "--netlist", case(netlist), "--scandef", case(scandef), *extra)


def test_good_chains_pass(lulua, tmp_path):
    report = tmp_path / "check.json"
    code, out, err = check(lulua, "three_chains.v", "three_chains.scandef", "--json", report)
    assert (code, err) == (0, [])
    assert out == ["check: PASS (3 chains, 14 bits, 5 latches)"]
    data = json.loads(report.read_text())
    chain1 = data["chains"][1]
    assert [stop["name"] for stop in chain1["stops"]] == [
        "c0", "c1", "lulua_lockup_1", "d0", "d1", "u_sync_s1", "u_sync_s2", "so1"]
    assert [stop["link_inversions"] for stop in chain1["stops"]][4] == 1


def test_latch_of_the_wrong_type_fails(lulua):
    code, out, _ = check(lulua, "three_chains_wrong_latch.v")
    assert code == 1
    assert out[-1] == "check: FAIL (1 faults)"
    assert out[0].startswith("lulua_lockup_0: is transparent while the mux output is high")
    assert "needs low" in out[0]


def test_swapped_scandef_fails(lulua):
    code, out, _ = check(lulua, "three_chains.v", "three_chains_swapped.scandef")
    assert code == 1
    assert out[0] == "chain0: order differs from the SCANDEF at 2 bits, first at bit 2 (a0 in the netlist, a1 in the SCANDEF)"
    assert out[-1] == "check: FAIL (1 faults)"


def test_missing_latch_fails(lulua):
    code, out, _ = check(lulua, "three_chains_no_latch.v")
    assert code == 1
    assert "a0: changes group from clk_b_fall (b1) to clk_a_rise without a lockup latch" in out
    assert out[-1] == "check: FAIL (2 faults)"


def test_swapped_netlist_fails(lulua):
    code, out, _ = check(lulua, "three_chains_swapped.v")
    assert code == 1
    assert out[0].startswith("chain0: order differs from the SCANDEF")


def test_scandef_with_a_foreign_element_is_bad_input(lulua, tmp_path):
    text = open(case("three_chains.scandef")).read().replace("    b0 ( IN SI )", "    u_logic0 ( IN SI )")
    scandef = tmp_path / "foreign.scandef"
    scandef.write_text(text)
    code, out, err = lulua("check", "--config", CONFIG, "--netlist", case("three_chains.v"), "--scandef", scandef)
    assert code == 2
    assert err == ["lulua-scan: error: u_logic0: SCANDEF element is not a scan element of the netlist"]


def test_chain_that_ends_on_a_functional_pin_fails(lulua, tmp_path):
    text = open(case("three_chains.v")).read().replace(".SI(d0_n)", ".SI(1'b0)")
    netlist = tmp_path / "open.v"
    netlist.write_text(text)
    code, out, _ = lulua("check", "--config", CONFIG, "--netlist", netlist, "--scandef", case("three_chains.scandef"))
    assert code == 1
    assert "chain1: ends after d0: no scan sink on net d0_q" in out


def structure(lulua, netlist, base):
    return lulua("check", "--structure", "--config", CONFIG, "--netlist", case(netlist), "--base", case(base))


def test_structure_against_the_route_input_passes(lulua):
    code, out, _ = structure(lulua, "three_chains.v", "three_chains_route_input.v")
    assert (code, out) == (0, ["check: PASS (7 added instances, 46 base nets)"])


def test_structure_against_the_unstitched_netlist_passes(lulua):
    code, out, _ = structure(lulua, "three_chains.v", "three_chains_unstitched.v")
    assert code == 0
    assert out[-1].startswith("check: PASS")


def test_hold_cell_on_a_functional_load_fails(lulua):
    code, out, _ = structure(lulua, "three_chains_hold_on_logic.v", "three_chains_route_input.v")
    assert code == 1
    assert out == [
        "lulua_hold_1: drives u_logic0/A, which is not a scan load",
        "a0_q: no longer reaches u_logic0/A, which is now on net hold1_q",
        "check: FAIL (2 faults)",
    ]


def test_unprefixed_cell_added_after_the_base_fails(lulua, tmp_path):
    text = open(case("three_chains.v")).read().replace(
        "  HB1xp67_ASAP7_75t_R lulua_hold_0 (.A(a0_q), .Y(hold0_q));",
        "  HB1xp67_ASAP7_75t_R lulua_hold_0 (.A(a0_q), .Y(hold0_q));\n"
        "  BUFx2_ASAP7_75t_R repair_1 (.A(din[1]), .Y(din_buf));")
    text = text.replace("u_logic0 (.A(a0_q), .B(din[1])", "u_logic0 (.A(a0_q), .B(din_buf)")
    netlist = tmp_path / "repaired.v"
    netlist.write_text(text)
    code, out, _ = lulua("check", "--structure", "--config", CONFIG, "--netlist", netlist,
                         "--base", case("three_chains_route_input.v"))
    assert code == 1
    assert "repair_1: is not in the base netlist and has no lulua_ prefix" in out
