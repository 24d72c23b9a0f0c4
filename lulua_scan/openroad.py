import os
import re
import shutil
import signal
import subprocess
from collections import defaultdict
from pathlib import Path

from lulua_scan.errors import InputError

SCRIPTS = Path(__file__).resolve().parent / "tcl"
DEFAULT_TIMEOUT = 900
ERROR_PREFIX = "lulua-scan error: "
TOOL_ERROR = re.compile(r"^(\[ERROR [A-Z]+-\d+\].*|Error: .*)$")
BARE_WORD = re.compile(r"^[A-Za-z0-9_.:/\-]+$")


def tcl_word(text):
    """Quote a name as one Tcl word that reads back exactly as stored."""
    if BARE_WORD.match(text):
        return text
    if "{" not in text and "}" not in text and not text.endswith("\\") and "\n" not in text:
        return "{" + text + "}"
    return "".join("\\" + char if char in '\\[]{}$"; \t' else char for char in text).replace("\n", "\\n")


def log_path(output):
    return Path(f"{output}.log")


def _error_line(log_text):
    for line in log_text.splitlines():
        if line.startswith(ERROR_PREFIX):
            return line[len(ERROR_PREFIX):].strip()
    for line in log_text.splitlines():
        if TOOL_ERROR.match(line.strip()):
            return line.strip()
    lines = [line for line in log_text.splitlines() if line.strip()]
    return lines[-1].strip() if lines else "no output"


def run_tcl(script, log, env=None, timeout=DEFAULT_TIMEOUT, python=False, threads=1, cwd=None):
    """Run one script in a fresh OpenROAD session and return its log text.

    The session fails on a non-zero exit, a time-out or any error line in its
    log. Exit code 2 from the package's own scripts is bad input and raises
    InputError; every other failure raises RuntimeError."""
    executable = shutil.which("openroad")
    if executable is None:
        raise RuntimeError("openroad is not on PATH")
    script = Path(script)
    if not script.is_file():
        raise RuntimeError(f"{script}: script does not exist")
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)

    command = [executable, "-no_splash", "-exit", "-threads", str(threads)]
    command += ["-python", str(script)] if python else ["-no_init", str(script)]
    environment = dict(os.environ)
    environment.update({key: str(value) for key, value in (env or {}).items()})

    with open(log, "w", encoding="utf-8", errors="replace") as stream:
        stream.write("# " + " ".join(command) + "\n")
        stream.flush()
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                   env=environment, cwd=cwd, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise RuntimeError(f"{script.name}: openroad timed out after {timeout} s (log {log})")

    text = log.read_text(encoding="utf-8", errors="replace")
    failed_line = next((line for line in text.splitlines() if TOOL_ERROR.match(line.strip())), None)
    if code == 2 and ERROR_PREFIX in text:
        obj, _, rule = _error_line(text).partition(": ")
        raise InputError(obj, rule or "refused")
    if code != 0:
        raise RuntimeError(f"{script.name}: openroad exited with code {code}: {_error_line(text)} (log {log})")
    if failed_line is not None:
        raise RuntimeError(f"{script.name}: {failed_line} (log {log})")
    return text


def _input_file(path, what):
    path = Path(path)
    if not path.is_file():
        raise InputError(str(path), f"{what} does not exist")
    return path.resolve()


def _output_file(path):
    path = Path(path).resolve()
    path.parent.mkdir(parents=True, exist_ok=True)
    if path.exists():
        path.unlink()
    return path


def _check_written(script, path, log):
    if not Path(path).is_file():
        raise RuntimeError(f"{script}: session ended without writing {path} (log {log})")


def dump_design(db, out_json, timeout=DEFAULT_TIMEOUT):
    db = _input_file(db, "database")
    out_json = _output_file(out_json)
    log = log_path(out_json)
    run_tcl(SCRIPTS / "dump.tcl", log, {"LULUA_INPUT_DB": db, "LULUA_OUTPUT_JSON": out_json}, timeout)
    _check_written("dump.tcl", out_json, log)
    return out_json


def replay(db, changes_tcl, out_odb, out_v, dont_touch_bracket=True, timeout=DEFAULT_TIMEOUT):
    """Replay a change list on a copy of db. The dont-touch bracket (one
    connect on a flagged instance between clearing and setting its flag) is
    accepted only when dont_touch_bracket is true."""
    db = _input_file(db, "database")
    changes_tcl = _input_file(changes_tcl, "change list")
    if Path(out_odb).resolve() == db:
        raise InputError(str(out_odb), "the input database is never written")
    out_odb = _output_file(out_odb)
    out_v = _output_file(out_v)
    log = log_path(out_odb)
    env = {
        "LULUA_INPUT_DB": db,
        "LULUA_CHANGES": changes_tcl,
        "LULUA_OUTPUT_ODB": out_odb,
        "LULUA_OUTPUT_V": out_v,
        "LULUA_DONT_TOUCH_BRACKET": int(bool(dont_touch_bracket)),
    }
    try:
        run_tcl(SCRIPTS / "replay.tcl", log, env, timeout)
    except Exception:
        for path in (out_odb, out_v):
            if path.exists():
                path.unlink()
        raise
    _check_written("replay.tcl", out_odb, log)
    _check_written("replay.tcl", out_v, log)
    return out_odb, out_v


def dump_routes(db, out_json, nets=None, timeout=DEFAULT_TIMEOUT):
    """Write the routed wire facts of every signal net, or of the named nets."""
    db = _input_file(db, "database")
    out_json = _output_file(out_json)
    log = log_path(out_json)
    env = {"LULUA_INPUT_DB": db, "LULUA_OUTPUT_JSON": out_json}
    if nets is not None:
        names = Path(f"{out_json}.nets")
        names.write_text("".join(f"{name}\n" for name in nets), encoding="utf-8")
        env["LULUA_NETS"] = names
    run_tcl(SCRIPTS / "routes.py", log, env, timeout, python=True)
    _check_written("routes.py", out_json, log)
    return out_json


def wire_graph(net):
    """Build the wire of one net record from the routed wire facts as a graph.

    Nodes are (layer, x, y) in database units. Returns (edges, pins): edges
    maps each node to a list of (node, length), and pins maps each pin record
    index to the node where it attaches, or None for a pin that the wire does
    not touch. Every other wire point on the pin is joined to that node with
    length 0."""
    points = defaultdict(set)
    for segment in net["segments"]:
        points[segment["layer"]].add(tuple(segment["from"]))
        points[segment["layer"]].add(tuple(segment["to"]))
    for via in net["vias"]:
        points[via["lower"]].add(tuple(via["at"]))
        points[via["upper"]].add(tuple(via["at"]))
    for link in net["links"]:
        points[link["from_layer"]].add(tuple(link["from"]))
        points[link["to_layer"]].add(tuple(link["to"]))
    touching = [pin for pin in net["pins"] if pin["attach"] is not None and pin["distance"] == 0]
    for pin in touching:
        points[pin["attach_layer"]].add(tuple(pin["attach"]))
        for touch in pin.get("touches", []):
            points[touch["layer"]].add(tuple(touch["at"]))

    edges = defaultdict(list)

    def join(first, second, length):
        edges[first].append((second, length))
        edges[second].append((first, length))

    for segment in net["segments"]:
        layer = segment["layer"]
        (ax, ay), (bx, by) = segment["from"], segment["to"]
        low_x, high_x, low_y, high_y = min(ax, bx), max(ax, bx), min(ay, by), max(ay, by)
        inside = sorted(point for point in points[layer]
                        if low_x <= point[0] <= high_x and low_y <= point[1] <= high_y)
        for first, second in zip(inside, inside[1:]):
            join((layer, *first), (layer, *second), abs(second[0] - first[0]) + abs(second[1] - first[1]))
    for via in net["vias"]:
        join((via["lower"], *via["at"]), (via["upper"], *via["at"]), 0)
    for link in net["links"]:
        join((link["from_layer"], *link["from"]), (link["to_layer"], *link["to"]), 0)

    # the pin metal joins every wire point that lies on the pin
    pins = {}
    for index, pin in enumerate(net["pins"]):
        pins[index] = None
        if pin["attach"] is not None and pin["distance"] == 0:
            pins[index] = (pin["attach_layer"], *pin["attach"])
            edges.setdefault(pins[index], [])
            for touch in pin.get("touches", []):
                node = (touch["layer"], *touch["at"])
                if node != pins[index]:
                    join(pins[index], node, 0)
    return dict(edges), pins
