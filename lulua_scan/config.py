import os
import re
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

from .errors import InputError


@dataclass
class Exclusion:
    pattern: str
    reason: str


@dataclass
class Config:
    path: str
    top: str
    scan_in: list
    scan_out: list
    scan_enable: str
    test_mode: str
    scan_clock: str
    liberty: dict
    lockup_high: str
    lockup_low: str
    link_buffer: str
    sdc_functional: str | list | None = None
    sdc_shift: str | list | None = None
    dont_touch: list = field(default_factory=list)
    synchronizer: list = field(default_factory=list)
    exclude: list = field(default_factory=list)
    hold: list = field(default_factory=list)
    prefix: str = "lulua_"
    flavor: dict = field(default_factory=dict)
    detour_weight: float = 1.0
    neighbours: int = 10
    seed: int = 1
    keep_link_multiple: float = 3.0
    keep_wire_fraction: float = 0.05
    isolate_link_um: float = 20.0
    shift_hold_uncertainty_ps: float | None = None
    hold_target_ps: float | None = None
    setup_margin_ps: float | None = None
    estimation_error_ps: float | None = None
    added_area_fraction: float = 0.02
    shiftsim_models: list = field(default_factory=list)
    rcx_rules: str | None = None
    signal_layers: str | None = None
    clock_layers: str | None = None
    layer_adjustment: float = 0.0
    filler: list = field(default_factory=list)
    route_threads: int = 4
    vt_order: list = field(default_factory=list)

    def require(self, attribute, key):
        value = getattr(self, attribute)
        if value is None:
            raise InputError(self.path, f"{key} is required by this stage")
        return value

    def sdc_files(self, attribute, key):
        """The SDC files of one mode, in reading order: a key holds one path or a list."""
        value = self.require(attribute, key)
        files = [value] if isinstance(value, str) else list(value)
        if not files:
            raise InputError(self.path, f"{key} names no file")
        return files

    def patterns(self):
        """(key, pattern) of every setting that names instances."""
        for pattern in self.synchronizer:
            yield "rules.synchronizer", pattern
        for pattern in self.dont_touch:
            yield "rules.dont_touch", pattern
        for rule in self.exclude:
            yield "rules.exclude", rule.pattern

    def exclusion(self, instance):
        for rule in self.exclude:
            if matches(rule.pattern, instance):
                return rule
        return None


# key: (attribute, type, required)
_KEYS = {
    "design.top": ("top", str, True),
    "design.scan_in": ("scan_in", [str], True),
    "design.scan_out": ("scan_out", [str], True),
    "design.scan_enable": ("scan_enable", str, True),
    "design.test_mode": ("test_mode", str, True),
    "design.scan_clock": ("scan_clock", str, True),
    "sdc.functional": ("sdc_functional", (str, [str]), False),
    "sdc.shift": ("sdc_shift", (str, [str]), False),
    "rules.dont_touch": ("dont_touch", [str], False),
    "rules.synchronizer": ("synchronizer", [str], False),
    "cells.lockup_high": ("lockup_high", str, True),
    "cells.lockup_low": ("lockup_low", str, True),
    "cells.link_buffer": ("link_buffer", str, True),
    "cells.hold": ("hold", [str], False),
    "cells.prefix": ("prefix", str, False),
    "cells.flavor": ("flavor", {str: str}, False),
    "place.detour_weight": ("detour_weight", float, False),
    "place.neighbours": ("neighbours", int, False),
    "place.seed": ("seed", int, False),
    "place.keep_link_multiple": ("keep_link_multiple", float, False),
    "place.keep_wire_fraction": ("keep_wire_fraction", float, False),
    "cts.isolate_link_um": ("isolate_link_um", float, False),
    "margins.shift_hold_uncertainty_ps": ("shift_hold_uncertainty_ps", float, False),
    "margins.hold_target_ps": ("hold_target_ps", float, False),
    "margins.setup_margin_ps": ("setup_margin_ps", float, False),
    "margins.estimation_error_ps": ("estimation_error_ps", float, False),
    "margins.added_area_fraction": ("added_area_fraction", float, False),
    "shiftsim.models": ("shiftsim_models", [str], False),
    "route.rcx_rules": ("rcx_rules", str, False),
    "route.signal_layers": ("signal_layers", str, False),
    "route.clock_layers": ("clock_layers", str, False),
    "route.layer_adjustment": ("layer_adjustment", float, False),
    "route.filler": ("filler", [str], False),
    "route.threads": ("route_threads", int, False),
    "route.vt_order": ("vt_order", [str], False),
}

_TYPE_NAMES = {str: "a string", float: "a number", int: "an integer"}


def _type_name(kind):
    if isinstance(kind, tuple):
        return " or ".join(_type_name(item) for item in kind)
    if isinstance(kind, list):
        return "a list of strings"
    if isinstance(kind, dict):
        return "a table of strings"
    return _TYPE_NAMES[kind]


def _convert(path, key, value, kind):
    if isinstance(kind, tuple):
        for item in kind:
            try:
                return _convert(path, key, value, item)
            except InputError:
                pass
        raise InputError(path, f"{key} must be {_type_name(kind)}")
    if isinstance(kind, list):
        if isinstance(value, list) and all(isinstance(item, str) for item in value):
            return list(value)
    elif isinstance(kind, dict):
        if isinstance(value, dict) and all(isinstance(item, str) for item in value.values()):
            return dict(value)
    elif kind is float:
        if isinstance(value, (int, float)) and not isinstance(value, bool):
            return float(value)
    elif kind is int:
        if isinstance(value, int) and not isinstance(value, bool):
            return value
    elif isinstance(value, kind):
        return value
    raise InputError(path, f"{key} must be {_type_name(kind)}")


def _expand(text):
    return os.path.expandvars(os.path.expanduser(text))


def load(path):
    path = str(path)
    try:
        data = tomllib.loads(Path(path).read_text())
    except FileNotFoundError:
        raise InputError(path, "configuration file is missing")
    except OSError as error:
        raise InputError(path, f"configuration file cannot be read ({error.strerror})")
    except tomllib.TOMLDecodeError as error:
        raise InputError(path, f"is not valid TOML ({error})")

    values = {}
    liberty = {}
    exclude = []
    for section, table in data.items():
        if not isinstance(table, dict):
            raise InputError(path, f"unknown key {section}")
        for name, value in table.items():
            key = f"{section}.{name}"
            if section == "liberty":
                liberty[name] = [_expand(item) for item in _convert(path, key, value, [str])]
                continue
            if key == "rules.exclude":
                exclude = _exclusions(path, value)
                continue
            if key not in _KEYS:
                raise InputError(path, f"unknown key {key}")
            attribute, kind, _ = _KEYS[key]
            values[attribute] = _convert(path, key, value, kind)

    for key, (attribute, _, required) in _KEYS.items():
        if required and attribute not in values:
            raise InputError(path, f"required key {key} is missing")
    for corner in ("slow", "fast"):
        if corner not in liberty:
            raise InputError(path, f"required key liberty.{corner} is missing")

    config = Config(path=path, liberty=liberty, exclude=exclude, **values)
    for attribute in ("sdc_functional", "sdc_shift", "rcx_rules"):
        value = getattr(config, attribute)
        if isinstance(value, list):
            setattr(config, attribute, [_expand(item) for item in value])
        elif value:
            setattr(config, attribute, _expand(value))

    if len(config.scan_in) == 0:
        raise InputError(path, "design.scan_in names no port")
    if len(config.scan_out) != len(config.scan_in):
        raise InputError(path, "design.scan_out must name as many ports as design.scan_in")
    ports = config.scan_in + config.scan_out
    if len(set(ports)) != len(ports):
        raise InputError(path, "a scan port is named twice")
    if config.neighbours < 1:
        raise InputError(path, "place.neighbours must be at least 1")
    if config.detour_weight < 0:
        raise InputError(path, "place.detour_weight must not be negative")
    if config.keep_link_multiple <= 0:
        raise InputError(path, "place.keep_link_multiple must be above 0")
    if config.keep_wire_fraction < 0:
        raise InputError(path, "place.keep_wire_fraction must not be negative")
    if not config.isolate_link_um >= 0:
        raise InputError(path, "cts.isolate_link_um must be a number of at least 0")
    if config.shift_hold_uncertainty_ps is not None and not 0 <= config.shift_hold_uncertainty_ps <= 10:
        raise InputError(path, "margins.shift_hold_uncertainty_ps must be between 0 and 10")
    if not 0 < config.added_area_fraction <= 1:
        raise InputError(path, "margins.added_area_fraction must be above 0 and at most 1")
    for key, layers in (("route.signal_layers", config.signal_layers), ("route.clock_layers", config.clock_layers)):
        if layers is not None and not re.fullmatch(r"[A-Za-z0-9_]+-[A-Za-z0-9_]+", layers):
            raise InputError(path, f"{key} must be a layer range such as M2-M7")
    if not 0 <= config.layer_adjustment < 1:
        raise InputError(path, "route.layer_adjustment must be at least 0 and below 1")
    if config.route_threads < 1:
        raise InputError(path, "route.threads must be at least 1")
    if config.vt_order and (len(config.vt_order) < 2 or len(set(config.vt_order)) != len(config.vt_order)
                            or not all(config.vt_order)):
        raise InputError(path, "route.vt_order must name two or more master suffixes, each once and none empty")
    if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", config.prefix):
        raise InputError(path, "cells.prefix must be a plain identifier")
    return config


def _exclusions(path, value):
    if not isinstance(value, list):
        raise InputError(path, "rules.exclude must be an array of tables")
    rules = []
    for item in value:
        if not isinstance(item, dict):
            raise InputError(path, "rules.exclude must be an array of tables")
        for key in item:
            if key not in ("pattern", "reason"):
                raise InputError(path, f"unknown key rules.exclude.{key}")
        for key in ("pattern", "reason"):
            if key not in item:
                raise InputError(path, f"required key rules.exclude.{key} is missing")
            if not isinstance(item[key], str):
                raise InputError(path, f"rules.exclude.{key} must be a string")
        rules.append(Exclusion(item["pattern"], item["reason"]))
    return rules


_PATTERN_CACHE = {}


def pattern_regex(pattern):
    """Instance patterns take * and ? only, so that bus brackets and
    backslashes in names match themselves."""
    if pattern not in _PATTERN_CACHE:
        parts = []
        for char in pattern:
            if char == "*":
                parts.append(".*")
            elif char == "?":
                parts.append(".")
            else:
                parts.append(re.escape(char))
        _PATTERN_CACHE[pattern] = re.compile("".join(parts), re.S)
    return _PATTERN_CACHE[pattern]


def matches(pattern, name):
    return pattern_regex(pattern).fullmatch(name) is not None


def matches_any(patterns, name):
    return any(matches(pattern, name) for pattern in patterns)
