#!/usr/bin/env python3
"""Planted faults: draw lines into a committed table, then check that each fault is caught.

Each row of flow/mutations.tsv names a file, an operator from the fixed list
below, the check that must fail on the faulty copy and the text of the drawn
line. A fifth column marks a fault shown to be equivalent, with the reason; it
stays listed and is not run. A row follows its line by text, so a line that moved is still found; a
line rewritten since the draw is matched to the closest line of the file.
"""

import argparse
import difflib
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "flow", "mutations.tsv")


# Operators
def swap_add_sub(line):
    match = re.search(r"(?<=[\w)\]])\s*([+-])\s*(?=[\w(])", line)
    if not match:
        return None
    new = "-" if match.group(1) == "+" else "+"
    return line[:match.start(1)] + new + line[match.end(1):]


def flip_equality(line):
    for old, new in (("==", "!="), ("!=", "==")):
        if old in line:
            return line.replace(old, new, 1)
    return None


def bump_constant(line):
    # The upper index of a part-select is skipped: widening it is usually cut back on assignment
    for match in re.finditer(r"(?<![\w'])(\d+)(?![\w'.])", line):
        if line[match.end():match.end() + 1] == ":":
            continue
        return line[:match.start()] + str(int(match.group(1)) + 1) + line[match.end():]
    return None


def invert_bit(line):
    match = re.search(r"1'b([01])", line)
    if not match:
        return None
    return line[:match.start()] + "1'b" + ("0" if match.group(1) == "1" else "1") + line[match.end():]


def move_site(line):
    match = re.search(r'SITE "([A-Z]+)(\d+)"', line)
    if not match:
        return None
    return line[:match.start()] + f'SITE "{match.group(1)}{int(match.group(2)) + 1}"' + line[match.end():]


def drop_line(line):
    return ""


# Comments and declarations are never drawn, because a fault there changes no logic
DECLARATIONS = ("//", "#", "--", "input", "output", "logic", "localparam", "parameter", "wire", "typedef",
                "module", "function", "import", "`")

OPERATORS = {
    "swap_add_sub": swap_add_sub,
    "flip_equality": flip_equality,
    "bump_constant": bump_constant,
    "invert_bit": invert_bit,
    "move_site": move_site,
    "drop_line": drop_line,
}


def read_table():
    rows = []
    if not os.path.exists(TABLE):
        return rows
    for raw in open(TABLE):
        if raw.startswith("#") or not raw.strip():
            continue
        fields = raw.rstrip("\n").split("\t")
        path, operator, check, text = fields[:4]
        note = fields[4] if len(fields) > 4 else ""
        rows.append({"path": path, "operator": operator, "check": check, "text": text, "note": note})
    return rows


def locate(lines, text):
    stripped = [l.rstrip("\n") for l in lines]
    if text in stripped:
        return stripped.index(text)
    close = difflib.get_close_matches(text, stripped, n=1, cutoff=0.6)
    return stripped.index(close[0]) if close else None


def draw(args):
    chooser = random.Random(args.seed)
    rows = read_table()
    with open(TABLE, "a") as table:
        if not rows:
            table.write("# path\toperator\tcheck\tline\n")
        for _ in range(args.count):
            for _attempt in range(200):
                path = chooser.choice(args.files)
                lines = open(os.path.join(ROOT, path)).read().splitlines()
                candidates = [l for l in lines if l.strip() and not l.strip().startswith(DECLARATIONS)
                              and (args.match is None or re.search(args.match, l))]
                if not candidates:
                    continue
                line = chooser.choice(candidates)
                operators = [o for o in args.operators if OPERATORS[o](line) not in (None, line)]
                if operators:
                    operator = chooser.choice(operators)
                    table.write(f"{path}\t{operator}\t{args.check}\t{line}\n")
                    print(f"drew {path}: {operator}: {line.strip()}")
                    break
            else:
                sys.exit("mutation: no line fits the operators")


def check(args):
    rows = read_table()
    live = [r for r in rows if not r["note"].startswith("equivalent")]
    if len(live) < 3:
        print(f"mutation: {len(live)} rows that can be caught, at least 3 are needed")
        return 1
    caught = 0
    for number, row in enumerate(rows, 1):
        if row["note"].startswith("equivalent"):
            print(f"mutant {number}: {row['path']} {row['operator']}: {row['note']}, not run")
            continue
        work = tempfile.mkdtemp(prefix="mutant")
        copy = os.path.join(work, "tree")
        shutil.copytree(ROOT, copy, symlinks=True, ignore=shutil.ignore_patterns("build", ".git", "__pycache__"))
        os.makedirs(os.path.join(copy, "build"))
        target = os.path.join(copy, row["path"])
        lines = open(target).read().splitlines(True)
        index = locate(lines, row["text"])
        if index is None:
            print(f"mutant {number}: line not found in {row['path']}: {row['text'].strip()}")
            return 1
        faulty = OPERATORS[row["operator"]](lines[index].rstrip("\n"))
        if faulty is None or faulty == lines[index].rstrip("\n"):
            print(f"mutant {number}: operator {row['operator']} does not apply to line {index + 1} of {row['path']}")
            return 1
        lines[index] = faulty + "\n"
        open(target, "w").write("".join(lines))
        result = subprocess.run(row["check"], shell=True, cwd=copy, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
        verdict = "caught" if result.returncode != 0 else "MISSED"
        caught += result.returncode != 0
        print(f"mutant {number}: {row['path']}:{index + 1} {row['operator']}: {verdict} by '{row['check']}'")
        if result.returncode == 0:
            print("\n".join(result.stdout.splitlines()[-10:]))
        shutil.rmtree(work, ignore_errors=True)
    print(f"mutation: {caught} of {len(live)} planted faults caught")
    return 0 if caught == len(live) else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--draw", dest="count", type=int)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--files", nargs="+")
    parser.add_argument("--operators", nargs="+", default=sorted(OPERATORS))
    parser.add_argument("--match", help="draw only lines that this regular expression finds")
    parser.add_argument("--check-command", dest="check")
    parser.add_argument("--check", dest="run", action="store_true")
    args = parser.parse_args()
    if args.count:
        draw(args)
        return 0
    if args.run:
        return check(args)
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
