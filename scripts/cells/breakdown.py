#!/usr/bin/env python3
"""Count the standard cells of each stage's DEF by the name class that the
repair or step gave them."""
import re
import sys
from collections import Counter

SKIP = re.compile(r"^sg13g2_(fill|decap)_")
CLASS = re.compile(r"^([A-Za-z]+(?:_[A-Za-z]+)*)_?\d+(?:_\d+)*$")
BLOCKS = re.compile(r"^(RM_IHPSG13|xpic_beam)")


def classes(path):
    counts = Counter()
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.lstrip().startswith("- "):
                continue
            fields = line.split()
            name, master = fields[1], fields[2]
            if SKIP.match(master) or BLOCKS.match(master):
                continue
            match = CLASS.match(name)
            if name.startswith(("clkbuf_", "clkload")):
                counts["clock_tree"] += 1
            elif match and not name.startswith("_"):
                counts[match.group(1)] += 1
            else:
                counts["logic"] += 1
    return counts


def chip_total(arguments):
    """Placed cells of the whole chip from each level's table and its copies."""
    total = 0
    for path, copies in zip(arguments[0::2], arguments[1::2]):
        with open(path) as handle:
            rows = [line.rstrip("\n").split(",") for line in handle]
        if not rows or rows[-1][0] != "total":
            sys.exit(f"{path}: no total row")
        cells = int(rows[-1][-1])
        print(f"{path}: {cells} cells in each of {copies}")
        total += cells * int(copies)
    print(f"all levels: {total} standard cells placed, fill left out")


def main():
    if sys.argv[1:2] == ["--levels"]:
        chip_total(sys.argv[2:])
        return
    stages = sys.argv[1:]
    if not stages:
        sys.exit("usage: breakdown.py STAGE.def ...")
    tables = [classes(path) for path in stages]
    names = sorted(set().union(*tables), key=lambda name: -tables[-1][name])
    print("class," + ",".join(stages))
    for name in names:
        print(name + "," + ",".join(str(table[name]) for table in tables))
    print("total," + ",".join(str(sum(table.values())) for table in tables))


if __name__ == "__main__":
    main()
