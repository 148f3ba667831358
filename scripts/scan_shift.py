#!/usr/bin/env python3
"""Scan shift simulation of msf_top"""

import argparse
import sys
import time
from pathlib import Path

from netlist import Netlist, plain, rewire, simulate

CHAINS = 16


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            chains.append({"index": int(words[1]), "domain": words[2], "length": int(words[3]), "flops": []})
        elif words and chains:
            chains[-1]["flops"].append(plain(words[0]))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", required=True, help="simulator command, given the bench top, file list and plusargs")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--break-chain", type=int, help="reconnect a scan input of this chain in a copy of the netlist")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = 0

    # Read the chain list and the netlist
    start = time.time()
    chains = read_chains(args.chains)
    print(f"scan: {len(chains)} chains in {args.chains}")
    if sorted(chain["index"] for chain in chains) != list(range(CHAINS)):
        print(f"scan: FAIL, chains 0 to {CHAINS - 1} wanted")
        return 1
    chains.sort(key=lambda chain: chain["index"])
    netlist_path = Path(args.netlist)
    text = netlist_path.read_text()
    netlist = Netlist(text)
    scan_flops = sum(1 for master, _ in netlist.cells.values() if master.startswith("SDF"))
    print(f"scan: {scan_flops} scan flops in {args.netlist} ({time.time() - start:.0f} s)")

    # Skip one flop of a chain for the bad case
    if args.break_chain is not None:
        flops = chains[args.break_chain]["flops"]
        victim = flops[len(flops) // 2]
        skipped = flops[len(flops) // 2 - 1]
        text = rewire(text, victim, "SI", netlist.cells[skipped][1]["SI"])
        netlist_path = work / "broken.v"
        netlist_path.write_text(text)
        netlist = Netlist(text)
        print(f"scan: chain {args.break_chain} broken in {netlist_path}: {victim} takes the scan input of {skipped}")
    del text

    # Trace every link of each chain back through buffers and inverters
    # Each scan flop drives only QN, so every stage inverts, and repair may have added inverters on a link.
    plusargs = ["+test=scan_shift"]
    for chain in chains:
        index = chain["index"]
        flops = chain["flops"]
        if len(flops) != chain["length"] or len(set(flops)) != len(flops):
            print(f"scan: FAIL, chain {index} lists {len(set(flops))} different flops for a length of {chain['length']}")
            failures += 1
        sinks = flops + [f"scan_out[{index}]"]
        sink_nets = [netlist.cells.get(flop, ("", {}))[1].get("SI") for flop in flops] + [f"scan_out[{index}]"]
        sources = [f"scan_in[{index}]"] + flops
        inversions = len(flops)
        broken = 0
        for sink, net, source in zip(sinks, sink_nets, sources):
            found, count = netlist.trace(net, enable="scan_en") if net else ("nothing", 0)
            inversions += count
            if found != source:
                broken += 1
                if broken == 1:
                    print(f"scan: chain {index} link into {sink} comes from {found}, not {source}")
        if broken:
            print(f"scan: FAIL, chain {index} has {broken} broken links")
            failures += 1
        plusargs += [f"+length{index}={len(flops)}", f"+invert{index}={inversions % 2}"]
        print(f"scan: chain {index} on {chain['domain']}, {len(flops)} flops, {inversions} inversions from scan_in to scan_out")

    # Shift through every chain
    status, lines = simulate(args.sim, "gate_tb", args.models + [netlist_path, args.bench], plusargs,
                             work, args.timeout, "scan:")
    results = [line for line in lines if line.startswith("scan: chain ") and " bits back" in line]
    for line in results:
        print(line)
    passed = sum(1 for line in results if line.endswith(": pass"))
    if status != 0 or len(results) != CHAINS or passed != CHAINS:
        failures += 1
    print(f"scan: {passed} of {CHAINS} chains shift through, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
