import hashlib
import json
from pathlib import Path


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def balance(lengths):
    if not lengths:
        return {"mean": 0.0, "shortest": 0, "longest": 0, "deviation_bits": 0.0, "deviation_percent": 0.0}
    mean = sum(lengths) / len(lengths)
    deviation = max(abs(length - mean) for length in lengths)
    return {
        "mean": round(mean, 3),
        "shortest": min(lengths),
        "longest": max(lengths),
        "deviation_bits": round(deviation, 3),
        "deviation_percent": round(100.0 * deviation / mean, 3) if mean else 0.0,
    }


def place_report(config, netlist, library, result, inputs, runtime):
    chains = []
    for chain in result.chains:
        chains.append({
            "name": chain.name,
            "scan_in": chain.scan_in,
            "scan_out": chain.scan_out,
            "bits": chain.bits,
            "groups": chain.groups,
            "latches": list(chain.latches),
            "wirelength_um": round(chain.wirelength, 3),
            "wirelength_kind": "estimated",
        })
    latches = [{
        "name": latch.name,
        "master": latch.master,
        "source": latch.source,
        "sink": latch.sink,
        "leaf_net": latch.leaf_net,
        "leaf_polarity": latch.leaf_polarity,
        "transparent_at_root": latch.phase,
        "transparent_at_pin": latch.transparent,
    } for latch in result.latches]
    links = [{
        "chain": link.chain,
        "source": link.source,
        "sink": link.sink,
        "cells": link.cells,
        "length_um": round(link.length, 3),
        "slacks": {},
        "state": "ok",
        "reason": None,
    } for link in result.links]
    excluded = [{"name": item.name, "master": item.master, "reason": item.reason}
                for item in result.design.excluded]
    counts = result.changes.counts()
    report = {
        "stage": "place",
        "top": config.top,
        "runtime_s": round(runtime, 3),
        "inputs": [{"path": str(path), "sha256": file_digest(path)} for path in inputs],
        "chains": chains,
        "balance": balance([chain.bits for chain in result.chains]),
        "latches": latches,
        "links": links,
        "excluded": excluded,
        "changes": {
            "counts": counts,
            "added_area_um2": round(result.changes.added_area(library), 5),
        },
    }
    if result.drop is not None:
        report["drop"] = result.drop
    return report


def _drop_lines(drop):
    lines = ["Netlist drop"]
    rounds = ", ".join(str(counts["elements"]) + (f" and {counts['macros']} macros" if counts["macros"] else "")
                       for counts in drop["connection_rounds"]) or "none"
    lines.append(f"  elements matched by name {drop['matched_by_name']}, by connection {drop['matched_by_connection']}"
                 f" (rounds: {rounds})")
    lines.append(f"  macros matched by name {drop['macros_matched_by_name']},"
                 f" by connection {drop['macros_matched_by_connection']}")
    lines.append(f"  new elements {drop['new_elements']['count']}")
    for name in drop["new_elements"]["names"]:
        lines.append(f"    {name}")
    lines.append(f"  earlier elements matched to nothing {len(drop['earlier_unmatched'])}")
    for name in drop["earlier_unmatched"]:
        lines.append(f"    {name}")
    lines.append(f"  renamed (earlier -> new) {len(drop['renamed'])}")
    for earlier, name in drop["renamed"]:
        lines.append(f"    {earlier} -> {name}")
    lines.append(f"  earlier links {drop['earlier_links']}, eligible {drop['eligible_links']},"
                 f" kept {drop['kept_links']}")
    pieces = drop["pieces"]
    lines.append(f"  ordered pieces kept {pieces['count']}, {sum(pieces['bits'])} bits")
    kept, fresh = drop["kept_wire_um"], drop["fresh_wire_um"]
    lines.append(f"  {'group':<20} {'kept wire um':>14} {'fresh wire um':>14}")
    for group in sorted(set(kept["by_group"]) | set(fresh["by_group"])):
        kept_group, fresh_group = kept["by_group"].get(group, 0.0), fresh["by_group"].get(group, 0.0)
        lines.append(f"  {group:<20} {kept_group:>14.1f} {fresh_group:>14.1f}")
    lines.append(f"  {'all':<20} {kept['all']:>14.1f} {fresh['all']:>14.1f}")
    lines.append(f"  estimated scan wire of the final order {kept['order']:.1f} um,"
                 f" of the fresh order {fresh['order']:.1f} um")
    reasons = {}
    for cut in drop["cuts"]:
        reasons[cut["reason"]] = reasons.get(cut["reason"], 0) + 1
    lines.append("  cuts: " + (", ".join(f"{count} {reason}" for reason, count in sorted(reasons.items())) or "none"))
    for cut in drop["cuts"]:
        lines.append(f"    {cut['source']} -> {cut['sink']}: {cut['reason']}")
    lines.append("")
    return lines


def format_text(report):
    lines = [f"lulua-scan {report['stage']} on {report['top']}, {report['runtime_s']:.1f} s", ""]

    lines.append("Inputs")
    for item in report["inputs"]:
        lines.append(f"  {item['sha256']}  {item['path']}")
    lines.append("")

    lines.append("Chains")
    lines.append(f"  {'chain':<10} {'scan-in':<16} {'scan-out':<16} {'bits':>6} {'latches':>7} {'wire um':>10}  groups")
    for chain in report["chains"]:
        lines.append(
            f"  {chain['name']:<10} {chain['scan_in']:<16} {chain['scan_out']:<16} {chain['bits']:>6}"
            f" {len(chain['latches']):>7} {chain['wirelength_um']:>10.1f}  {' '.join(chain['groups'])}"
        )
    wire = sum(chain["wirelength_um"] for chain in report["chains"])
    kind = report["chains"][0]["wirelength_kind"] if report["chains"] else "estimated"
    lines.append(f"  total {kind} scan wirelength {wire:.1f} um")
    lines.append("")

    balance = report["balance"]
    lines.append("Balance")
    lines.append(
        f"  mean {balance['mean']} bits, shortest {balance['shortest']}, longest {balance['longest']},"
        f" largest deviation {balance['deviation_bits']} bits ({balance['deviation_percent']}%)"
    )
    lines.append("")

    lines.append("Lockup latches")
    if not report["latches"]:
        lines.append("  none")
    for latch in report["latches"]:
        lines.append(
            f"  {latch['name']} {latch['master']} from {latch['source']} to {latch['sink']},"
            f" clock {latch['leaf_net']} (polarity {latch['leaf_polarity']}),"
            f" transparent while the root is {latch['transparent_at_root']}"
        )
    lines.append("")

    lines.append("Excluded sequential instances")
    if not report["excluded"]:
        lines.append("  none")
    for item in report["excluded"]:
        lines.append(f"  {item['name']} ({item['master']}): {item['reason']}")
    lines.append("")

    if report.get("drop") is not None:
        lines.extend(_drop_lines(report["drop"]))

    lines.append("Changes")
    for kind, count in report["changes"]["counts"].items():
        lines.append(f"  {kind:<16} {count}")
    lines.append(f"  added cell area {report['changes']['added_area_um2']} um2")
    lines.append("")

    states = {}
    for link in report["links"]:
        states[link["state"]] = states.get(link["state"], 0) + 1
    lines.append("Links")
    lines.append("  " + ", ".join(f"{count} {state}" for state, count in sorted(states.items())))
    for link in report["links"]:
        cells = f" via {' '.join(link['cells'])}" if link["cells"] else ""
        reason = f" ({link['reason']})" if link["reason"] else ""
        lines.append(
            f"  {link['chain']} {link['source']} -> {link['sink']}{cells}"
            f" {link['length_um']:.2f} um {link['state']}{reason}"
        )
    return "\n".join(lines) + "\n"


def write(report, folder):
    folder = Path(folder)
    (folder / "report.json").write_text(json.dumps(report, indent=1) + "\n")
    (folder / "report.txt").write_text(format_text(report))
