import pytest

from lulua_scan import config as config_model
from lulua_scan.errors import InputError

BASE = """[design]
top = "t"
scan_in = ["si[0]", "si[1]"]
scan_out = ["so[0]", "so[1]"]
scan_enable = "se"
test_mode = "tm"
scan_clock = "sck"

[liberty]
slow = ["$FLOW_HOME/a.lib"]
fast = ["b.lib"]

[cells]
lockup_high = "DHL"
lockup_low = "DLL"
link_buffer = "BUF"
"""


def write(tmp_path, text):
    path = tmp_path / "block.toml"
    path.write_text(text)
    return path


def test_defaults_and_expansion(tmp_path, monkeypatch):
    monkeypatch.setenv("FLOW_HOME", "/kit")
    config = config_model.load(write(tmp_path, BASE))
    assert config.scan_in == ["si[0]", "si[1]"]
    assert config.liberty == {"slow": ["/kit/a.lib"], "fast": ["b.lib"]}
    assert (config.prefix, config.detour_weight, config.neighbours, config.seed) == ("lulua_", 1.0, 10, 1)
    assert config.added_area_fraction == 0.02
    assert config.hold_target_ps is None
    with pytest.raises(InputError, match="margins.hold_target_ps is required"):
        config.require("hold_target_ps", "margins.hold_target_ps")


def test_every_optional_key(tmp_path):
    text = BASE + """hold = ["HB1", "HB4"]
prefix = "tool_"
flavor = { "_R" = "RVT", "_L" = "LVT" }

[sdc]
functional = "f.sdc"
shift = "s.sdc"

[rules]
dont_touch = ["sync_*"]
synchronizer = ["*sync*.q*"]

[[rules.exclude]]
pattern = "dbg_*"
reason = "debug capture"

[place]
detour_weight = 2
neighbours = 12
seed = 5

[margins]
shift_hold_uncertainty_ps = 10
hold_target_ps = 5
setup_margin_ps = 50.0
estimation_error_ps = 8
added_area_fraction = 0.01
"""
    config = config_model.load(write(tmp_path, text))
    assert config.flavor == {"_R": "RVT", "_L": "LVT"}
    assert config.detour_weight == 2.0 and config.neighbours == 12 and config.seed == 5
    assert config.exclusion("dbg_q").reason == "debug capture"
    assert config.exclusion("core_q") is None
    assert config.sdc_shift == "s.sdc"


@pytest.mark.parametrize("text, message", [
    (BASE + "\n[place]\nsearch = 3\n", "unknown key place.search"),
    (BASE.replace('top = "t"', 'top = "t"\nextra = 1'), "unknown key design.extra"),
    (BASE.replace("link_buffer", "entry_buffer"), "unknown key cells.entry_buffer"),
    (BASE.replace('scan_enable = "se"', "scan_enable = 3"), "design.scan_enable must be a string"),
    (BASE + "\n[place]\nneighbours = 2.5\n", "place.neighbours must be an integer"),
    (BASE + "\n[place]\nseed = true\n", "place.seed must be an integer"),
    (BASE.replace('scan_clock = "sck"\n', ""), "required key design.scan_clock is missing"),
    (BASE.replace('fast = ["b.lib"]\n', ""), "required key liberty.fast is missing"),
    (BASE.replace('scan_out = ["so[0]", "so[1]"]', 'scan_out = ["so[0]"]'), "as many ports"),
    (BASE + "\n[margins]\nshift_hold_uncertainty_ps = 25\n", "between 0 and 10"),
    (BASE + "\n[[rules.exclude]]\npattern = \"x\"\n", "rules.exclude.reason is missing"),
    ("[design\n", "is not valid TOML"),
])
def test_bad_configuration(tmp_path, text, message):
    with pytest.raises(InputError, match=message.replace(".", r"\.").replace("[", r"\[")):
        config_model.load(write(tmp_path, text))


def test_missing_file(tmp_path):
    with pytest.raises(InputError, match="configuration file is missing"):
        config_model.load(tmp_path / "none.toml")


def test_patterns_take_brackets_literally():
    assert config_model.matches("u_sync.q[*]", "u_sync.q[3]")
    assert not config_model.matches("u_sync.q[12]", "u_sync.q1")
    assert config_model.matches(r"*u_sync*.stage\[?\]*", r"g\[0\].u_sync_read.stage\[2\]$_DFF_P_")
    assert not config_model.matches("sync_?", "sync_12")


@pytest.mark.parametrize("weight", [0, 0.5, 1, 3.5])
def test_detour_weight_range(tmp_path, weight):
    config = config_model.load(write(tmp_path, BASE + f"\n[place]\ndetour_weight = {weight}\n"))
    assert config.detour_weight == weight


def test_negative_detour_weight(tmp_path):
    with pytest.raises(InputError, match="detour_weight"):
        config_model.load(write(tmp_path, BASE + "\n[place]\ndetour_weight = -0.5\n"))


def test_sdc_keys_take_a_list(tmp_path, monkeypatch):
    monkeypatch.setenv("SDC_HOME", "/blocks")
    text = BASE + '\n[sdc]\nfunctional = ["f.sdc", "$SDC_HOME/x.sdc"]\nshift = "s.sdc"\n'
    config = config_model.load(write(tmp_path, text))
    assert config.sdc_files("sdc_functional", "sdc.functional") == ["f.sdc", "/blocks/x.sdc"]
    assert config.sdc_files("sdc_shift", "sdc.shift") == ["s.sdc"]


@pytest.mark.parametrize("value, message", [
    ("3", "sdc.functional must be a string or a list of strings"),
    ("[1]", "sdc.functional must be a string or a list of strings"),
    ("[]", "sdc.functional names no file"),
])
def test_bad_sdc_list(tmp_path, value, message):
    text = BASE + f"\n[sdc]\nfunctional = {value}\n"
    with pytest.raises(InputError, match=message.replace(".", r"\.")):
        config_model.load(write(tmp_path, text)).sdc_files("sdc_functional", "sdc.functional")
