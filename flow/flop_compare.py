#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

# the drop's renames, from a start name prefix to a drop name prefix, with
# [*] for an index that carries over
REVISION_RENAMES = [
    ("g_egress[*].u_fifo", "g_egress[*].u_eg_fifo"),
    ("g_egress[*].u_reader.deficit", "g_egress[*].u_reader.credit"),
    ("g_egress[0].u_reader.current", "g_egress[0].u_reader.current[0]"),
    ("g_ingress[*].u_writer.first_page", "g_ingress[*].u_writer.head_page"),
    ("u_banks.g_bank[*].read_done", "u_banks.g_bank[*].read_capture"),
]

FLOP = re.compile(r"^\s*(DFF\w+)\s+(\S+)\s*\(", re.M)
YOSYS_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
# unnamed flops (_106454_) are numbered afresh by every synthesis, so they
# are counted apart and never matched
UNNAMED = re.compile(r"^_\d+_$")
# the Gray and binary forms of a pointer share their top bit, and synthesis
# keeps one flop under either name
TWIN = re.compile(r"_(gray|binary)(\[\d+\])$")


def read_flops(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"flop_compare: {error}")
    names = [YOSYS_SUFFIX.sub("", match.group(2).lstrip("\\")) for match in FLOP.finditer(text)]
    if not names:
        sys.exit(f"flop_compare: no DFF instance in {path}")
    return names


def compile_rename(start_prefix, drop_prefix):
    pattern = re.escape(start_prefix).replace(r"\[\*\]", r"\[(\d+)\]")
    return re.compile("^" + pattern + r"(?=$|[.\[])"), drop_prefix


def rename(name, renames):
    for pattern, drop_prefix in renames:
        match = pattern.match(name)
        if match:
            indices = iter(match.groups())
            prefix = re.sub(r"\[\*\]", lambda _: f"[{next(indices)}]", drop_prefix)
            return prefix + name[match.end():]
    return name


def twin(name):
    return TWIN.sub(lambda match: "_" + ("binary" if match.group(1) == "gray" else "gray") + match.group(2), name)


def compare(start_names, drop_names):
    renames = [compile_rename(*pair) for pair in REVISION_RENAMES]
    start_named = {name for name in start_names if not UNNAMED.match(name)}
    drop_named = {name for name in drop_names if not UNNAMED.match(name)}
    rows = []

    # same name, then the revision's renames, then a pointer's twin
    for name in sorted(start_named):
        renamed = rename(name, renames)
        if renamed in drop_named:
            kind = "same" if renamed == name else "revision"
            rows.append((kind, name, renamed))
        elif twin(renamed) in drop_named and twin(renamed) not in start_named:
            kind = "synthesis" if renamed == name else "revision+synthesis"
            rows.append((kind, name, twin(renamed)))
        else:
            rows.append(("removed", name, ""))
    matched = {drop for _, _, drop in rows if drop}
    rows += [("added", "", name) for name in sorted(drop_named - matched)]
    return rows


def main():
    parser = argparse.ArgumentParser(description="flops of the packet buffer's start and of the drop, by name")
    parser.add_argument("start")
    parser.add_argument("drop")
    parser.add_argument("--list", help="write every named flop with its class to this file")
    args = parser.parse_args()

    start_names = read_flops(args.start)
    drop_names = read_flops(args.drop)
    rows = compare(start_names, drop_names)
    counts = Counter(kind for kind, _, _ in rows)

    print(f"start flops                {len(start_names)}")
    print(f"drop flops                 {len(drop_names)}")
    print(f"same name                  {counts['same']}")
    print(f"renamed by the revision    {counts['revision'] + counts['revision+synthesis']}"
          f" (of which {counts['revision+synthesis']} also by synthesis)")
    print(f"renamed by synthesis alone {counts['synthesis']}")
    print(f"unnamed (start, drop)      {sum(1 for name in start_names if UNNAMED.match(name))},"
          f" {sum(1 for name in drop_names if UNNAMED.match(name))}")
    print(f"added                      {counts['added']}")
    print(f"removed                    {counts['removed']}")

    grouped = Counter((kind, re.sub(r"\[\d+\]", "[*]", start or drop)) for kind, start, drop in rows if kind != "same")
    for (kind, group), count in sorted(grouped.items()):
        print(f"  {kind:20} {count:5}  {group}")

    if args.list:
        with open(args.list, "w") as out:
            for kind, start, drop in rows:
                out.write(f"{kind} {start or '-'} {drop or '-'}\n")


if __name__ == "__main__":
    main()
