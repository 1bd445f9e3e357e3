#!/usr/bin/env python3
"""Chain lengths from a chain list: chain_lengths.py CHAINS [PART_CHAINS PARTITIONS]"""
import sys


def read_chains(path):
    lengths = {}
    clocks = {}
    with open(path) as handle:
        header = handle.readline().split("\t")
        if header[:2] != ["chain", "position"]:
            sys.exit(f"chain_lengths: {path} is not a chain list")
        for line in handle:
            chain, position, _instance, clock, scan_in, scan_out = line.rstrip("\n").split("\t")
            chain = int(chain)
            if scan_in != f"scan_in[{chain}]" or scan_out != f"scan_out[{chain}]":
                sys.exit(f"chain_lengths: chain {chain} runs from {scan_in} to {scan_out}")
            if int(position) != lengths.get(chain, 0):
                sys.exit(f"chain_lengths: chain {chain} skips to position {position}")
            lengths[chain] = lengths.get(chain, 0) + 1
            clocks[chain] = clock
    return lengths, clocks


def main():
    if len(sys.argv) not in (2, 4):
        sys.exit(__doc__.strip())
    lengths, clocks = read_chains(sys.argv[1])
    # Chain 4p + i of the flat top is chain i of partition p
    if len(sys.argv) == 4:
        part_lengths, part_clocks = read_chains(sys.argv[2])
        width = len(part_lengths)
        for partition in range(int(sys.argv[3])):
            for chain, length in part_lengths.items():
                index = width * partition + chain
                if index in lengths:
                    sys.exit(f"chain_lengths: chain {index} is in both lists")
                lengths[index] = length
                clocks[index] = part_clocks[chain]
    for chain in sorted(lengths):
        print(chain, lengths[chain], clocks[chain])


if __name__ == "__main__":
    main()
