#!/usr/bin/env python3
"""Scale every resistance and capacitance of a SPEF file by one factor."""
import argparse
import sys


def scale(number, factor):
    return f"{float(number) * factor:.6g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef_in")
    parser.add_argument("spef_out")
    parser.add_argument("factor", type=float)
    args = parser.parse_args()

    section = None
    nets = 0
    with open(args.spef_in) as source, open(args.spef_out, "w") as target:
        for line in source:
            fields = line.split()
            if fields and fields[0].startswith("*"):
                keyword = fields[0]
                if keyword == "*D_NET":
                    if len(fields) != 3:
                        sys.exit(f"scale_spef: unread net header: {line.strip()}")
                    line = f"*D_NET {fields[1]} {scale(fields[2], args.factor)}\n"
                    nets += 1
                    section = None
                elif keyword in ("*CAP", "*RES"):
                    section = keyword
                elif keyword in ("*CONN", "*END"):
                    section = None
            elif section and fields:
                # CAP: id node value, or id node node value; RES: id node node value
                if section == "*CAP" and len(fields) not in (3, 4) or section == "*RES" and len(fields) != 4:
                    sys.exit(f"scale_spef: unread {section} line: {line.strip()}")
                fields[-1] = scale(fields[-1], args.factor)
                line = " ".join(fields) + "\n"
            target.write(line)
    if nets == 0:
        sys.exit(f"scale_spef: no net in {args.spef_in}")
    print(f"scale_spef: {nets} nets scaled by {args.factor}")


if __name__ == "__main__":
    main()
