import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "cases" / "spec"))

import spec_harness as h  # noqa: E402

CASE = "r16_mixed"
CONFIG = {"scan_in": ["si0", "si1"], "scan_out": ["so0", "so1"]}
SEGMENT = ["sync_s1_reg", "sync_s2_reg"]


def mixed_groups():
    groups = {}
    for instance in h.load_facts(CASE)["instances"]:
        name = instance["name"]
        if name.startswith(("af", "ai")):
            groups[name] = "clk_a_fall"
        elif name.startswith("ar"):
            groups[name] = "clk_a_rise"
        elif name.startswith(("br", "sync")):
            groups[name] = "clk_b_rise"
    return groups


@pytest.fixture(scope="module")
def placed(tmp_path_factory):
    folder = tmp_path_factory.mktemp("scandef")
    result, out = h.place_facts(CASE, folder)
    h.assert_ok(result)
    return folder, out


def test_r16_pieces_split_at_latches_and_segments(placed):
    """R16: the written SCANDEF parses as DEF 5.8 SCANCHAINS, and every chain
    is split into pieces at each lockup latch and at the synchronizer, each
    piece with exactly one PARTITION."""
    _, out = placed
    pieces = h.read_scandef(out)
    text = (out / "scan.def").read_text()
    assert "DESIGN r16_mixed ;" in " ".join(text.split())
    chains = h.check_chain_rules(pieces, CONFIG, mixed_groups())

    fixed = [piece for chain in chains.values() for piece in chain if piece.ordered]
    assert len(fixed) == 1 and fixed[0].elements == SEGMENT
    latches = h.report_latches(h.read_report(out))
    joins = [join for chain in chains.values() for join in h.boundaries(chain)]
    latch_joins = [join for join in joins if join[1:3] == ("D", "Q")]
    assert sorted(join[0] for join in latch_joins) == sorted(latches)


def test_r16_same_input_same_text(placed):
    """R16: place on the same input writes the same SCANDEF and change list,
    byte for byte."""
    folder, out = placed
    again = folder / "again"
    result = h.lulua("place", "--config", h.CONFIG / f"{CASE}.toml", "--facts",
                     h.FACTS / f"{CASE}.json", "--out", again, cwd=folder)
    h.assert_ok(result)
    assert (again / "scan.def").read_text() == (out / "scan.def").read_text()
    assert (again / "changes.tcl").read_text() == (out / "changes.tcl").read_text()


def test_r16_reread_keeps_order(placed):
    """R16: given its own SCANDEF as the earlier order, place reads it back and
    keeps every chain's element order."""
    folder, out = placed
    again = folder / "reread"
    result = h.lulua("place", "--config", h.CONFIG / f"{CASE}.toml", "--facts",
                     h.FACTS / f"{CASE}.json", "--scandef", out / "scan.def",
                     "--out", again, cwd=folder)
    h.assert_ok(result)
    first = h.chains_of(h.read_scandef(out))
    second = h.check_chain_rules(h.read_scandef(again), CONFIG, mixed_groups())
    assert {name: h.chain_elements(chain) for name, chain in second.items()} == \
        {name: h.chain_elements(chain) for name, chain in first.items()}
