#!/usr/bin/env python3
"""Orders the scan flops of each clock domain into chains by location."""

import sys

from floorplan import read_settings


def serpentine(flops, band):
    rows = {}
    for flop in flops:
        rows.setdefault(int(flop[2] // band), []).append(flop)
    order = []
    for index, row in enumerate(sorted(rows)):
        order += sorted(rows[row], key=lambda flop: flop[1], reverse=index % 2 == 1)
    return order


def main():
    flops = []
    for line in open(sys.argv[1]):
        name, x, y, clock = line.split()
        flops.append((name, float(x), float(y), clock))
    settings = read_settings(sys.argv[2])
    domains = settings["scan_domains"]
    first = int(settings["scan_first_chain"])

    unknown = sorted({flop[3] for flop in flops} - set(domains))
    if unknown:
        sys.exit(f"scan_stitch: flops on clocks without a chain: {' '.join(unknown)}")

    chains = {}
    for domain in sorted(set(domains)):
        numbers = [first + index for index, name in enumerate(domains) if name == domain]
        members = sorted((flop for flop in flops if flop[3] == domain), key=lambda flop: (flop[1], flop[2]))
        # a domain with several chains is cut into vertical slices of equal count
        for part, number in enumerate(numbers):
            low = len(members) * part // len(numbers)
            high = len(members) * (part + 1) // len(numbers)
            chains[number] = serpentine(members[low:high], 2.16)

    with open(sys.argv[3], "w") as out:
        for number in sorted(chains):
            names = " ".join("{" + flop[0] + "}" for flop in chains[number])
            out.write(f"set scan_chain({number}) [list {names}]\n")
            print(f"scan_stitch: chain {number}: {len(chains[number])} flops on {domains[number - first]}")


if __name__ == "__main__":
    main()
