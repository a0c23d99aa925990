"""The GDS view opened by KLayout: one top cell, the block, with the abstract's outline."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    lines = ["view_check\tgds", "section\tgds"]
    lines.append("\t".join(["tops", str(len(tops))] + tops))
    if args.top in tops:
        cell = layout.cell(args.top)
        box = cell.dbbox()
        lines.append("\t".join(["cell", args.top, f"{box.left:.3f}", f"{box.bottom:.3f}", f"{box.right:.3f}",
                                f"{box.top:.3f}", str(layout.cells()), str(len(list(layout.layer_indexes())))]))
    lines.append("end")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    if tops != [args.top]:
        print(f"FAIL {args.gds}: top cells {tops}, expected {args.top} alone", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
