"""Worst paths of one setup group in two layouts side by side: every stage
with its delay, the scan loads beside it and how far its cell moved."""
import argparse
import json
import re
import sys
from pathlib import Path


class Missing(Exception):
    pass


def read_paths(prefix):
    try:
        text = Path(f"{prefix}.json").read_text()
    except OSError as error:
        raise Missing(str(error))
    start = text.find("{")
    if start < 0:
        raise Missing(f"{prefix}.json: no report")
    checks = json.loads(text[start:])["checks"]
    if not checks:
        raise Missing(f"{prefix}.json: no path")
    return checks


def read_nets(prefix):
    loads = {}
    for line in Path(f"{prefix}.nets.txt").read_text().splitlines():
        words = split_tcl(line)
        if len(words) != 5:
            raise Missing(f"{prefix}.nets.txt: unparsed line {line[:80]}")
        loads.setdefault(words[0], []).append(tuple(words[1:]))
    return loads


def read_locations(prefix):
    places = {}
    for line in Path(f"{prefix}.locations.txt").read_text().splitlines():
        words = split_tcl(line)
        if len(words) != 3:
            raise Missing(f"{prefix}.locations.txt: unparsed line {line[:80]}")
        places[words[0].replace("\\", "")] = (float(words[1]), float(words[2]))
    return places


def split_tcl(line):
    """Words of a Tcl list as 'list' writes them: braces around words with
    special characters, backslashes inside names kept."""
    words = []
    for match in re.finditer(r"\{([^{}]*)\}|(\S+)", line):
        words.append(match.group(1) if match.group(1) is not None else match.group(2))
    return words


def is_latch(cell):
    return bool(re.match(r"D[HL]Lx", cell or ""))


def scan_loads(net, loads, prefix):
    """Loads on a net that only scan made: SI pins, the tool's cells and latch clock pins."""
    found = []
    for instance, master, pin, direction in loads.get(net, []):
        if direction != "in":
            continue
        if pin == "SI":
            found.append(f"SI of {instance}")
        elif instance.startswith(prefix):
            found.append(f"{master} {instance}/{pin}")
        elif is_latch(master) and pin == "CLK":
            found.append(f"latch clock {instance}")
    return found


def describe(check, loads, places, other_places, prefix):
    rows = []
    previous = None
    for point in check["source_path"]:
        arrival = point["arrival"] * 1e12
        delay = arrival - previous if previous is not None else 0.0
        previous = arrival
        instance = point.get("instance", "").replace("\\", "")
        moved = ""
        if instance and instance in places and instance in other_places:
            (x0, y0), (x1, y1) = places[instance], other_places[instance]
            moved = f"{abs(x0 - x1) + abs(y0 - y1):.1f}"
        elif instance:
            moved = "not in the other layout"
        net = point.get("net", "")
        beside = scan_loads(net, loads, prefix) if net and point["pin"].endswith(OUTPUT_PINS) else []
        tool_cell = instance.startswith(prefix)
        rows.append((point["pin"], point.get("cell", ""), net, delay, arrival, moved, tool_cell, beside))
    return rows


def clock_arrival(path):
    return path[-1]["arrival"] * 1e12 if path else 0.0


def clock_scan_loads(path, loads, prefix):
    found = []
    for point in path:
        net = point.get("net", "")
        if net:
            found.extend(f"{net}: {item}" for item in scan_loads(net, loads, prefix))
    return sorted(set(found))


def section(name, prefix, other_prefix, tool_prefix, count, lines, all_loads=False):
    checks = [check for check in read_paths(prefix) if not is_latch(check["source_path"][-1].get("cell"))][:count]
    loads = read_nets(prefix)
    places = read_locations(prefix)
    other_places = read_locations(other_prefix)
    lines += [f"## {name}", ""]
    lines += ["| # | Endpoint | Startpoint | Launch, capture | Slack ps | Launch clock ps | Capture clock ps | "
              "Cells, cell ps, wire ps | Tool cells on path | Scan loads beside | Largest move um |",
              "|---|---|---|---|---|---|---|---|---|---|---|"]
    details = []
    for number, check in enumerate(checks, 1):
        rows = describe(check, loads, places, other_places, tool_prefix)
        on_path = [row[0] for row in rows if row[6]]
        beside = [f"{row[2]}: {item}" for row in rows for item in row[7]]
        beside += clock_scan_loads(check.get("source_clock_path", []), loads, tool_prefix)
        beside += clock_scan_loads(check.get("target_clock_path", []), loads, tool_prefix)
        moves = [float(row[5]) for row in rows if row[5] and row[5][0].isdigit()]
        outputs = [row for row in rows[1:] if row[0].endswith(OUTPUT_PINS)]
        cell_delay = sum(row[3] for row in outputs)
        wire_delay = sum(row[3] for row in rows[1:]) - cell_delay
        lines.append(
            f"| {number} | {check['endpoint']} | {check['startpoint']} | "
            f"{check.get('source_clock', '-')}, {check.get('target_clock', '-')} | {check['slack'] * 1e12:+.1f} | "
            f"{clock_arrival(check.get('source_clock_path', [])):.1f} | {clock_arrival(check.get('target_clock_path', [])):.1f} | "
            f"{len(outputs)}, {cell_delay:.1f}, {wire_delay:.1f} | {len(on_path)} | {len(beside)} | {max(moves) if moves else 0.0:.1f} |")
        details += [f"### {name} {number}: {check['endpoint']}", "",
                    f"crpr {check.get('crpr', 0.0) * 1e12:.1f} ps, margin {check.get('margin', 0.0) * 1e12:.1f} ps, "
                    f"required {check['required_time'] * 1e12:.1f} ps, arrival {check['data_arrival_time'] * 1e12:.1f} ps", "",
                    "| Pin | Cell | Net | Delay ps | Arrival ps | Moved um | Scan loads on its output net |",
                    "|---|---|---|---|---|---|---|"]
        for pin, cell, net, delay, arrival, moved, tool_cell, items in rows:
            marker = " (tool cell)" if tool_cell else ""
            details.append(f"| {pin}{marker} | {cell} | {net} | {delay:.1f} | {arrival:.1f} | {moved} | "
                           f"{'; '.join(items)} |")
        near = nearby(check, places, tool_prefix)
        details.append("")
        details.append(f"Tool cells within {NEAR_UM:.0f} um of the startpoint or endpoint: "
                       + (", ".join(near) if near else "none"))
        if all_loads:
            for point in check["source_path"]:
                net = point.get("net", "")
                if net and point["pin"].endswith(OUTPUT_PINS):
                    items = [f"{instance}/{pin} ({master})" for instance, master, pin, direction in loads.get(net, [])
                             if direction == "in"]
                    details.append(f"Loads of {net}: " + ", ".join(items))
        details.append("")
    lines.append("")
    return details


NEAR_UM = 5.0
OUTPUT_PINS = ("/Y", "/QN", "/Q", "/CON", "/SN")


def nearby(check, places, prefix):
    ends = [check["source_path"][0].get("instance", ""), check["source_path"][-1].get("instance", "")]
    points = [places[name] for name in ends if name in places]
    found = []
    for name, (x, y) in places.items():
        if name.startswith(prefix) and any(abs(x - px) + abs(y - py) <= NEAR_UM for px, py in points):
            found.append(name)
    return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tool", required=True, help="prefix of the tool result's trace files")
    parser.add_argument("--reference", required=True, help="prefix of the reference's trace files")
    parser.add_argument("--prefix", default="lulua_", help="name prefix of the tool's cells")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--all-loads", action="store_true", help="list every load of each net on the data path")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = []
    try:
        details = section("Tool result", args.tool, args.reference, args.prefix, args.count, lines, args.all_loads)
        details += section("Reference", args.reference, args.tool, args.prefix, args.count, lines, args.all_loads)
    except (Missing, OSError, ValueError, KeyError) as error:
        print(f"path_trace: {error}", file=sys.stderr)
        return 1
    Path(args.out).write_text("\n".join(lines + details) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
