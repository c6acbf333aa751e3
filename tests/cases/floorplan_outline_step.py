#!/usr/bin/env python3
"""Bad input for the floorplan rule check: a DEF whose core is one step (30.24 um) larger or
smaller, made by widening or narrowing the rows that reach the core's east edge and adding or
dropping rows at its north edge. Nothing else changes, so the check must fail on the outline."""
import argparse
import re
import sys

ROW = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;$")
STEP_UM = 30.24


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("direction", choices=("larger", "smaller"))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.def_path) as handle:
        lines = handle.readlines()
    units = None
    rows = []
    for index, line in enumerate(lines):
        found = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
        if found:
            units = int(found.group(1))
        found = ROW.match(line.rstrip("\n"))
        if found:
            rows.append((index, found))
    if units is None or not rows:
        sys.exit("floorplan_outline_step: the DEF has no units or no rows")
    site_width = int(rows[0][1].group(7))
    heights = sorted({int(b.group(4)) - int(a.group(4)) for (_, a), (_, b) in zip(rows, rows[1:])
                      if int(b.group(4)) > int(a.group(4))})
    row_height = heights[0]
    step = round(STEP_UM * units)
    if step % site_width or step % row_height:
        sys.exit(f"floorplan_outline_step: a step of {step} is not whole sites ({site_width}) and rows ({row_height})")
    sites, extra_rows = step // site_width, step // row_height
    east = max(int(m.group(3)) + int(m.group(6)) * site_width for _, m in rows)
    top = max(int(m.group(4)) for _, m in rows)
    west = min(int(m.group(3)) for _, m in rows)
    sign = 1 if args.direction == "larger" else -1

    drop = set()
    for index, found in rows:
        x, y, count = int(found.group(3)), int(found.group(4)), int(found.group(6))
        if args.direction == "smaller" and y > top - extra_rows * row_height:
            drop.add(index)
            continue
        if x + count * site_width == east:
            count += sign * sites
        lines[index] = (f"ROW {found.group(1)} {found.group(2)} {x} {y} {found.group(5)} DO {count} "
                        f"BY 1 STEP {site_width} 0 ;\n")
    added = []
    if args.direction == "larger":
        last = [m for _, m in rows if int(m.group(4)) == top][0]
        orient = last.group(5)
        for number in range(1, extra_rows + 1):
            orient = "FS" if orient == "N" else "N"
            count = (east + sites * site_width - west) // site_width
            added.append(f"ROW ROW_STEP_{number} {last.group(2)} {west} {top + number * row_height} {orient} "
                         f"DO {count} BY 1 STEP {site_width} 0 ;\n")
    last_row = rows[-1][0]
    output = []
    for index, line in enumerate(lines):
        if index in drop:
            continue
        output.append(line)
        if index == last_row:
            output.extend(added)
    with open(args.output, "w") as handle:
        handle.writelines(output)
    print(f"floorplan_outline_step: core {args.direction} by {sites} sites and {extra_rows} rows, "
          f"{len(drop)} rows dropped, {len(added)} added, written to {args.output}")


if __name__ == "__main__":
    main()
