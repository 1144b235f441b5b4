#!/usr/bin/env python3
"""Reads sign-off's bench results of the release 1.1 bench on the release 1.0 RTL.

Each run named with --must-fail must fail there, and every other run must pass.
"""
import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=pathlib.Path)
    parser.add_argument("--must-fail", nargs="+", required=True)
    args = parser.parse_args()

    failures = []
    if not args.report.is_file():
        print(f"eco_base_bench: FAIL {args.report} is missing")
        return 1
    report = json.loads(args.report.read_text())
    bench = report.get("checks", {}).get("bench")
    if not bench or not bench.get("items"):
        print(f"eco_base_bench: FAIL no bench items in {args.report}")
        return 1

    runs = {}
    for item in bench["items"]:
        if item["name"].startswith("run/"):
            runs[item["name"][4:].lstrip("+")] = item
    for name in args.must_fail:
        if name not in runs:
            failures.append(f"{name} was not run")
    for name, item in sorted(runs.items()):
        text = item.get("text", "").strip().splitlines()
        first = text[0] if text else ""
        if name in args.must_fail:
            if item["status"] == "pass":
                failures.append(f"{name} passes on the release 1.0 RTL")
            else:
                print(f"eco_base_bench: {name} fails on the release 1.0 RTL, as it must: {first}")
        elif item["status"] != "pass":
            failures.append(f"{name} fails on the release 1.0 RTL: {first}")
        else:
            print(f"eco_base_bench: {name} passes")

    for failure in failures:
        print(f"eco_base_bench: FAIL {failure}")
    print(f"eco_base_bench: {len(args.must_fail)} runs must fail, {len(runs) - len(args.must_fail)} must pass, "
          f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
