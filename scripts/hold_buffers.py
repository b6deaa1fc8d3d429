#!/usr/bin/env python3
import argparse
import re
import sys

sys.dont_write_bytecode = True
from vt_mix import CheckError, classify, common_arguments, read_instances, read_lef  # noqa: E402

# The router's timing repair names each buffer that it inserts for hold hold1, hold2 and so on,
# at the level's top. Buffers of other repairs (input1, output5, split, rebuffer) keep other names.
HOLD_NAME = r"^hold\d+$"


def main():
    parser = argparse.ArgumentParser()
    common_arguments(parser)
    parser.add_argument("--name", default=HOLD_NAME, help="pattern of hold buffer instance names")
    parser.add_argument("--limit", type=float, default=10.0, help="percent of standard-cell area")
    args = parser.parse_args()
    try:
        masters = read_lef(args.lef)
        cells = classify(read_instances(args.design, args.top), masters, set(args.block))
    except (OSError, CheckError) as error:
        print(f"HOLD BUFFERS FAIL: {args.design}: {error}")
        return 1

    # Standard-cell area leaves out fill, decap and tap cells, as the cell count of the Vt check does.
    total = sum(masters[master]["area"] for _, master in cells)
    hold = [(name, master) for name, master in cells if re.match(args.name, name.lstrip("\\"))]
    hold_area = sum(masters[master]["area"] for _, master in hold)
    kinds = {}
    for _, master in hold:
        kinds[master] = kinds.get(master, 0) + 1
    share = 100.0 * hold_area / total if total else 100.0
    common = sorted(kinds.items(), key=lambda item: -item[1])[:6]
    print(f"hold buffers: {args.design}: {len(hold)} of {len(cells)} cells"
          + "".join(f", {master} {count}" for master, count in common))
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"HOLD BUFFERS {verdict}: {args.design}: {hold_area:.2f} of {total:.2f} um2 of standard cells "
          f"({share:.2f}%), limit {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
