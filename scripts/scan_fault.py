#!/usr/bin/env python3
"""Usage: scan_fault.py NETLIST OUT

Writes a copy of a netlist with the SI nets of its first and last scan
flops swapped, a misordered chain for the scan shift bench to catch.
"""

import re
import sys

SCAN_FLOP = re.compile(r"^ *SDFHx\d+_ASAP7_75t_[RL] (\S+) *\((.*?)\);", re.M | re.S)
SCAN_INPUT = re.compile(r"\.SI\(([^)]*)\)")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, out = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    flops = list(SCAN_FLOP.finditer(text))
    if len(flops) < 2:
        sys.exit(f"scan_fault: {len(flops)} scan flops in {source}")
    first, last = flops[0], flops[-1]
    first_net = SCAN_INPUT.search(first.group(2)).group(1)
    last_net = SCAN_INPUT.search(last.group(2)).group(1)
    if first_net == last_net:
        sys.exit("scan_fault: the two flops share their SI net")

    def rewired(match, net):
        return match.group(0).replace(f".SI({SCAN_INPUT.search(match.group(2)).group(1)})", f".SI({net})")

    text = (text[:first.start()] + rewired(first, last_net) + text[first.end():last.start()]
            + rewired(last, first_net) + text[last.end():])
    with open(out, "w") as handle:
        handle.write(text)
    print(f"scan_fault: SI of {first.group(1)} and {last.group(1)} swapped")


if __name__ == "__main__":
    main()
