#!/usr/bin/env python3
import argparse
import ast
import csv
import difflib
import fnmatch
import os
import random
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TABLE = ROOT / "tests/faults/table.csv"
CATCH = ROOT / "tests/faults/catch.toml"
FIELDS = ["id", "file", "line", "text", "operator", "replacement", "state", "note"]

COMPARE = [("<=", "<"), (">=", ">"), ("==", "!="), ("!=", "=="), ("<", "<="), (">", ">=")]


# operators

def op_compare(line, kind):
    if kind != "python":
        return None
    for old, new in COMPARE:
        match = re.search(rf"(?<=\s){re.escape(old)}(?=\s)", line)
        if match:
            return line[:match.start()] + new + line[match.end():]
    return None


def op_arith(line, kind):
    if kind != "python":
        return None
    match = re.search(r"(?<=\s)([+-])(?=\s)", line)
    if not match:
        return None
    new = "-" if match.group(1) == "+" else "+"
    return line[:match.start()] + new + line[match.end():]


def op_constant(line, kind):
    body, comment = split_comment(line, kind)
    match = re.search(r"(?<![\w.])(\d+)(\.\d+)?(?![\w.])", body)
    if not match:
        return None
    if match.group(2):
        value = float(match.group(0)) * 2 or 1.0
        text = repr(value)
    else:
        value = int(match.group(1))
        text = str(value + 1 if value != 1 else 0)
    return body[:match.start()] + text + body[match.end():] + comment


def op_negate(line, kind):
    if kind != "python":
        return None
    match = re.match(r"^(\s*)(if|elif|while) (.+):\s*$", line)
    if not match:
        return None
    return f"{match.group(1)}{match.group(2)} not ({match.group(3)}):"


def op_bool(line, kind):
    for old, new in (("True", "False"), ("False", "True")) if kind == "python" else (("1", "0"),):
        match = re.search(rf"\b{old}\b", line)
        if match and kind == "python":
            return line[:match.start()] + new + line[match.end():]
    return None


def op_drop(line, kind):
    indent = re.match(r"^\s*", line).group(0)
    if kind == "python":
        stripped = line.strip()
        if stripped.endswith(":") or stripped.startswith(("return", "else", "elif", "except", "finally")):
            return None
        return f"{indent}pass"
    return f"{indent}# {line.strip()}"


OPERATORS = {
    "compare": op_compare,
    "arith": op_arith,
    "constant": op_constant,
    "negate": op_negate,
    "bool": op_bool,
    "drop": op_drop,
}


def split_comment(line, kind):
    marker = "#"
    position = line.find(marker)
    if position < 0:
        return line, ""
    return line[:position], line[position:]


def file_kind(path):
    return "python" if path.suffix == ".py" else "script"


def candidate_lines(path, kind):
    """Lines that hold one whole statement, so that a fault keeps the file
    readable: a Python statement on one line (or the one-line test of an if
    or while), or a script line that is not a comment, a bare bracket or a
    continuation."""
    lines = path.read_text().splitlines()
    if kind == "python":
        numbers = set()
        for node in ast.walk(ast.parse("\n".join(lines))):
            if not isinstance(node, ast.stmt) or isinstance(node, SKIPPED):
                continue
            if isinstance(node, (ast.If, ast.While)):
                if node.test.lineno == node.test.end_lineno:
                    numbers.add(node.lineno - 1)
            elif not isinstance(node, COMPOUND) and node.lineno == node.end_lineno:
                numbers.add(node.lineno - 1)
        return sorted(numbers)
    numbers = []
    for i, line in enumerate(lines):
        stripped = line.strip()
        previous = lines[i - 1].rstrip() if i else ""
        if not re.search(r"[A-Za-z0-9]", stripped) or stripped.startswith("#"):
            continue
        if stripped.endswith(("\\", "{")) or previous.endswith("\\"):
            continue
        numbers.append(i)
    return numbers


SKIPPED = (ast.Import, ast.ImportFrom, ast.FunctionDef, ast.ClassDef, ast.Pass, ast.Global, ast.Nonlocal,
           ast.AnnAssign, ast.Expr)
COMPOUND = (ast.For, ast.With, ast.Try, ast.AsyncFor, ast.AsyncWith, ast.Match)


# table

def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: row.get(key, "") for key in FIELDS})


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    files = sorted({path for pattern in args.files for path in ROOT.glob(pattern) if path.is_file()})
    if not files:
        sys.exit("faults: no file matches")
    taken = {(row["file"], row["text"]) for row in rows}
    added = 0
    attempts = 0
    while added < args.count and attempts < 10000:
        attempts += 1
        path = rng.choice(files)
        kind = file_kind(path)
        lines = path.read_text().splitlines()
        numbers = candidate_lines(path, kind)
        if not numbers:
            continue
        number = rng.choice(numbers)
        line = lines[number]
        relative = str(path.relative_to(ROOT))
        if (relative, line.strip()) in taken:
            continue
        names = list(OPERATORS)
        rng.shuffle(names)
        for name in names:
            replacement = OPERATORS[name](line, kind)
            if replacement is not None and replacement != line:
                break
        else:
            continue
        rows.append({
            "id": f"F{len(rows) + 1}",
            "file": relative,
            "line": number + 1,
            "text": line.strip(),
            "operator": name,
            "replacement": replacement.strip(),
            "state": "active",
            "note": f"drawn with seed {args.seed}",
        })
        taken.add((relative, line.strip()))
        added += 1
    write_table(rows)
    for row in rows[-added:]:
        print(f"{row['id']} {row['file']}:{row['line']} {row['operator']}: {row['text']!r} -> {row['replacement']!r}")


# planting

def locate(lines, row):
    """Index of the row's line now: same text nearest the old number, else
    the most similar line, so that a moved or rewritten line keeps its fault."""
    text = row["text"]
    old = int(row["line"]) - 1
    exact = [i for i, line in enumerate(lines) if line.strip() == text]
    if exact:
        return min(exact, key=lambda i: abs(i - old)), "same"
    best, score = None, 0.0
    for i, line in enumerate(lines):
        ratio = difflib.SequenceMatcher(None, line.strip(), text).ratio()
        if ratio > score:
            best, score = i, ratio
    if best is not None and score >= 0.6:
        return best, f"rewritten ({score:.2f})"
    return None, "gone"


def plant(copy, row):
    path = copy / row["file"]
    if not path.exists():
        return "file gone"
    lines = path.read_text().splitlines()
    index, how = locate(lines, row)
    if index is None:
        return "line gone"
    line = lines[index]
    indent = re.match(r"^\s*", line).group(0)
    if how == "same":
        lines[index] = indent + row["replacement"]
    else:
        replacement = OPERATORS[row["operator"]](line, file_kind(path))
        if replacement is None or replacement == line:
            return "operator no longer applies"
        lines[index] = replacement
    path.write_text("\n".join(lines) + "\n")
    return f"planted at line {index + 1} ({how})"


def catch_command(row):
    rules = tomllib.loads(CATCH.read_text())["catch"]
    for rule in rules:
        if fnmatch.fnmatch(row["file"], rule["files"]):
            return rule["command"], rule.get("minutes", 10)
    return None, 0


def make_copy(work):
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    listed = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
                            capture_output=True, text=True, check=True).stdout.split()
    for name in listed:
        source = ROOT / name
        if source.is_file():
            target = work / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)
    return work


def attempt(command, copy, minutes):
    """Exit code and the last lines of a catching check run in a copy.
    Exit code 3 means that the check could not run."""
    environment = dict(os.environ, LULUA_ROOT=str(ROOT), PYTHONPATH=str(copy))
    try:
        done = subprocess.run(command, shell=True, cwd=copy, env=environment,
                              capture_output=True, text=True, timeout=minutes * 60)
    except subprocess.TimeoutExpired:
        return None, ["time-out"]
    output = (done.stdout + done.stderr).strip()
    (copy / "catch.log").write_text(output + "\n")
    return done.returncode, output.splitlines()[-3:]


def run(args):
    rows = [row for row in read_table() if row["state"] == "active"]
    if args.only:
        rows = [row for row in rows if row["id"] in args.only]
    if not rows:
        sys.exit("faults: no active row")

    # each catching check must pass on a clean copy, or a catch means nothing
    clean = {}
    for row in rows:
        command, minutes = catch_command(row)
        if command is None or command in clean:
            continue
        copy = make_copy(Path(args.work) / f"clean{len(clean)}")
        code, tail = attempt(command, copy, minutes)
        clean[command] = code == 0
        print(f"clean copy, {command}: {'passes' if code == 0 else 'FAILS'} ({' | '.join(tail)[:300]})")

    results = []
    for row in rows:
        command, minutes = catch_command(row)
        if command is None:
            results.append((row, "no catching check is named", False))
            continue
        if not clean[command]:
            results.append((row, "its check fails without the fault", False))
            continue
        copy = make_copy(Path(args.work) / row["id"])
        where = plant(copy, row)
        if not where.startswith("planted"):
            results.append((row, where, False))
            continue
        start = time.time()
        code, tail = attempt(command, copy, minutes)
        seconds = time.time() - start
        caught = code not in (0, 3, None)
        verdict = "caught" if caught else ("check could not run" if code in (3, None) else "NOT CAUGHT")
        results.append((row, f"{where}, {verdict} in {seconds:.0f} s: {' | '.join(tail)[:300]}", caught))
    for row, text, caught in results:
        print(f"{row['id']} {row['file']} {row['operator']}: {text}")
    missed = [row["id"] for row, _, caught in results if not caught]
    print(f"faults: {len(results) - len(missed)} caught, {len(missed)} missed")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(prog="faults")
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("files", nargs="+")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--work", default="build/faults")
    run_parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
