#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
CHAINS = 8
# the swap gives size 1, and placement upsizes flops with a long load
SCAN_FLOP = r"sg13g2_sdfrbp_[12]"


def read_chains(path):
    chains = {}
    current = None
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain":
                current = int(fields[1])
                chains[current] = {"length": int(fields[4]), "items": []}
            elif fields[0] in ("flop", "lockup"):
                name = fields[1].replace("\\[", "[").replace("\\]", "]")
                chains[current]["items"].append((fields[0], name))
    for chain, entry in chains.items():
        flops = sum(1 for kind, _ in entry["items"] if kind == "flop")
        if flops != entry["length"]:
            sys.exit(f"scan_flush: chain {chain} lists {flops} flops but says {entry['length']}")
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"scan_flush: the chain list holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def instance_pattern(name):
    return re.compile(r"(" + SCAN_FLOP + r"\s+\\" + re.escape(name) + r"\s+\((?:[^;]*?))\.SCD\(([^)]*)\)",
                      re.S)


# bypass one flop in the middle of a chain: the chain is then one flop short
def cut_link(netlist, chains, chain, out_path):
    with open(netlist) as source:
        text = source.read()
    items = chains[chain]["items"]
    middle = len(items) // 2
    while not (items[middle - 1][0] == "flop" and items[middle][0] == "flop"):
        middle += 1
    skipped = items[middle - 1][1]
    follower = items[middle][1]
    skipped_input = instance_pattern(skipped).search(text).group(2)
    text, count = instance_pattern(follower).subn(lambda match: match.group(1) + ".SCD(" + skipped_input + ")", text)
    if count != 1:
        sys.exit(f"scan_flush: could not rewire {follower}")
    with open(out_path, "w") as copy:
        copy.write(text)
    print(f"scan_flush: self-test netlist skips {skipped} in chain {chain}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--self-test", action="store_true", help="run on a copy with one link of chain 3 cut")
    args = parser.parse_args()

    simulator = os.environ.get("SIMULATOR", "")
    if not simulator:
        sys.exit("scan_flush: SIMULATOR names no simulator command")
    os.makedirs(args.out, exist_ok=True)
    chains = read_chains(args.chains)

    # every scan flop of the netlist is on a chain
    with open(args.netlist) as source:
        scan_flops = len(re.findall(r"^\s*" + SCAN_FLOP + r"\s", source.read(), re.M))
    total = sum(entry["length"] for entry in chains.values())
    print(f"scan_flush: chain lengths {' '.join(str(chains[c]['length']) for c in range(CHAINS))}, "
          f"{total} of {scan_flops} scan flops")
    if total != scan_flops:
        sys.exit("scan_flush: the chains do not hold every scan flop of the netlist")

    netlist = args.netlist
    name = "flush"
    if args.self_test:
        netlist = os.path.join(args.out, "cut_link.v")
        cut_link(args.netlist, chains, 3, netlist)
        name = "flush_cut_link"

    command = shlex.split(simulator) + [
        "-f", os.path.join(HERE, "models.f"),
        os.path.join(HERE, "bondpad_70x70.v"),
        netlist,
        os.path.join(HERE, "scan_flush_tb.sv"),
        "--top", "scan_flush_tb",
    ] + [f"+length{chain}={chains[chain]['length']}" for chain in range(CHAINS)]
    log_path = os.path.join(args.out, name + ".log")
    start = time.time()
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    with open(log_path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if re.match(r"(PASS|FAIL) |scan_flush:|.*error", line):
            print(line)
    passed = status == 0 and f"scan_flush: all {CHAINS} chains passed" in lines
    print(f"scan_flush: {'passed' if passed else 'failed'} in {seconds:.0f} s, log {log_path}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
