"""The drop section of a place report from CI's reduced netlist drop: the
renamed units must be found by their connections and some earlier order
must be kept, or the drop code did not run as it should."""
import json
import sys

KEYS = ["matched_by_name", "matched_by_connection", "new_elements", "earlier_unmatched", "earlier_links",
        "eligible_links", "kept_links", "cuts", "pieces", "kept_wire_um", "fresh_wire_um"]


def main(path):
    try:
        drop = json.load(open(path))["drop"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"ci_drop: {path}: no drop section ({error})")
        return 1
    missing = [key for key in KEYS if key not in drop]
    if missing:
        print(f"ci_drop: drop section lacks {', '.join(missing)}")
        return 1
    print(f"ci_drop: matched by name {drop['matched_by_name']}, by connection {drop['matched_by_connection']}, "
          f"new {drop['new_elements']['count']}, earlier unmatched {len(drop['earlier_unmatched'])}; "
          f"links earlier {drop['earlier_links']}, eligible {drop['eligible_links']}, kept {drop['kept_links']}; "
          f"pieces {drop['pieces']['count']}")
    failed = []
    if drop["matched_by_connection"] == 0:
        failed.append("no element matched by connection, though the drop renames whole units")
    if drop["kept_links"] == 0:
        failed.append("no earlier link kept")
    if drop["kept_links"] > drop["eligible_links"] or drop["eligible_links"] > drop["earlier_links"]:
        failed.append("more links kept than eligible, or more eligible than earlier")
    for reason in failed:
        print(f"ci_drop: FAIL: {reason}")
    if not failed:
        print("ci_drop: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
