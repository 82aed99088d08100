#!/usr/bin/env python3
# Sign-off output with its power table cut short

import argparse
import shutil
import sys
from pathlib import Path


def say(text):
    print(f"cut_table: {text}", flush=True)


def fail(text):
    say(f"ERROR {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="sign-off's output folder")
    parser.add_argument("out", type=Path, help="copy to write")
    parser.add_argument("--keep", type=float, default=0.5, help="share of the instance lines to keep")
    args = parser.parse_args()

    table = args.signoff / "power" / "instances.tsv"
    if not table.is_file():
        fail(f"{table} not found")
    lines = table.read_text().splitlines(keepends=True)
    if len(lines) < 3:
        fail(f"{table} holds no instances")

    # Keep the report, link the large inputs, and write the head of the table
    (args.out / "power").mkdir(parents=True, exist_ok=True)
    shutil.copy(args.signoff / "report.json", args.out / "report.json")
    for folder in ("activity", "parasitics"):
        link = args.out / folder
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to((args.signoff / folder).resolve())
    kept = 1 + int((len(lines) - 1) * args.keep)
    (args.out / "power" / "instances.tsv").write_text("".join(lines[:kept]))
    dropped = sum(float(line.split("\t")[5]) for line in lines[kept:])
    say(f"kept {kept - 1} of {len(lines) - 1} instances, dropped {dropped * 1e3:.3f} mW, in {args.out}")


if __name__ == "__main__":
    main()
