import gzip

import pytest

from lulua_scan import liberty
from lulua_scan.errors import InputError


def test_sdfh_is_rising_with_scan_pins_from_next_state(kit):
    cell = kit.cell("SDFHx1_ASAP7_75t_R")
    assert cell.kind == "flop"
    assert (cell.flop.clock_pin, cell.flop.edge) == ("CLK", "rise")
    scan = cell.flop.scan
    assert (scan.enable_pin, scan.scan_in_pin, scan.data_pin) == ("SE", "SI", "D")
    assert (scan.output_pin, scan.polarity) == ("QN", 1)
    assert not cell.flop.has_async


def test_sdfl_is_falling(kit):
    cell = kit.cell("SDFLx4_ASAP7_75t_R")
    assert cell.flop.edge == "fall"
    assert (cell.flop.scan.scan_in_pin, cell.flop.scan.polarity) == ("SI", 1)


def test_plain_and_async_flops_have_no_scan_form(kit):
    plain = kit.cell("DFFHQNx1_ASAP7_75t_R")
    assert plain.kind == "flop" and plain.flop.scan is None
    reset = kit.cell("DFFASRHQNx1_ASAP7_75t_R")
    assert reset.flop.scan is None and reset.flop.has_async
    assert reset.flop.async_pins == ["RESETN", "SETN"]


def test_latches_transparent_phase(kit):
    low = kit.cell("DLLx1_ASAP7_75t_R")
    high = kit.cell("DHLx1_ASAP7_75t_R")
    assert low.kind == high.kind == "latch"
    assert (low.latch.data_pin, low.latch.enable_pin, low.latch.output_pin) == ("D", "CLK", "Q")
    assert low.latch.transparent == "low"
    assert high.latch.transparent == "high"
    assert low.latch.polarity == high.latch.polarity == 0


@pytest.mark.parametrize("name", ["HB1xp67_ASAP7_75t_R", "HB4xp67_ASAP7_75t_R", "BUFx2_ASAP7_75t_R"])
def test_delay_cells_and_buffers(kit, name):
    cell = kit.cell(name)
    assert (cell.kind, cell.input_pin, cell.output_pin) == ("buffer", "A", "Y")


def test_inverters(kit):
    assert kit.cell("INVx1_ASAP7_75t_R").kind == "inverter"
    assert kit.cell("CKINVDCx10_ASAP7_75t_R").kind == "inverter"


def test_clock_gate(kit):
    cell = kit.cell("ICGx1_ASAP7_75t_R")
    assert cell.kind == "clock_gate"
    assert (cell.gate.clock_pin, cell.gate.output_pin, cell.gate.enable_pin, cell.gate.test_pin) == \
        ("CLK", "GCLK", "ENA", "SE")


def test_tie_macro_and_gates(kit):
    assert (kit.cell("TIELOx1_ASAP7_75t_R").kind, kit.cell("TIELOx1_ASAP7_75t_R").tie_value) == ("tie", 0)
    assert kit.cell("TIEHIx1_ASAP7_75t_R").tie_value == 1
    assert kit.cell("AO22x1_ASAP7_75t_R").kind == "combinational"
    assert kit.cell("OA21x2_ASAP7_75t_R").kind == "combinational"
    ram = kit.cell("fakeram7_256x32")
    assert ram.kind == "macro"
    assert kit.pin_direction("fakeram7_256x32", "addr_in[7]") == "input"
    assert kit.pin_direction("fakeram7_256x32", "rd_out[0]") == "output"
    assert kit.cell("TAPCELL_ASAP7_75t_R") is None


@pytest.mark.parametrize("text, rows", [
    ("A B + C", {(1, 1, 0): 1, (1, 0, 0): 0, (0, 0, 1): 1}),
    ("A * (B + C)", {(1, 0, 1): 1, (0, 1, 1): 0}),
    ("!(A | B) ^ C", {(0, 0, 0): 1, (0, 0, 1): 0, (1, 0, 1): 1}),
    ("A' & B", {(0, 1, 0): 1, (1, 1, 0): 0}),
    ("A + B ^ C", {(1, 1, 1): 1, (0, 1, 1): 0}),
])
def test_function_precedence(text, rows):
    function = liberty.parse_function(text)
    for bits, expected in rows.items():
        values = dict(zip(("A", "B", "C"), bits))
        assert function.evaluate(values) == expected, (text, bits)


def test_bad_function_is_input_error():
    with pytest.raises(InputError):
        liberty.parse_function("A + (B")


SCAN_CELL = """library (odd) {
  cell (MUXFF) {
    area : 1.5;
    pin (X) { direction : input; }
    pin (Y) { direction : input; }
    pin (Z) { direction : input; }
    pin (C) { direction : input; clock : true; }
    pin (OUT) { direction : output; function : "IQ"; }
    ff (IQ, IQN) {
      clocked_on : "C";
      next_state : "(Z * Y) + (!Z * X)";
    }
    %s
  }
}
"""

TEST_CELL = """test_cell () {
      pin (X) { direction : input; }
      pin (Y) { direction : input; signal_type : test_scan_enable; }
      pin (Z) { direction : input; signal_type : test_scan_in; }
      ff (IQ, IQN) { clocked_on : "C"; next_state : "X"; }
      pin (OUT) { direction : output; function : "IQ"; signal_type : test_scan_out; }
    }"""


def test_scan_pins_come_from_next_state_not_names():
    library = liberty.Library([liberty.parse(SCAN_CELL % "")])
    scan = library.cell("MUXFF").flop.scan
    assert (scan.enable_pin, scan.scan_in_pin, scan.data_pin, scan.output_pin, scan.polarity) == \
        ("Z", "Y", "X", "OUT", 0)


def test_test_cell_disagreement_is_input_error():
    library = liberty.Library([liberty.parse(SCAN_CELL % TEST_CELL)])
    with pytest.raises(InputError, match="test_cell"):
        library.cell("MUXFF")


def test_gzip_file_and_parse_cache(tmp_path, monkeypatch):
    path = tmp_path / "odd.lib.gz"
    path.write_bytes(gzip.compress((SCAN_CELL % "").encode()))
    cache = tmp_path / "cache"
    first = liberty.read_file(path, cache)
    assert [group.args for group in first.find("cell")] == [["MUXFF"]]
    assert len(list(cache.iterdir())) == 1

    def refuse(*args, **kwargs):
        raise AssertionError("parsed again although the file is cached")

    monkeypatch.setattr(liberty, "parse", refuse)
    again = liberty.read_file(path, cache)
    assert [group.args for group in again.find("cell")] == [["MUXFF"]]


def test_missing_or_broken_file_is_input_error(tmp_path):
    with pytest.raises(InputError, match="cannot be read"):
        liberty.read_file(tmp_path / "none.lib")
    broken = tmp_path / "broken.lib"
    broken.write_text("library (x) {\n  cell (A) {\n")
    with pytest.raises(InputError, match="not closed"):
        liberty.read_file(broken)
    with pytest.raises(InputError, match="matches no Liberty file"):
        liberty.expand_patterns([str(tmp_path / "*.nothing")])
