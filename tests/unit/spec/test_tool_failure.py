"""A tool that a command runs and that fails gives exit 3 and one line."""
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "cases" / "spec"))

import spec_harness as h  # noqa: E402


def crashing_openroad(folder):
    """An openroad on PATH that dies as a crashed session would."""
    bin_dir = folder / "bin"
    bin_dir.mkdir()
    fake = bin_dir / "openroad"
    fake.write_text("#!/bin/sh\necho 'Signal 11 received'\nexit 139\n")
    fake.chmod(0o755)
    return bin_dir


def test_crashed_session(tmp_path, monkeypatch):
    h.flow_home()
    bin_dir = crashing_openroad(tmp_path)
    monkeypatch.setenv("PATH", f"{bin_dir}{os.pathsep}{os.environ['PATH']}")
    database = tmp_path / "input.odb"
    database.write_bytes(b"not read: the session dies first")
    out = tmp_path / "out"
    result = h.lulua("place", "--config", h.CONFIG / "small.toml", "--db", database, "--out", out, cwd=tmp_path)
    assert result.returncode == 3, h.describe(result)
    lines = [line for line in result.stderr.splitlines() if line.strip()]
    assert len(lines) == 1, h.describe(result)
    assert re.fullmatch(r"lulua-scan: failed: \S.*", lines[0]), h.describe(result)
    assert "code 139" in lines[0], h.describe(result)
    h.assert_no_result(out)
