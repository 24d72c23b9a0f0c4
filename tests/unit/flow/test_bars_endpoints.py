import importlib.util
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[3]


def load_bars():
    spec = importlib.util.spec_from_file_location("bars", ROOT / "flow" / "bars.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


bars = load_bars()


def write(path, lines):
    path.write_text("\n".join(["# corner SS"] + lines) + "\n")
    return path


def test_endpoint_report_read(tmp_path):
    path = write(tmp_path / "e.txt", [r"g_a\[1\].q[3]/D 12.5 -3.25", "out_data[0] 40.0 1e+30", "u_x/D - 2.0"])
    slacks = bars.endpoint_slacks(path)
    assert slacks[r"g_a\[1\].q[3]/D"] == (12.5, -3.25)
    assert slacks["out_data[0]"] == (40.0, None)
    assert slacks["u_x/D"] == (None, 2.0)


def test_endpoint_report_unparsed_line_fails(tmp_path):
    path = write(tmp_path / "e.txt", ["u_x/D 1.0 2.0", "u_y/D slack?"])
    with pytest.raises(bars.Missing, match="unparsed line"):
        bars.endpoint_slacks(path)


def test_endpoint_report_empty_or_missing_fails(tmp_path):
    with pytest.raises(bars.Missing, match="no endpoints"):
        bars.endpoint_slacks(write(tmp_path / "e.txt", []))
    with pytest.raises(bars.Missing):
        bars.endpoint_slacks(tmp_path / "absent.txt")


def test_new_violators_listed_with_both_slacks():
    tool = {"a/D": (5.0, -5.1), "b/D": (-2.0, -1.0), "c/D": (1.0, -0.5), "lulua_x/A": (1.0, -0.2), "d/D": (None, None)}
    reference = {"a/D": (6.0, 4.0), "b/D": (-3.0, -2.0), "c/D": (1.0, 0.0), "d/D": (None, -9.0)}
    hold = bars.new_violators(tool, reference, 1)
    assert hold == [(-5.1, "a/D", 4.0), (-0.5, "c/D", 0.0), (-0.2, "lulua_x/A", None)]
    # failing in both results is not new
    assert "b/D" not in [pin for _, pin, _ in hold]
    setup = bars.new_violators(tool, reference, 0)
    assert setup == []
