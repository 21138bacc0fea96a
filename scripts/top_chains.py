#!/usr/bin/env python3

import argparse
import re
import sys
from collections import OrderedDict
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="file of chain and instance, one a line, in shift order")
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--partitions", type=int, required=True)
    parser.add_argument("--first-stage", default=r"(^|\.)u_(sync|reset)_[^.]*\.stage1(\\?\[|\$|$)")
    args = parser.parse_args()

    chains = OrderedDict()
    for line in Path(args.chains).read_text().splitlines():
        chain, name = line.split()
        chains.setdefault(int(chain), []).append(name)

    faults = []
    if sorted(chains) != list(range(args.count)):
        faults.append(f"chains {sorted(chains)}, expected 0 to {args.count - 1}")
    expected = [f"u_port{k}" for k in range(args.partitions)]
    lengths = {}
    for chain, names in chains.items():
        if names[:args.partitions] != expected:
            faults.append(f"chain {chain} does not run through {' '.join(expected)} first")
        own = names[args.partitions:]
        lengths[chain] = len(own)
        if not own:
            faults.append(f"chain {chain} holds no flip-flop of the top")
        elif re.search(args.first_stage, own[-1]):
            faults.append(f"chain {chain} ends on a synchronizer's first stage, {own[-1]}")
        if len(set(own)) != len(own):
            faults.append(f"chain {chain} holds a flip-flop twice")
    if lengths and max(lengths.values()) - min(lengths.values()) > 1:
        faults.append(f"chains differ by {max(lengths.values()) - min(lengths.values())} flip-flops")

    for chain, length in lengths.items():
        print(f"chain {chain}: {length} flip-flops of the top after the partitions, ends on {chains[chain][-1]}")
    for fault in faults:
        print(f"fault: {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
