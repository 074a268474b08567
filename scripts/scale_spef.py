#!/usr/bin/env python3
"""Copy of a SPEF with every capacitance, ground and coupling, scaled by one factor.

The extraction rules of the kit are nominal only, and sign-off takes the slow corner's RC as their capacitance
times 1.12 and the fast corner's as 0.88. The flow times its extracted layout the same way.
"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("factor", type=float)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    nets = 0
    capacitors = 0
    section = None
    with open(args.spef) as source, open(args.output, "w") as target:
        for line in source:
            if line.startswith("*D_NET "):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"scale_spef: unread line: {line.strip()}")
                line = f"*D_NET {fields[1]} {float(fields[2]) * args.factor:.6g}\n"
                nets += 1
                section = None
            elif line.startswith("*"):
                section = line.split()[0]
            elif section == "*CAP" and line.strip():
                fields = line.split()
                if len(fields) not in (3, 4):
                    sys.exit(f"scale_spef: unread capacitor: {line.strip()}")
                fields[-1] = f"{float(fields[-1]) * args.factor:.6g}"
                line = " ".join(fields) + "\n"
                capacitors += 1
            target.write(line)
    if nets == 0 or capacitors == 0:
        sys.exit(f"scale_spef: {args.spef} holds no net or no capacitor")
    print(f"scale_spef: {nets} nets, {capacitors} capacitors scaled by {args.factor}")


if __name__ == "__main__":
    main()
