#!/usr/bin/env python3
"""Stamp a hand-off view with the commit it was built at, and write build/views/MANIFEST.

--stamp FILE records, beside the view in the work folder, the commit of the checkout that built it:
'git rev-parse HEAD', with '-dirty' where a tracked file differs from it or an untracked file (not
ignored) exists. The manifest lists every file of the views' folder and of its folder tap/ (the TAP
sequences of make tap; the pin list pins.csv of make pins lies beside the views) with its kind, its
corner or mode, its size in bytes, its sha256 and that commit. A file without a stamp, one of no known
kind, another folder than tap/ and work/, and a name or pattern given with --expected that matches no
file fail, and then no manifest is written.
"""

import argparse
import hashlib
import os
import pathlib
import re
import subprocess
import sys

CORNERS = {"max": "slow_1p08V_125C (maximum RC)", "nom": "typ_1p20V_25C (nominal RC)", "min": "fast_1p32V_m40C (minimum RC)"}
KINDS = [
    (r"dvt_chip\.gds", "layout (GDS, seal ring and fill)", lambda m: "all"),
    (r"dvt_chip\.v", "netlist without physical-only cells", lambda m: "all"),
    (r"dvt_chip\.pg\.v", "netlist with supply connections, for layout versus schematic", lambda m: "all"),
    (r"dvt_chip\.lef", "abstract (LEF)", lambda m: "all"),
    (r"dvt_chip_(\w+_\d+p\d+V_m?\d+C)\.lib", "timing model (Liberty)", lambda m: m[1]),
    (r"dvt_chip_(max|nom|min)\.spef", "parasitics (SPEF)", lambda m: CORNERS[m[1]]),
    (r"dvt_chip_(func|shift|capture|mbist|jtag)\.sdc", "constraints as sign-off reads them", lambda m: m[1]),
    (r"func_models\.sdc", "constraints the timing models were written from (no set_driving_cell)", lambda m: "func"),
    (r"dvt_chip_scan\.txt", "scan chains and test-mode setup", lambda m: "shift, capture"),
    (r"pins\.csv", "pin list", lambda m: "all"),
    (r"tap/\w+\.svf", "TAP sequence", lambda m: "jtag"),
]
FOLDERS = {"tap"}  # listed with their files; work/ holds the views' work files and is not listed


def commit():
    # a tree built from patches is no checkout; its make passes the checkout's commit
    if os.environ.get("VIEWS_COMMIT"):
        return os.environ["VIEWS_COMMIT"]
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head + ("-dirty" if status.strip() else "")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stamp", type=pathlib.Path, help="the view just built")
    parser.add_argument("--views", type=pathlib.Path, default=pathlib.Path("build/views"))
    parser.add_argument("--inputs", type=pathlib.Path, nargs="*", default=[], help="inputs to list with their sha256")
    parser.add_argument("--expected", nargs="*", default=[],
                        help="names or patterns, relative to --views, that must match at least one file")
    parser.add_argument("--manifest", type=pathlib.Path, help="write the manifest here, not to VIEWS/MANIFEST")
    args = parser.parse_args()
    stamps = args.views / "work" / "stamps"
    if args.stamp:
        if not args.stamp.is_file():
            raise SystemExit(f"views_manifest: {args.stamp} was not written")
        try:
            name = args.stamp.resolve().relative_to(args.views.resolve()).as_posix()
        except ValueError:
            name = args.stamp.name
        stamp = stamps / f"{name}.commit"
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(commit() + "\n")
        return 0
    rows, problems = [], []
    files = []
    for path in sorted(args.views.iterdir()):
        if path.is_dir() and path.name in FOLDERS:
            files += sorted(p for p in path.iterdir())
        elif path.is_dir() and path.name != "work":
            problems.append(f"{path.name}/ is a folder of no known kind")
        elif not path.is_dir() and path.name != "MANIFEST":
            files.append(path)
    for pattern in args.expected:
        if not list(args.views.glob(pattern)):
            problems.append(f"{pattern}: expected, none found")
    for path in files:
        name = path.relative_to(args.views).as_posix()
        kind = next(((k, f(m)) for pattern, k, f in KINDS if (m := re.fullmatch(pattern, name))), None)
        stamp = stamps / f"{name}.commit"
        if kind is None or not path.is_file():
            problems.append(f"{name} is of no known kind")
            continue
        if not stamp.is_file():
            problems.append(f"{name} has no build stamp")
            continue
        rows.append((name, kind[0], kind[1], path.stat().st_size, digest(path), stamp.read_text().strip()))
    for problem in problems:
        print(f"FAIL {problem}")
    if problems or not rows:
        return 1
    lines = ["# Hand-off views of dvt_chip, listed by scripts/views_manifest.py; do not edit.",
             f"# Listed at commit {commit()}. Each file's commit is the checkout's when that file was built.", "#"]
    for path in args.inputs:
        lines.append(f"# input {path.as_posix()} sha256 {digest(path)} bytes {path.stat().st_size}")
    lines += ["#", "# file | kind | corner or mode | bytes | sha256 | commit"]
    lines += [" | ".join(str(value) for value in row) for row in rows]
    text = "\n".join(lines) + "\n"
    manifest = args.manifest or args.views / "MANIFEST"
    if not manifest.is_file() or manifest.read_text() != text:
        manifest.write_text(text)
    print(f"views_manifest: {len(rows)} files listed in {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
