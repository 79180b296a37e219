#!/usr/bin/env python3
"""ECO frozen table"""

import argparse


def toml_list(names):
    return "[\n" + "".join(f'  "{name}",\n' for name in names) + "]"


def main():
    parser = argparse.ArgumentParser(description="write the [frozen] table of an ECO from its cell record")
    parser.add_argument("cells", help="cells.tsv of the ECO stage")
    parser.add_argument("--start", required=True)
    parser.add_argument("--gate", required=True, help="the new clock gate, a sink added to the tree")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    removed, flops = [], []
    with open(arguments.cells) as stream:
        for line in stream:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "removed":
                removed.append(fields[1])
            elif fields[0] == "added" and fields[2].startswith("SDFH"):
                flops.append(fields[1])
    if not removed or not flops:
        raise SystemExit(f"eco frozen: {arguments.cells} lists {len(removed)} removed cells and {len(flops)} added flops")

    # Names as the check prints them, without the database's escapes
    sinks = [flop.replace("\\", "") for flop in sorted(flops)]
    names = removed + [arguments.gate] + sinks
    print(f"eco frozen: {len(removed)} removed cone cells, {len(sinks) + 1} added clock sinks")
    with open(arguments.out, "w") as stream:
        stream.write(f"""# Frozen layout of ECO 1
# Written by scripts/eco_frozen.py from the ECO stage's cell record; make eco1-frozen writes it again.

[frozen]
start = "{arguments.start}"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 removes the cells of the replaced register cones that drive nothing after the change ({len(removed)}), and adds {len(sinks) + 1} clock sinks, the clock gate of BACKWARD_BIAS on a leaf of the clk tree and the {len(sinks)} register flops below it"
except = {toml_list(names)}
""")


if __name__ == "__main__":
    main()
