import json
import os
import shutil
from pathlib import Path

import pytest

from lulua_scan import changes as change_model
from lulua_scan import config as config_model
from lulua_scan import place
from lulua_scan import scandef as scandef_model
from lulua_scan.liberty import Library, expand_patterns
from lulua_scan.netlist import from_design_json

from cts_cases import CORE, facts_of, small_config_text, synthetic_timing


def pytest_configure(config):
    config.addinivalue_line("markers", "openroad: runs the real openroad and fails where it is missing")


@pytest.fixture(scope="session", autouse=True)
def liberty_cache(tmp_path_factory):
    if not os.environ.get("FLOW_HOME"):
        pytest.fail("FLOW_HOME is not set, so the kit's Liberty files cannot be found")
    folder = tmp_path_factory.mktemp("liberty_cache")
    previous = os.environ.get("LULUA_SCAN_CACHE")
    os.environ["LULUA_SCAN_CACHE"] = str(folder)
    yield folder
    if previous is None:
        os.environ.pop("LULUA_SCAN_CACHE", None)
    else:
        os.environ["LULUA_SCAN_CACHE"] = previous


@pytest.fixture(autouse=True)
def openroad_present(request):
    if request.node.get_closest_marker("openroad") and shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH")


@pytest.fixture(scope="session")
def small_config(tmp_path_factory):
    path = tmp_path_factory.mktemp("config") / "small_cts.toml"
    path.write_text(small_config_text("added_area_fraction = 1.0\n"))
    return config_model.load(path)


@pytest.fixture(scope="session")
def libraries(small_config, liberty_cache):
    return {corner: Library.load(expand_patterns(small_config.liberty[corner]), liberty_cache)
            for corner in ("slow", "fast")}


@pytest.fixture(scope="session")
def stitched(small_config, libraries, tmp_path_factory):
    """The small block after the place stage, as facts and SCANDEF."""
    library = libraries["slow"]
    netlist = from_design_json(CORE / "small.json")
    result = place.place(netlist, library, small_config)
    changed = change_model.apply(result.changes, netlist)
    folder = tmp_path_factory.mktemp("stitched")
    facts = folder / "design.json"
    facts.write_text(json.dumps(facts_of(changed)))
    scan_def = folder / "scan.def"
    scan_def.write_text(scandef_model.format_scandef(result.scandef))
    return facts, scan_def


@pytest.fixture
def timed_facts(stitched, small_config, libraries, tmp_path):
    """Facts of the stitched block with synthetic shift timing, written to a
    file; call it with the latency of each leaf net."""

    def make(latency=None, edit=None):
        facts, scan_def = stitched
        netlist = from_design_json(facts)
        timing = synthetic_timing(netlist, libraries["slow"], small_config, scan_def, latency)
        if edit is not None:
            edit(timing)
        data = json.loads(Path(facts).read_text())
        data["timing"] = timing
        path = tmp_path / "timed.json"
        path.write_text(json.dumps(data))
        return path

    return make
