import sys
from pathlib import Path

CASES = Path(__file__).resolve().parents[2] / "cases" / "spec"
sys.path.insert(0, str(CASES))

import make_spec_cases  # noqa: E402


def test_generated_cases_are_current():
    """facts/ and config/ hold exactly what make_spec_cases.py writes."""
    expected = make_spec_cases.generate()
    for name, text in expected.items():
        path = CASES / name
        assert path.exists(), f"{name} missing; run make_spec_cases.py"
        assert path.read_text() == text, f"{name} differs from make_spec_cases.py; run it again"
    written = {str(path.relative_to(CASES)) for folder in ("facts", "config")
               for path in (CASES / folder).iterdir()}
    assert written == set(expected), f"stale files: {sorted(written - set(expected))}"
