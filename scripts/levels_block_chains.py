#!/usr/bin/env python3
# Block scan chains found in the chains of the top
import argparse
import collections
import sys


def read_order(path):
    chains = collections.defaultdict(list)
    with open(path) as handle:
        for line in handle:
            chain, position, flop = line.split(maxsplit=2)
            chains[int(chain)].append(flop.strip())
    return chains


parser = argparse.ArgumentParser(description="Check that each chain of a block is one run of a top chain in every copy.")
parser.add_argument("block_order", help="chains.order of the block")
parser.add_argument("top_order", help="chains.order of the flat top")
parser.add_argument("--copies", type=int, required=True, help="instances of the block in the top")
args = parser.parse_args()

block = read_order(args.block_order)
top = read_order(args.top_order)
where = {flop: (chain, position) for chain, flops in top.items() for position, flop in enumerate(flops)}
if not block:
    sys.exit("block chains: FAIL, the block has no traced chain")

# Find the instances from the first flop of the block's first chain
first = block[min(block)][0]
instances = sorted(flop[:-len(first) - 1] for flop in where if flop.endswith("." + first))
print(f"block chains: {len(block)} chains of the block, {len(instances)} copies in the top: {', '.join(instances)}")
errors = []
if len(instances) != args.copies:
    errors.append(f"{len(instances)} copies found, {args.copies} expected")

# Each block chain must be one unbroken run of a top chain, in order
for instance in instances:
    for index, flops in sorted(block.items()):
        names = [f"{instance}.{flop}" for flop in flops]
        missing = [name for name in names if name not in where]
        if missing:
            errors.append(f"{instance} chain {index}: {len(missing)} flops on no top chain, first {missing[0]}")
            continue
        chain, start = where[names[0]]
        run = top[chain][start:start + len(names)]
        if run != names:
            broken = next(offset for offset, (got, wanted) in enumerate(zip(run + [None] * len(names), names)) if got != wanted)
            errors.append(f"{instance} chain {index}: leaves top chain {chain} after {broken} of {len(names)} flops")
            continue
        print(f"block chains: {instance} chain {index}, {len(names)} flops, at {start} to {start + len(names) - 1} "
              f"of top chain {chain}")
for error in errors:
    print(f"block chains: ERROR {error}")
print("block chains: FAIL" if errors else "block chains: PASS")
sys.exit(1 if errors else 0)
