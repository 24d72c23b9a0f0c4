"""Bar table of a full-size run, from the reports that pktbuf-all leaves.

Every figure is read from a file of the run; a file, line or key that is
missing stops the table with an error instead of leaving a blank.
"""
import argparse
import json
import re
import sys
from pathlib import Path

ROUTE_BUDGETS_S = {"place": 180, "cts": 300, "route": 1200}
AREA_FRACTION = 0.02
WIRELENGTH_CUT = 0.10
BALANCE_PERCENT = 2.0
# reasons that show a link cannot be fixed by any cell
UNFIXABLE = {"sink is dont-touch", "driving net is dont-touch", "port net cannot be split"}


class Missing(Exception):
    pass


def read_json(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Missing(f"{path}: {error}")


def search(path, pattern, what):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Missing(f"{path}: {error}")
    matches = re.findall(pattern, text, re.MULTILINE)
    if not matches:
        raise Missing(f"{path}: no {what}")
    return matches


def signoff_item(report, check, name):
    entry = report["checks"].get(check)
    if entry is None:
        raise Missing(f"signoff report {report['name']}: check {check} was not run")
    for item in entry["items"]:
        if item["name"] == name:
            return item
    raise Missing(f"signoff report {report['name']}: no item {check}/{name}")


def slack_ps(item):
    match = re.match(r"(-?[0-9.e-]+) ns", item["text"])
    if not match:
        raise Missing(f"slack item {item['name']}: unreadable text {item['text'][:80]}")
    return float(match.group(1)) * 1000.0


def misses(item):
    match = re.search(r"(\d+) of (\d+) endpoints miss", item["text"])
    return int(match.group(1)) if match else 0


def scan_hold(log):
    failing, total, worst = search(
        log, r"shift hold at the fast corner: (\d+) of (\d+) scan endpoints failing, worst (-?[0-9.]+) ps",
        "shift hold line")[-1]
    return int(failing), int(total), float(worst)


def failing_scan_endpoints(log):
    """Names of the failing scan endpoints that a scan report lists; their
    count must be the one of its summary line."""
    failing = scan_hold(log)[0]
    names = re.findall(r"^failing scan endpoint: (\S+) -?[0-9.]+ ps$", Path(log).read_text(), re.MULTILINE)
    if len(names) != failing:
        raise Missing(f"{log}: {len(names)} failing scan endpoints listed for {failing} counted")
    return names


def untimed_scan_endpoints(log):
    """Scan endpoints with no hold check in the report; the bar cannot be
    judged on them."""
    return int(search(log, r"shift hold at the fast corner: .* (\d+) untimed$", "untimed count")[-1])


def unfixable(names, links):
    """The failing endpoints matched to no failing link whose reason shows
    that it cannot be fixed."""
    shown = {link["sink"].replace("\\", "") for link in links
             if link["state"] == "failing" and link.get("reason") in UNFIXABLE}
    return [name for name in names if name.replace("\\", "") not in shown]


def clock_setup(log):
    clocks = {name: float(slack) for name, slack in search(
        log, r"setup by clock: (\S+) period [0-9.]+ ps, worst slack (-?[0-9.]+) ps", "setup by clock lines")}
    crossings = float(search(log, r"setup of the crossings: worst slack (-?[0-9.]+) ps", "crossings line")[-1])
    return clocks, crossings


def overflow(log):
    return int(search(log, r"^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ /\s+\d+ /\s+(\d+)", "final congestion total")[-1])


def missed_ps(item):
    """Total negative slack of a failing item; 0 where nothing misses."""
    match = re.search(r"by (-?[0-9.e-]+) ns in all", item["text"])
    if misses(item) and not match:
        raise Missing(f"slack item {item['name']}: no total in {item['text'][:80]}")
    return float(match.group(1)) * 1000.0 if match else 0.0


def endpoint_slacks(path):
    """Setup and hold slack in ps of every endpoint in an endpoint report;
    None where the corner has no setup figure or the endpoint is unconstrained."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Missing(f"{path}: {error}")

    def value(word):
        if word == "-":
            return None
        number = float(word)
        return None if abs(number) >= 1e20 else number

    slacks = {}
    for line in text.splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.rsplit(" ", 2)
        try:
            slacks[words[0]] = (value(words[1]), value(words[2]))
        except (IndexError, ValueError):
            raise Missing(f"{path}: unparsed line {line[:80]}")
    if not slacks:
        raise Missing(f"{path}: no endpoints")
    return slacks


def new_violators(tool, reference, index):
    """Endpoints below zero in the tool's result that are at or above zero,
    or absent, in the reference, worst first."""
    found = []
    for pin, slacks in tool.items():
        slack = slacks[index]
        if slack is None or slack >= 0:
            continue
        other = reference.get(pin, (None, None))[index]
        if other is None or other >= 0:
            found.append((slack, pin, other))
    return sorted(found)


def verdict(met):
    return "met" if met else "NOT MET"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="the block's build folder (build/pktbuf)")
    parser.add_argument("--signoff", help="folder of the sign-off runs (default: the build folder's parent)")
    parser.add_argument("--nickname", default="pktbuf", help="the flow's design nickname")
    parser.add_argument("--signoff-prefix", default="signoff-",
                        help="folder names of the sign-off runs before base, reference and tool-route")
    parser.add_argument("--corners", default="SS,FF,TT", help="corners of the endpoint reports")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    build = Path(args.build)
    signoff_root = Path(args.signoff) if args.signoff else build.parent
    results = build / "results/asap7" / args.nickname
    logs = build / "logs/asap7" / args.nickname
    corners = args.corners.split(",")
    reports = logs / "baseline"
    lines = []
    failed = []

    try:
        stages = {name: read_json(results / f"tool/{name}_stage/report.json") for name in ("place", "cts", "route")}
        noedit_tool = read_json(results / "tool/noedit_stage/report.json")
        measures = {name: read_json(build / f"measure-{name}.json") for name in ("baseline", "reference", "tool-route")}
        signoff = {name: read_json(signoff_root / f"{args.signoff_prefix}{folder}" / "report.json") for name, folder in (
            ("baseline", "base"), ("reference", "reference"), ("tool-route", "tool-route"))}
        finals = {name: read_json(logs / f"{name}/6_report.json") for name in ("baseline", "tool")}
        check = read_json(build / "checks/check.json")
        structure = read_json(build / "checks/structure.json")
        shiftsim = search(build / "checks/shiftsim.log", r"^shiftsim: ((?:PASS|FAIL).*)$", "shiftsim verdict")[-1]
        shiftsim_full = search(build / "shiftsim-full.log", r"^shiftsim: ((?:PASS|FAIL).*)$", "shiftsim verdict")[-1]
        hold = {name: scan_hold(reports / f"scan_report_{name}.log") for name in ("baseline", "reference", "tool-route")}
        failing_names = failing_scan_endpoints(reports / "scan_report_tool-route.log")
        untimed = untimed_scan_endpoints(reports / "scan_report_tool-route.log")
        setup = {name: clock_setup(reports / f"clock_report_{name}.log") for name in ("reference", "tool-route")}
        overflows = {name: overflow(logs / f"{name}/5_1_grt.log") for name in ("baseline", "tool")}
        endpoints = {(name, corner): endpoint_slacks(build / f"endpoints-{name}-{corner}.txt")
                     for name in ("reference", "tool-route") for corner in corners}
        stamps = {path.stem: read_json(path)["seconds"] for path in sorted((build / "stamps").glob("*.json"))}
    except Missing as error:
        print(f"bars: {error}", file=sys.stderr)
        return 1

    # shift hold through the flow
    route_links = stages["route"]["links"]

    def count(links, key):
        values = [link["slacks"][key] for link in links if key in link["slacks"]]
        below = [value for value in values if value < 0]
        return len(below), (min(values) if values else None)

    failing, total, worst = hold["tool-route"]
    lines += ["## Shift hold on scan paths, fast corner", "",
              "| Point | Failing links | Worst ps | Source |", "|---|---|---|---|"]
    cts_hold = stages["cts"]["hold"]
    for label, order in (("after place, on the built tree (predicted)", "input_order"),
                         ("after the cts reorder (predicted)", "reordered")):
        lines.append(f"| {label} | {cts_hold[order]['below_zero']} of {cts_hold[order]['links']} | "
                     f"{cts_hold[order]['worst_ps']:.1f} | cts report, hold.{order} |")
    lines.append(f"| after the cts hold cells ({cts_hold['hold_cells']} cells, predicted) | "
                 f"{cts_hold['below_zero_after_hold_cells']} | | cts report |")
    below, low = count(route_links, "shift_fast_hold_ps_before")
    lines.append(f"| after the stock repair and routing | {below} | {low:.1f} | route report, own extraction |")
    below, low = count(route_links, "shift_fast_hold_ps_after")
    lines.append(f"| after route | {below} | {low:.1f} | route report, own extraction |")
    lines.append(f"| after route, sign-off parasitics | {failing} of {total} | {worst:.1f} | scan_report_tool-route.log |")
    base_failing, base_total, base_worst = hold["baseline"]
    lines.append(f"| baseline | {base_failing} of {base_total} | {base_worst:.1f} | scan_report_baseline.log |")
    lines.append("")

    # bars
    rows = []
    fixed = [link for link in route_links if link["state"] == "fixed"]
    left = [link for link in route_links if link["state"] not in ("ok", "fixed")]
    reasons = sorted({link["reason"] for link in left if link.get("reason")})
    unshown = unfixable(failing_names, route_links)
    rows.append(("1. shift hold zero at the fast corner, bar links shown to be unfixable",
                 f"{failing} of {total} failing, worst {worst:.1f} ps; route fixed {len(fixed)} links "
                 f"and listed {len(left)}"
                 + (f" ({', '.join(reasons)})" if reasons else "")
                 + (f"; not shown unfixable: {', '.join(unshown)}" if unshown else "")
                 + (f"; {untimed} untimed" if untimed else ""),
                 f"{base_failing} of {base_total}, worst {base_worst:.1f} ps", not unshown and not untimed))

    tool_measure = measures["tool-route"]
    balance = tool_measure["balance"]["deviation_percent"]
    rows.append(("2a. a lockup latch at every group change",
                 f"{tool_measure['group_changes']} changes, {tool_measure['latches']} latches, "
                 f"{tool_measure['group_changes_without_latch']} without; check {check['result']}",
                 f"{measures['baseline']['group_changes']} changes",
                 tool_measure["group_changes_without_latch"] == 0 and check["result"] == "PASS"))
    lengths = [chain["bits"] for chain in tool_measure["chains"]]
    rows.append(("2b. every chain within 2% of the mean",
                 f"{min(lengths)} to {max(lengths)} bits, {balance:.3f}%",
                 "{} to {} bits".format(min(c["bits"] for c in measures["baseline"]["chains"]),
                                        max(c["bits"] for c in measures["baseline"]["chains"])),
                 balance <= BALANCE_PERCENT))

    base_wire = measures["baseline"]["scan_wirelength_um"]
    tool_wire = tool_measure["scan_wirelength_um"]
    cut = (base_wire - tool_wire) / base_wire
    rows.append(("3. scan-connection wirelength 10% below the baseline's",
                 f"{tool_wire:,.0f} um, {100 * cut:.1f}% below", f"{base_wire:,.0f} um", cut >= WIRELENGTH_CUT))

    tool_clocks, tool_crossings = setup["tool-route"]
    ref_clocks, ref_crossings = setup["reference"]
    for clock in sorted(ref_clocks):
        if clock not in tool_clocks:
            print(f"bars: clock {clock} missing from clock_report_tool-route.log", file=sys.stderr)
            return 1
        rows.append((f"4a. functional setup, slow corner, {clock} (to flops and ports)",
                     f"{tool_clocks[clock]:+.1f} ps", f"{ref_clocks[clock]:+.1f} ps",
                     tool_clocks[clock] >= ref_clocks[clock]))
    rows.append(("4a. functional setup, slow corner, crossings group", f"{tool_crossings:+.1f} ps",
                 f"{ref_crossings:+.1f} ps", tool_crossings >= ref_crossings))
    for corner in ("SS", "TT", "FF"):
        tool_item = signoff_item(signoff["tool-route"], "slack", f"hold/func/{corner}")
        ref_item = signoff_item(signoff["reference"], "slack", f"hold/func/{corner}")
        tool_slack, ref_slack = slack_ps(tool_item), slack_ps(ref_item)
        rows.append((f"4b. functional hold, {corner}",
                     f"{tool_slack:+.1f} ps, {misses(tool_item)} endpoints miss by {missed_ps(tool_item):.1f} ps in all",
                     f"{ref_slack:+.1f} ps, {misses(ref_item)} endpoints miss by {missed_ps(ref_item):.1f} ps in all",
                     tool_slack >= ref_slack and misses(tool_item) <= misses(ref_item)
                     and missed_ps(tool_item) <= missed_ps(ref_item)))
    tool_routing = signoff["tool-route"]["checks"]["routing"]["status"]
    ref_routing = signoff["reference"]["checks"]["routing"]["status"]
    tool_markers = signoff["tool-route"]["figures"].get("router_violations")
    ref_markers = signoff["reference"]["figures"].get("router_violations")
    eco = stages["route"]["route"]["eco"]
    eco_markers = sum(run["violations"] for run in eco.values())
    rows.append(("4c. DRC", f"routing {tool_routing}, {tool_markers} router markers, ECO {eco_markers}",
                 f"routing {ref_routing}, {ref_markers} router markers",
                 tool_routing == "pass" and (tool_markers or 0) <= (ref_markers or 0) and eco_markers == 0))
    rows.append(("4c. global-route overflow", f"{overflows['tool']}", f"{overflows['baseline']}",
                 overflows["tool"] <= overflows["baseline"]))

    base_final = finals["baseline"]
    base_area = (base_final["finish__design__instance__area__stdcell"]
                 - base_final.get("finish__design__instance__area__class:tap_cell", 0.0))
    added = tool_measure["added_area_um2"]
    tool_final = finals["tool"]
    rows.append(("4d. added cell area within 2% of the baseline's standard-cell area",
                 f"{added:.2f} um2 ({100 * added / base_area:.2f}%), {tool_measure['added_instances']} cells; "
                 f"standard cells {tool_final['finish__design__instance__area__stdcell']:,.0f} um2 before route",
                 f"standard cells {base_final['finish__design__instance__area__stdcell']:,.0f} um2, "
                 f"{base_area:,.0f} without taps and end caps", added <= AREA_FRACTION * base_area))

    equiv = {name: signoff[name]["checks"].get("equiv", {}).get("status", "not run") for name in ("tool-route", "baseline")}
    rows.append(("4e. functional logic equal with scan off (signoff equiv)", equiv["tool-route"], equiv["baseline"],
                 equiv["tool-route"] == "pass" and equiv["baseline"] == "pass"))
    rows.append(("4f. added cells only on scan paths (check --structure against route's input)",
                 f"{structure['result']}, {structure['added_instances']} added instances", "",
                 structure["result"] == "PASS"))
    rows.append(("4g. every chain shifts in the SCANDEF's order (shiftsim)",
                 f"default: {shiftsim}; whole netlist: {shiftsim_full}", "",
                 shiftsim.startswith("PASS") and shiftsim_full.startswith("PASS")))
    for name, budget in ROUTE_BUDGETS_S.items():
        runtime = stages[name]["runtime_s"]
        rows.append((f"5. {name} stage run time, budget {budget // 60} minutes", f"{runtime:,.1f} s", "",
                     runtime <= budget))

    lines += ["## Bars", "", "| Bar | Tool | Reference or baseline | Verdict |", "|---|---|---|---|"]
    for bar, tool, reference, met in rows:
        lines.append(f"| {bar} | {tool} | {reference} | {verdict(met)} |")
        if not met:
            failed.append(bar)
    lines.append("")

    # the route stage's setup recovery, in its own timing
    recovery = stages["route"]["route"].get("recovery")
    lines += ["## Functional setup recovery at the route stage (own extraction)", ""]
    if recovery:
        lines += ["| Path group | Reference ps | Before ps | After ps | Stuck |", "|---|---|---|---|---|"]
        for name, item in recovery["groups"].items():
            cells = [f"{item[key]:+.1f}" if item.get(key) is not None else "-"
                     for key in ("reference_ps", "before_ps", "after_ps")]
            lines.append(f"| {name} | " + " | ".join(cells) + f" | {'yes' if item.get('stuck') else 'no'} |")
        flavors = ", ".join(f"{count} to {suffix}" for suffix, count in sorted(recovery["by_flavor"].items()))
        lines += ["", f"{recovery['swaps']} cells swapped to a faster flavor ({flavors or 'none'}), "
                      f"{recovery['undone']} swaps undone for hold."]
    else:
        lines.append("Not run (no --setup-reference).")
    lines.append("")

    # endpoints made worse
    lines += ["## Functional endpoints failing in the tool's result and passing in the reference", "",
              "| Check | Endpoint | Tool ps | Reference ps |", "|---|---|---|---|"]
    listed = 0
    for check, corner, index in [("setup", "SS", 0)] + [("hold", corner, 1) for corner in corners]:
        for slack, pin, other in new_violators(endpoints[("tool-route", corner)], endpoints[("reference", corner)], index):
            reference_text = f"{other:+.1f}" if other is not None else "no such endpoint"
            lines.append(f"| {check} {corner} | {pin} | {slack:+.1f} | {reference_text} |")
            listed += 1
    if not listed:
        lines.append("| every check | none | | |")
    lines.append("")

    # sign-off verdicts
    lines += ["## Sign-off checks", "", "| Check | " + " | ".join(signoff) + " |",
              "|---|" + "---|" * len(signoff)]
    checks = sorted({check for report in signoff.values() for check in report["checks"]})
    for name in checks:
        cells = [signoff[report]["checks"].get(name, {}).get("status", "not run") for report in signoff]
        lines.append(f"| {name} | " + " | ".join(cells) + " |")
    lines.append("")

    # stage times
    lines += ["## Stage times", "", "| Stage | Seconds |", "|---|---|"]
    for name, seconds in stamps.items():
        lines.append(f"| {name} | {seconds:,} |")
    lines.append(f"| route step times | {json.dumps(stages['route'].get('step_times_s', {}))} |")
    lines.append(f"| route --no-edit on the tool's database | {noedit_tool['runtime_s']:,.1f} |")
    lines.append("")

    lines += ["## Not met", ""] + ([f"- {bar}" for bar in failed] or ["- none"])
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def run():
    try:
        return main()
    except Missing as error:
        print(f"bars: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(run())
