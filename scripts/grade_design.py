#!/usr/bin/env python3
"""Write the design file of the 1.2 GHz speed grade from design.json.

The grade's design file is design.json with the core clock's period and target at the
grade's period, so that sign-off runs the bench, and takes power from it, at that clock.
Everything else (sources, bench, resets, macros) is the same. With --check the file is
compared with what it would be written as, and a difference fails.
"""
import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GRADES = {"1200": 0.833}


def grade_design(source: dict, period_ns: float) -> dict:
    design = json.loads(json.dumps(source))
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        raise SystemExit(f"grade_design: FAIL design.json has {len(clocks)} clocks on the port clk")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    return design


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--grade", default="1200", choices=sorted(GRADES))
    parser.add_argument("--out", type=Path, default=ROOT / "designs/captiva_bq_1200.json")
    parser.add_argument("--check", action="store_true", help="fail if the file differs from what it would be")
    args = parser.parse_args()
    text = json.dumps(grade_design(json.loads(args.design.read_text()), GRADES[args.grade]), indent=2) + "\n"
    if args.check:
        if not args.out.exists():
            print(f"grade_design: FAIL {args.out} is missing")
            return 1
        if args.out.read_text() != text:
            print(f"grade_design: FAIL {args.out} differs from design.json at the {args.grade} grade; run scripts/grade_design.py")
            return 1
        print(f"grade_design: PASS {args.out} is design.json at the {args.grade} grade")
        return 0
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"grade_design: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
