import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[3]
CASE = ROOT / "tests" / "cases" / "pktbuf"
SOURCES = [CASE / "rtl" / "sync2.sv", CASE / "rtl" / "cdc_fifo.sv", CASE / "tb" / "cdc_fifo_tb.sv"]


def test_cdc_fifo_leaves_every_start_through_reset(tmp_path):
    """The bench forces every unused state code and random handshake values,
    then applies resets of either side; both sides must become active each
    time and pass data in order."""
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not on PATH")

    # Icarus cannot force an enum-typed register, so the bench needs Verilator
    built = subprocess.run(
        ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "cdc_fifo_tb", "-Mdir", str(tmp_path / "obj"), "-j", "4",
         *[str(source) for source in SOURCES]],
        capture_output=True, text=True, timeout=600)
    assert built.returncode == 0, built.stdout + built.stderr

    ran = subprocess.run([str(tmp_path / "obj" / "Vcdc_fifo_tb")], capture_output=True, text=True,
                         timeout=300, cwd=tmp_path)
    lines = ran.stdout.splitlines()
    report = "\n".join(line for line in lines if not line.startswith("- ")) + ran.stderr
    assert ran.returncode == 0, report
    assert "BENCH PASS" in lines, report
    assert not any(line.startswith(("ERROR", "BENCH FAIL")) for line in lines), report
