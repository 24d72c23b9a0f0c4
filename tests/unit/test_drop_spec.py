import json
import sys
from pathlib import Path

import pytest

UNIT = Path(__file__).resolve().parent
CASES = UNIT.parent / "cases"
for folder in (CASES / "drop", CASES / "spec", UNIT / "cts"):
    sys.path.insert(0, str(folder))

import drop_cases as cases  # noqa: E402
import spec_harness as h  # noqa: E402

GROUP = "clk_a_rise"
DROP_KEYS = ["matched_by_name", "matched_by_connection", "new_elements", "earlier_unmatched",
             "earlier_links", "eligible_links", "kept_links", "cuts", "pieces", "kept_wire_um",
             "fresh_wire_um"]

LONGER = "longer than the fresh order's links"
MORE_WIRE = "more wire than the fresh order"
NOT_MATCHED = "end not matched"
GROUPS_DIFFER = "clock groups differ"
SEGMENT_BOUNDARY = "synchronizer segment boundary"
PATTERN_RULE = "matches no instance"
STAGE_RULE = "matched to an earlier synchronizer stage but is not one"


# running the place stage on a case

def place(paths, folder, *extra, earlier=True, scandef=True, database=None, out="place"):
    """Run place in folder with paths relative to it, so that no error line
    holds a name by way of a path."""
    h.flow_home()
    source = ["--db", database] if database else ["--facts", paths["facts"].name]
    arguments = ["place", "--config", paths["config"].name, *source]
    if scandef:
        arguments += ["--scandef", paths["scandef"].name]
    if earlier:
        arguments += ["--earlier-netlist", paths["earlier"].name]
    arguments += [*extra, "--out", out]
    return h.lulua(*arguments, cwd=folder), folder / out


def drop_case(case, folder, **write):
    paths = case.write(folder, **write)
    result, out = place(paths, folder)
    return result, out


def drop_section(out):
    report = h.read_report(out)
    assert "drop" in report, f"report.json has no drop key: {sorted(report)}"
    return report["drop"]


# the specification names the keys of the drop section but not the form of
# each value, so a count is read from a number, a list of names or a table
# under "count", and names from a list or a table under "names"

def count_of(value, key):
    if isinstance(value, bool):
        raise AssertionError(f"{key}: {value!r} is not a count")
    if isinstance(value, int):
        return value
    if isinstance(value, list):
        return len(value)
    if isinstance(value, dict) and isinstance(value.get("count"), int):
        return value["count"]
    raise AssertionError(f"{key}: no count in {value!r}")


def names_of(value, key):
    if isinstance(value, dict) and "names" in value:
        value = value["names"]
    assert isinstance(value, list), f"{key}: no list of names in {value!r}"
    return set(value)


def total_of(value, key):
    if isinstance(value, (int, float)) and not isinstance(value, bool):
        return float(value)
    if isinstance(value, dict):
        for name in ("all", "total"):
            if name in value:
                return total_of(value[name], key)
    raise AssertionError(f"{key}: no total wire in {value!r}")


def counts(drop, *keys):
    return {key: count_of(drop[key], key) for key in keys}


def cuts_of(drop):
    """Every cut as the set of its two earlier elements, with its reason."""
    cuts = drop["cuts"]
    assert isinstance(cuts, list), f"cuts: {cuts!r} is not a list"
    found = {}
    for cut in cuts:
        assert isinstance(cut, dict) and isinstance(cut.get("reason"), str), f"cut {cut!r}"
        ends = []
        for key, value in cut.items():
            if key == "reason":
                continue
            if isinstance(value, str):
                ends.append(value)
            elif isinstance(value, list) and all(isinstance(item, str) for item in value):
                ends += value
        assert len(ends) == 2, f"cut {cut!r} does not name two elements"
        found[frozenset(ends)] = cut["reason"]
    assert len(found) == len(cuts), f"a link is cut twice: {cuts!r}"
    return found


def link(first, second):
    return frozenset((first, second))


# reading the written SCANDEF

def ordered_runs(out):
    return [[item[0] for item in run] for piece in h.read_scandef(out) for run in piece.ordered]


def floating(out):
    return [item[0] for piece in h.read_scandef(out) for item in piece.floating]


def check_chains(out, case):
    """Each chain runs from its scan-in port to its scan-out port in pieces of
    one partition each, and holds every scan element of the new netlist once."""
    pieces = h.read_scandef(out)
    chains = h.chains_of(pieces)
    scan_in, scan_out = case.ports("in"), case.ports("out")
    assert sorted(chains) == [f"chain{index}" for index in range(len(scan_in))]
    seen = []
    for name, chain in chains.items():
        index = int(name[5:])
        assert chain[0].start == ("PIN", scan_in[index]), f"{name} starts at {chain[0].start}"
        assert chain[-1].stop == ("PIN", scan_out[index]), f"{name} stops at {chain[-1].stop}"
        for piece in chain:
            assert len(piece.partitions) == 1, f"{piece.name}: {piece.partitions}"
        seen += h.chain_elements(chain)
    elements = [item["name"] for item in case.new["instances"] if item["master"].startswith("SDF")]
    assert sorted(seen) == sorted(elements), "elements missing or repeated"
    return chains


def adjacent(runs, first, second):
    return any(run[index:index + 2] == [first, second]
               for run in runs for index in range(len(run) - 1))


def require_openroad():
    h.require_tool("openroad")
    return h.flow_home() / "platforms" / "asap7"


# R37, report counts and ORDERED pieces: a renamed unit, a renamed register
# and a group change

NEW = cases.units_names(True)
OLD = cases.units_names(False)
UNITS_RUNS = [NEW["hdr"] + NEW["cnt"] + [NEW["total"]], NEW["out"] + [NEW["last"]]]


@pytest.fixture(scope="module")
def units_drop(tmp_path_factory):
    return drop_case(cases.renamed_units(), tmp_path_factory.mktemp("units"))


@pytest.fixture(scope="module")
def units_drop_stitched(tmp_path_factory):
    return drop_case(cases.renamed_units(stitched=True), tmp_path_factory.mktemp("stitched"))


def test_r37_renamed_element_matched_by_connection(units_drop):
    """R37: u_ing is renamed u_ingress. The scan successor of hdr_reg[3],
    u_core.cnt_reg[0], keeps its name but is not in its functional fan-out.
    hdr_reg[3] is matched by connection, and its links on both sides are
    kept."""
    result, out = units_drop
    h.assert_ok(result)
    drop = drop_section(out)
    assert counts(drop, "matched_by_name", "matched_by_connection", "new_elements") == {
        "matched_by_name": 4, "matched_by_connection": 6, "new_elements": 0}
    assert names_of(drop["earlier_unmatched"], "earlier_unmatched") == set()
    cuts = cuts_of(drop)
    assert link(OLD["hdr"][3], OLD["cnt"][0]) not in cuts
    assert link(OLD["hdr"][2], OLD["hdr"][3]) not in cuts
    runs = ordered_runs(out)
    assert adjacent(runs, NEW["hdr"][3], NEW["cnt"][0]), runs
    assert adjacent(runs, NEW["hdr"][2], NEW["hdr"][3]), runs


def test_r37_stitched_earlier_netlist_matches_alike(units_drop, units_drop_stitched):
    """R37: the sets skip SI pins, scan-out ports and prefixed cells, so an
    earlier netlist that already carries its stitching (SI connections, a
    prefixed link buffer and lockup latch, a port buffer into the scan-out
    port) gives the same matches and the same kept pieces."""
    result, out = units_drop_stitched
    h.assert_ok(result)
    drop = drop_section(out)
    assert counts(drop, "matched_by_name", "matched_by_connection", "new_elements",
                  "kept_links") == {"matched_by_name": 4, "matched_by_connection": 6,
                                    "new_elements": 0, "kept_links": 8}
    assert names_of(drop["earlier_unmatched"], "earlier_unmatched") == set()
    assert ordered_runs(out) == ordered_runs(units_drop[1])


def test_drop_report_counts_and_cuts(units_drop):
    """Report: the drop section holds every key, counts 9 earlier links, 8
    eligible and 8 kept in 2 pieces, and lists the one link across the group
    change as cut, with its reason."""
    result, out = units_drop
    h.assert_ok(result)
    drop = drop_section(out)
    missing = [key for key in DROP_KEYS if key not in drop]
    assert not missing, f"drop section lacks {missing}"
    assert counts(drop, "earlier_links", "eligible_links", "kept_links", "pieces") == {
        "earlier_links": 9, "eligible_links": 8, "kept_links": 8, "pieces": 2}
    assert cuts_of(drop) == {link(OLD["total"], OLD["out"][0]): GROUPS_DIFFER}


def test_kept_links_written_as_ordered_pieces(units_drop):
    """SCANDEF: each kept piece is written under + ORDERED in its earlier
    direction with the new names, in a piece of its own group."""
    result, out = units_drop
    h.assert_ok(result)
    case = cases.renamed_units()
    chains = check_chains(out, case)
    assert sorted(ordered_runs(out)) == sorted(UNITS_RUNS)
    assert floating(out) == []
    for piece in chains["chain0"]:
        group = "clk_b_rise" if set(piece.elements) & set(UNITS_RUNS[1]) else GROUP
        assert piece.partitions == [group], piece.name


# R38: twelve registers in a row, linked earlier as 0 1 2 3 5 4 10 11 6 7 8 9

ACC = cases.wire_names()
WIRE_RUNS = [ACC[0:4], [ACC[5], ACC[4]], [ACC[10], ACC[11]], ACC[6:10]]


def wire_drop(folder, settings=None, earlier=True):
    case = cases.wire_cuts()
    paths = case.write(folder, config=case.config(place=settings))
    result, out = place(paths, folder, earlier=earlier)
    return case, result, out


def test_r38_long_link_cut_against_fresh_order(tmp_path):
    """R38: the earlier links 4-10 and 11-6 (6 and 5 pitches) are more than 3
    times the fresh order's median link (one pitch) and are cut."""
    _, result, out = wire_drop(tmp_path)
    h.assert_ok(result)
    cuts = cuts_of(drop_section(out))
    assert cuts.get(link(ACC[4], ACC[10])) == LONGER, cuts
    assert cuts.get(link(ACC[11], ACC[6])) == LONGER, cuts


def test_r38_piece_with_more_wire_cut_at_costliest_link(tmp_path):
    """R38: the piece 0 1 2 3 5 4 has a kept wire of 6 pitches against a fresh
    wire of 5, more than 1.05 times, and is cut at its costliest link 3-5.
    Both parts are then within the fraction and kept."""
    case, result, out = wire_drop(tmp_path)
    h.assert_ok(result)
    drop = drop_section(out)
    assert cuts_of(drop) == {link(ACC[3], ACC[5]): MORE_WIRE, link(ACC[4], ACC[10]): LONGER,
                             link(ACC[11], ACC[6]): LONGER}
    assert counts(drop, "earlier_links", "eligible_links", "kept_links", "pieces") == {
        "earlier_links": 11, "eligible_links": 11, "kept_links": 8, "pieces": 4}
    check_chains(out, case)
    assert sorted(ordered_runs(out)) == sorted(WIRE_RUNS)


def test_r38_keep_wire_fraction_setting(tmp_path):
    """R38: with place.keep_wire_fraction at 0.25, the same piece (6 against
    5 pitches) stays whole."""
    _, result, out = wire_drop(tmp_path, {"keep_wire_fraction": 0.25})
    h.assert_ok(result)
    assert cuts_of(drop_section(out)) == {link(ACC[4], ACC[10]): LONGER,
                                          link(ACC[11], ACC[6]): LONGER}
    assert sorted(ordered_runs(out)) == sorted([ACC[0:4] + [ACC[5], ACC[4]], WIRE_RUNS[2],
                                                WIRE_RUNS[3]])


def test_r38_keep_link_multiple_setting(tmp_path):
    """R38: with place.keep_link_multiple at 5.5, link 11-6 (5 pitches) passes
    the first rule, and the piece 10 11 6 7 8 9 (9 pitches against 5) is then
    cut at it by the second."""
    _, result, out = wire_drop(tmp_path, {"keep_link_multiple": 5.5})
    h.assert_ok(result)
    assert cuts_of(drop_section(out)) == {link(ACC[3], ACC[5]): MORE_WIRE,
                                          link(ACC[4], ACC[10]): LONGER,
                                          link(ACC[11], ACC[6]): MORE_WIRE}
    assert sorted(ordered_runs(out)) == sorted(WIRE_RUNS)


@pytest.mark.parametrize("settings, runs", [
    (None, WIRE_RUNS),
    ({"keep_wire_fraction": 0.25}, [ACC[0:4] + [ACC[5], ACC[4]], WIRE_RUNS[2], WIRE_RUNS[3]]),
], ids=["default", "fraction-0.25"])
def test_r38_report_gives_kept_and_fresh_wire(settings, runs, tmp_path):
    """R38: the report gives the kept pieces' wire and the fresh order's wire
    over the same elements. The fresh order of a row fed from its left end
    runs left to right, so the fresh link into each register comes from its
    left neighbour; link costs are taken between cell centres."""
    case, result, out = wire_drop(tmp_path, settings)
    h.assert_ok(result)
    drop = drop_section(out)
    position = {name: index for index, name in enumerate(ACC)}
    kept = sum(cases.distance(case.new, first, second)
               for run in runs for first, second in zip(run, run[1:]))
    fresh = sum(cases.distance(case.new, ACC[position[name] - 1], name)
                for run in runs for name in run[1:])
    assert total_of(drop["kept_wire_um"], "kept_wire_um") == pytest.approx(kept, rel=0.01)
    assert total_of(drop["fresh_wire_um"], "fresh_wire_um") == pytest.approx(fresh, rel=0.01)


def test_without_earlier_netlist_new_netlist_serves(tmp_path):
    """Without --earlier-netlist the new netlist serves as the earlier one: the
    same registers give the same pieces and cuts as with it."""
    _, result, out = wire_drop(tmp_path, earlier=False)
    h.assert_ok(result)
    assert sorted(ordered_runs(out)) == sorted(WIRE_RUNS)
    assert cuts_of(drop_section(out)) == {link(ACC[3], ACC[5]): MORE_WIRE,
                                          link(ACC[4], ACC[10]): LONGER,
                                          link(ACC[11], ACC[6]): LONGER}


# R39: configuration patterns and earlier synchronizer stages

SYNC_NEW = cases.sync_names("u_cdc")
SYNC_OLD = cases.sync_names("u_sync")


@pytest.mark.parametrize("options", [
    {"synchronizer": ["u_cdc.stage*", "u_gone.stage*"]},
    {"dont_touch": ["u_cdc.stage*", "u_gone.stage*"]},
    {"exclude": [("u_gone.stage*", "removed in the drop")]},
], ids=["synchronizer", "dont_touch", "exclude"])
def test_r39_pattern_matching_nothing_is_bad_input(options, tmp_path):
    """R39: a pattern of rules.synchronizer, rules.dont_touch or rules.exclude
    that matches no instance is bad input at every stage, also when no drop
    is made."""
    case = cases.synchronizer("renamed")
    paths = case.write(tmp_path, config=case.config(**options))
    result, out = place(paths, tmp_path, earlier=False, scandef=False)
    h.assert_bad_input(result, "u_gone.stage*", PATTERN_RULE)
    h.assert_no_result(out)


def test_r39_stale_pattern_on_drop_writes_no_result(tmp_path):
    """R39: the drop renames u_sync to u_cdc, and a configuration whose
    rules.dont_touch still names u_sync.stage* stops the place stage on a
    database: one error line, exit 2, and no result.odb or result.v."""
    platform = require_openroad()
    case = cases.synchronizer("stale_dont_touch")
    paths = case.write(tmp_path)
    database = cases.build_database(case.new, tmp_path / "input", platform)
    result, out = place(paths, tmp_path, database=database)
    h.assert_bad_input(result, "u_sync.stage*", PATTERN_RULE)
    h.assert_no_result(out)


def test_r39_renamed_configuration_accepted(tmp_path):
    """R39 and Kept links: with the patterns renamed with the drop (matching
    nothing in the earlier netlist), the renamed stages form the segment,
    and the links into and out of it are not kept."""
    case = cases.synchronizer("renamed")
    result, out = drop_case(case, tmp_path)
    h.assert_ok(result)
    check_chains(out, case)
    drop = drop_section(out)
    assert counts(drop, "matched_by_name", "matched_by_connection", "eligible_links",
                  "kept_links") == {"matched_by_name": 4, "matched_by_connection": 2,
                                    "eligible_links": 2, "kept_links": 2}
    cuts = cuts_of(drop)
    r0, r1, r2, r3 = SYNC_OLD["free"]
    first, second = SYNC_OLD["stages"]
    assert cuts.get(link(r1, first)) == SEGMENT_BOUNDARY, cuts
    assert cuts.get(link(second, r2)) == SEGMENT_BOUNDARY, cuts
    runs = ordered_runs(out)
    assert SYNC_NEW["stages"] in runs, runs
    assert [r0, r1] in runs and [r2, r3] in runs, runs


@pytest.mark.parametrize("variant, stages", [
    ("renamed_not_configured", SYNC_NEW["stages"]),
    ("not_configured", SYNC_OLD["stages"]),
], ids=["matched-by-connection", "matched-by-name"])
def test_r39_matched_earlier_stage_that_is_not_one_stops_place(variant, stages, tmp_path):
    """R39: the configuration names no synchronizer, while the new element
    matched to the earlier segment's first stage still drives the next
    stage's data pin; the stage stops with one error line."""
    result, out = drop_case(cases.synchronizer(variant), tmp_path)
    h.assert_bad_input(result, *stages)
    assert STAGE_RULE in result.stderr, h.describe(result)


def test_r39_earlier_stage_whose_chain_is_gone_is_not_an_error(tmp_path):
    """R39: a register matched to an earlier first stage that no longer drives
    the second stage is no error, and its links are not kept."""
    case = cases.synchronizer("chain_gone")
    result, out = drop_case(case, tmp_path)
    h.assert_ok(result)
    check_chains(out, case)
    cuts = cuts_of(drop_section(out))
    r1 = SYNC_OLD["free"][1]
    first, second = SYNC_OLD["stages"]
    assert link(r1, first) in cuts and link(first, second) in cuts, cuts
    runs = ordered_runs(out)
    assert not adjacent(runs, r1, first) and not adjacent(runs, first, second), runs


# R40: a drop that removes two registers and adds a queue

REMOVED = cases.removed_names()


def test_r40_removed_flops_listed_not_rejected(tmp_path):
    """R40: earlier SCANDEF elements that the new netlist lacks are listed in
    the report and their links cut as not matched; the added queue is new
    and free."""
    case = cases.removed_flops()
    result, out = drop_case(case, tmp_path)
    h.assert_ok(result)
    check_chains(out, case)
    drop = drop_section(out)
    core, trace, slot = REMOVED["core"], REMOVED["trace"], REMOVED["slot"]
    assert names_of(drop["earlier_unmatched"], "earlier_unmatched") == set(trace)
    assert names_of(drop["new_elements"], "new_elements") == set(slot)
    assert counts(drop, "matched_by_name", "matched_by_connection", "new_elements",
                  "earlier_links", "eligible_links", "kept_links") == {
        "matched_by_name": 6, "matched_by_connection": 0, "new_elements": 3,
        "earlier_links": 7, "eligible_links": 4, "kept_links": 4}
    assert cuts_of(drop) == {link(core[1], trace[0]): NOT_MATCHED,
                             link(trace[0], trace[1]): NOT_MATCHED,
                             link(trace[1], core[2]): NOT_MATCHED}
    assert sorted(ordered_runs(out)) == sorted([core[:2], core[2:]])
    assert sorted(floating(out)) == sorted(slot)


def scandef_variant(old, new):
    text = cases.removed_flops().scandef()
    assert text.count(old) == 1, f"{old!r} not found once"
    return text.replace(old, new)


def element_line(name):
    return f"    {name} ( IN SI ) ( OUT QN )\n"


R40_BAD = {
    "not-in-earlier-netlist": (element_line(REMOVED["core"][3]),
                               element_line(REMOVED["core"][3]) + element_line("u_core.ghost_reg"),
                               ("u_core.ghost_reg",)),
    "only-in-new-netlist": (element_line(REMOVED["core"][3]),
                            element_line(REMOVED["core"][3]) + element_line(REMOVED["slot"][0]),
                            (REMOVED["slot"][0],)),
    "listed-twice": (element_line(REMOVED["core"][3]), element_line(REMOVED["core"][3]) * 2,
                     (REMOVED["core"][3],)),
    "not-a-scan-element": (element_line(REMOVED["core"][3]),
                           element_line(REMOVED["core"][3]) + element_line("u_core.mix_nand"),
                           ("u_core.mix_nand",)),
    "unconfigured-port": ("+ START PIN si0", "+ START PIN din", ("din", "chain0_0")),
}


@pytest.mark.parametrize("variant", sorted(R40_BAD))
def test_r40_scandef_checked_against_earlier_netlist(variant, tmp_path):
    """R40: the earlier SCANDEF is checked against the earlier netlist: an
    element that is not a scan element of it (missing, only in the new
    netlist, or combinational), an element listed twice, or a chain that
    does not start on a configured port is bad input."""
    old, new, culprits = R40_BAD[variant]
    case = cases.removed_flops()
    paths = case.write(tmp_path, scandef_text=scandef_variant(old, new))
    result, out = place(paths, tmp_path)
    h.assert_bad_input(result, *culprits)
    h.assert_no_result(out)


def test_r40_element_missing_from_earlier_netlist_writes_no_result(tmp_path):
    """R40: on a database, the SCANDEF element that is not in the earlier
    netlist stops the stage before result.odb and result.v are written."""
    platform = require_openroad()
    case = cases.removed_flops()
    old, new, culprits = R40_BAD["not-in-earlier-netlist"]
    paths = case.write(tmp_path, scandef_text=scandef_variant(old, new))
    database = cases.build_database(case.new, tmp_path / "input", platform)
    result, out = place(paths, tmp_path, database=database)
    h.assert_bad_input(result, *culprits)
    h.assert_no_result(out)


def test_r40_without_earlier_netlist_removed_flops_are_bad_input(tmp_path):
    """Without --earlier-netlist every SCANDEF element must be a scan element
    of the new netlist, so the removed registers are bad input."""
    paths = cases.removed_flops().write(tmp_path)
    result, out = place(paths, tmp_path, earlier=False)
    h.assert_bad_input(result, *REMOVED["trace"])
    h.assert_no_result(out)


def test_earlier_netlist_without_scandef_is_bad_input(tmp_path):
    """--earlier-netlist without --scandef is bad input."""
    paths = cases.removed_flops().write(tmp_path)
    result, out = place(paths, tmp_path, scandef=False)
    h.assert_bad_input(result)
    assert "scandef" in result.stderr.lower(), h.describe(result)
    assert "unrecognized" not in result.stderr, h.describe(result)
    h.assert_no_result(out)


# R41: a renamed two-dimensional register array in two generate banks

def test_r41_array_matched_by_whole_index_tuple(tmp_path):
    """R41: u_fifo is renamed u_queue. Bit j of all eight entries of both banks
    has the same fan-in (wdata<j>, we) and fan-out (u_out.rdata_reg[j]), and
    the whole index tuple (bank, entry, bit) matches each one to its own
    earlier register, so the earlier order is kept with the new names."""
    case = cases.memory_array()
    result, out = drop_case(case, tmp_path)
    h.assert_ok(result)
    check_chains(out, case)
    drop = drop_section(out)
    assert counts(drop, "matched_by_name", "matched_by_connection", "new_elements") == {
        "matched_by_name": 2, "matched_by_connection": 16, "new_elements": 0}
    assert names_of(drop["earlier_unmatched"], "earlier_unmatched") == set()
    assert ordered_runs(out) == [cases.memory_order("u_queue")]


# cts on a drop: a kept piece with every second register on a late leaf,
# followed by an added queue

LATENCY = {"clk_a_leaf": 100.0, "clk_a_late": 200.0}


def stitched_facts(case, folder, paths, platform, **place_options):
    """Place on a database of the case, and the design facts of its result
    with shift timing from the cts tests' synthetic sessions."""
    from cts_cases import synthetic_timing
    from lulua_scan import config as config_model
    from lulua_scan import openroad
    from lulua_scan.liberty import Library, expand_patterns
    from lulua_scan.netlist import from_design_json

    database = cases.build_database(case.new, folder / "input", platform)
    result, out = place(paths, folder, database=database, **place_options)
    h.assert_ok(result)
    facts = openroad.dump_design(out / "result.odb", folder / "stitched.json")
    config = config_model.load(paths["config"])
    library = Library.load(expand_patterns(config.liberty["slow"]))
    timing = synthetic_timing(from_design_json(facts), library, config, out / "scan.def", LATENCY)
    data = json.loads(Path(facts).read_text())
    data["timing"] = timing
    timed = folder / "timed.json"
    timed.write_text(json.dumps(data))
    return timed, out


def cts(folder, config, facts, scandef, out="cts"):
    return h.lulua("cts", "--config", config, "--facts", facts, "--scandef", scandef,
                   "--out", out, cwd=folder), folder / out


@pytest.mark.parametrize("earlier", [True, False], ids=["earlier-netlist", "same-netlist"])
def test_cts_never_changes_kept_piece(earlier, tmp_path):
    """cts reorders only FLOATING elements: the kept piece k0 k1 k2 k3 leaves
    cts as it entered, and its early-to-late links, predicted to fail hold,
    get hold cells instead. The added registers, clocked alike, are
    reordered, which shows that the timing calls for a reorder."""
    platform = require_openroad()
    case = cases.kept_for_cts()
    paths = case.write(tmp_path, config=case.config(margins={"added_area_fraction": 1.0}))
    timed, placed = stitched_facts(case, tmp_path, paths, platform, earlier=earlier)
    kept, added = cases.cts_names()
    assert ordered_runs(placed) == [kept]
    assert sorted(floating(placed)) == sorted(added)

    result, out = cts(tmp_path, paths["config"].name, timed.name, "place/scan.def")
    h.assert_ok(result)
    assert ordered_runs(out) == [kept]
    assert sorted(floating(out)) == sorted(added)
    assert floating(out) != floating(placed), "cts left the added registers in place order"
    links = h.read_report(out)["links"]
    for sink in (kept[1], kept[3]):
        into = [item for item in links if item["sink"].startswith(sink + "/")]
        assert len(into) == 1, f"links into {sink}: {into}"
        assert into[0]["cells"], f"kept link into {sink} has no hold cells: {into[0]}"


def test_r39_pattern_matching_nothing_stops_cts(tmp_path):
    """R39: a configuration pattern that matches nothing stops cts as well."""
    platform = require_openroad()
    case = cases.kept_for_cts()
    margins = {"added_area_fraction": 1.0}
    paths = case.write(tmp_path, config=case.config(margins=margins))
    timed, _ = stitched_facts(case, tmp_path, paths, platform, earlier=False, scandef=False)
    stale = tmp_path / "stale.toml"
    stale.write_text(case.config(dont_touch=["u_gone.*"], margins=margins))
    result, out = cts(tmp_path, stale.name, timed.name, "place/scan.def")
    h.assert_bad_input(result, "u_gone.*", PATTERN_RULE)
    h.assert_no_result(out)


# the cases themselves

ALL_CASES = {
    "renamed_units": cases.renamed_units, "wire_cuts": cases.wire_cuts,
    "removed_flops": cases.removed_flops, "memory_array": cases.memory_array,
    "kept_for_cts": cases.kept_for_cts,
    "renamed_units_stitched": lambda: cases.renamed_units(stitched=True),
    **{f"sync_{variant}": (lambda variant=variant: cases.synchronizer(variant))
       for variant in cases.SYNC_VARIANTS},
}


def connections(instances, ports):
    groups = {}
    for item in instances:
        for pin, net in item["pins"].items():
            if net is not None:
                groups.setdefault(net, set()).add((item["name"], pin))
    for port in ports:
        groups.setdefault(port["net"], set()).add(("PORT", port["name"]))
    return {frozenset(members) for members in groups.values()}


@pytest.mark.parametrize("name", sorted(ALL_CASES))
def test_cases_are_valid_input(name, tmp_path):
    """Every case is valid input apart from the drop: its earlier Verilog reads
    back to the instances, masters and connections of the earlier design,
    the earlier SCANDEF is accepted by place on the earlier design (which an
    already stitched design cannot be given), and the new design places
    without an earlier order."""
    from lulua_scan import config as config_model
    from lulua_scan.liberty import Library, expand_patterns
    from lulua_scan.verilog import read_verilog

    case = ALL_CASES[name]()
    paths = case.write(tmp_path, config=case.earlier_config())
    library = Library.load(expand_patterns(config_model.load(paths["config"]).liberty["slow"]))
    netlist = read_verilog([paths["earlier"]], library, case.top)
    read = [{"name": item.name, "master": item.master, "pins": item.pins}
            for item in netlist.instances.values()]
    ports = [{"name": port.name, "net": port.net} for port in netlist.ports.values()]
    assert {item["name"]: item["master"] for item in read} == \
        {item["name"]: item["master"] for item in case.earlier["instances"]}
    assert connections(read, ports) == connections(case.earlier["instances"], case.earlier["ports"])

    if not name.endswith("stitched"):
        (tmp_path / "earlier.json").write_text(json.dumps(case.earlier))
        result = h.lulua("place", "--config", paths["config"].name, "--facts", "earlier.json",
                         "--scandef", paths["scandef"].name, "--out", "earlier", cwd=tmp_path)
        h.assert_ok(result)

    if not name.startswith("sync_stale"):
        (tmp_path / "new.toml").write_text(case.config())
        result = h.lulua("place", "--config", "new.toml", "--facts", paths["facts"].name,
                         "--out", "new", cwd=tmp_path)
        h.assert_ok(result)
