#!/usr/bin/env python3
"""Run one flow stage unless the content of its inputs is unchanged.

The stamp holds a digest of every input file and value.  A stage whose
digest matches and whose outputs exist is skipped; dates are never read.
"""
import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time

try:
    import yaml
except ImportError:
    sys.exit("stage: PyYAML is missing; install the flow's extra with python3 -m pip install -e '.[flow]'")

# ORFS stages read by each flow stage
STAGES = {
    "synth": ["synth"],
    "floorplan": ["floorplan"],
    "place": ["place"],
    "cts": ["cts"],
    "route": ["grt", "route"],
    "final": ["final"],
}

# the flow's own variables, which variables.yaml does not know
OWN = {
    "SCAN_PINS_TCL": ["floorplan"],
    "SRAM_PAIR_COLUMNS": ["floorplan"],
    "SRAM_PAIR_ROWS": ["floorplan"],
    "SCAN_ENABLE_PORT": ["floorplan", "place"],
    "SCAN_IN_PATTERN": ["place"],
    "SCAN_OUT_PATTERN": ["place"],
    "SCAN_CHAINS": ["place"],
    "SYNC_INSTANCES": ["place", "grt"],
    "LULUA_SDC_FILE": ["cts"],
    "LULUA_SDC_DIR": ["synth", "floorplan", "place", "cts", "grt", "route", "final"],
}

# never an input: the machine's share, not the design's
IGNORED = {"NUM_CORES", "FLOW_HOME", "ISSUE_VARIABLES", "ISSUE_VARIABLES_NAMES", "COMMAND_LINE_ARGS"}


def stage_settings(vars_file, stage):
    """The ORFS variables that the stage reads, from a 'make vars' dump."""
    with open(os.path.join(os.environ["FLOW_HOME"], "scripts", "variables.yaml")) as handle:
        known = yaml.safe_load(handle)
    wanted = set(STAGES[stage])
    settings = []
    with open(vars_file) as handle:
        for line in handle:
            match = re.match(r"export (\w+)=(.*)$", line.strip())
            if not match or match.group(1) in IGNORED:
                continue
            name = match.group(1)
            if name in OWN:
                stages = OWN[name]
            elif name in known:
                stages = known[name].get("stages") or ["All stages"]
            else:
                continue
            if "All stages" in stages or wanted & set(stages):
                value = shlex.split(match.group(2))
                settings.append(f"{name}={' '.join(value)}")
    return settings


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--input", action="append", default=[], help="file read by the stage")
    parser.add_argument("--value", action="append", default=[], help="setting read by the stage")
    parser.add_argument("--output", action="append", default=[], help="file the stage must leave")
    parser.add_argument("--vars", help="the ORFS variable dump (make vars) of the variant")
    parser.add_argument("--vars-stage", choices=sorted(STAGES), help="the stage whose variables count")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("stage.py: no command")

    inputs = {}
    for path in args.input:
        if not os.path.isfile(path):
            sys.exit(f"stage.py: input {path} is missing")
        inputs[path] = file_digest(path)
    values = list(args.value)
    if args.vars:
        values += stage_settings(args.vars, args.vars_stage)
    total = hashlib.sha256(
        json.dumps({"inputs": inputs, "values": values}, sort_keys=True).encode()
    ).hexdigest()

    name = os.path.basename(args.stamp)
    if os.path.isfile(args.stamp) and all(os.path.isfile(p) for p in args.output):
        with open(args.stamp) as handle:
            if json.load(handle).get("digest") == total:
                print(f"{name}: inputs unchanged, kept")
                return
    if os.path.exists(args.stamp):
        os.remove(args.stamp)

    start = time.time()
    result = subprocess.run(command)
    elapsed = time.time() - start
    if result.returncode != 0:
        sys.exit(f"{name}: failed with exit code {result.returncode} after {elapsed:.0f} s")
    missing = [p for p in args.output if not os.path.isfile(p)]
    if missing:
        sys.exit(f"{name}: finished but left no {', '.join(missing)}")

    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp, "w") as handle:
        json.dump({"digest": total, "seconds": round(elapsed), "inputs": inputs,
                   "values": values}, handle, indent=1)
    print(f"{name}: done in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
