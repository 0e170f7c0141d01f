"""Summary of the parts of make full, from the exit status each part left."""

import argparse
import sys
from pathlib import Path


def summarise(folder, parts):
    rows, failed = [], []
    for part in parts:
        status_file = Path(folder) / f"{part}.status"
        text = status_file.read_text().strip() if status_file.exists() else ""
        if not text:
            rows.append((part, "did not run", "no exit status"))
            failed.append(part)
        elif not text.isdigit():
            rows.append((part, "failed", f"unreadable exit status {text!r}"))
            failed.append(part)
        elif int(text) != 0:
            rows.append((part, "failed", f"exit {text}"))
            failed.append(part)
        else:
            rows.append((part, "passed", "exit 0"))
    return rows, failed


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("parts", nargs="+")
    args = parser.parse_args(argv)

    rows, failed = summarise(args.folder, args.parts)
    width = max(len(part) for part, _, _ in rows)
    print("make full summary")
    for part, outcome, detail in rows:
        print(f"  {part:<{width}}  {outcome:<11}  {detail}, log {Path(args.folder) / (part + '.log')}")
    print(f"{len(rows) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
