import shutil
from pathlib import Path

import pytest

from lulua_scan import openroad

CASES = Path(__file__).resolve().parents[2] / "cases" / "openroad"


def pytest_configure(config):
    config.addinivalue_line("markers", "openroad: runs the real openroad and fails where it is missing")


@pytest.fixture(autouse=True)
def openroad_present(request):
    if request.node.get_closest_marker("openroad") and shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH")


@pytest.fixture(scope="session")
def tiny_db(tmp_path_factory):
    """A routed block of ten cells and one macro, built from tests/cases/openroad."""
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH")
    folder = tmp_path_factory.mktemp("tiny")
    db = folder / "tiny.odb"
    openroad.run_tcl(CASES / "build.tcl", folder / "build.log", {"LULUA_TEST_ODB": db}, timeout=600, threads=2)
    assert db.is_file()
    return db


@pytest.fixture(scope="session")
def tiny_def(tiny_db, tmp_path_factory):
    """The same block written as DEF in its own session, as an independent reference."""
    folder = tmp_path_factory.mktemp("tiny_def")
    script = folder / "write_def.tcl"
    script.write_text("read_db $::env(LULUA_INPUT_DB)\nwrite_def $::env(LULUA_OUTPUT_DEF)\n")
    out = folder / "tiny.def"
    openroad.run_tcl(script, folder / "write_def.log", {"LULUA_INPUT_DB": tiny_db, "LULUA_OUTPUT_DEF": out})
    return out.read_text()


def def_section(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    statements = text[start:end].split(";")[1:]
    return [statement.split() for statement in statements if statement.strip().startswith("-")]


@pytest.fixture(scope="session")
def def_components(tiny_def):
    """Instance name to master, status, x, y, orient and halo from the DEF."""
    components = {}
    for tokens in def_section(tiny_def, "COMPONENTS"):
        component = {"master": tokens[2], "halo": None}
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                component.update({"status": token, "x": int(tokens[index + 2]), "y": int(tokens[index + 3]),
                                  "orient": tokens[index + 5]})
            if token == "HALO":
                component["halo"] = [int(value) for value in tokens[index + 1:index + 5]]
        components[tokens[1]] = component
    return components


@pytest.fixture(scope="session")
def def_wire_lengths(tiny_def):
    """Net name to the centre-line length of its DEF routing, in database units."""
    lengths = {}
    for tokens in def_section(tiny_def, "NETS"):
        total = 0
        previous = None
        routing = False
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                routing = True
                previous = None
                index += 2
                continue
            if token == "RECT":
                index += 7
                continue
            if token == "(" and routing:
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if previous is None:
                    point = (int(values[0]), int(values[1]))
                else:
                    point = tuple(previous[axis] if values[axis] == "*" else int(values[axis]) for axis in (0, 1))
                    total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
                index = close + 1
                continue
            index += 1
        lengths[tokens[1]] = total
    return lengths
