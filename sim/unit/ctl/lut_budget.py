#!/usr/bin/env python3
import argparse
import json
import sys

# LUT4 equivalents of the mapped cells: a CCU2C holds two LUT4 and a 16x4 RAM the four of its slices
WEIGHTS = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 4}


# a report of a kept hierarchy (stat -top) has the totals in its design section
def luts(path):
    with open(path) as stat_file:
        report = json.load(stat_file)
    if "design" in report:
        cells = report["design"]["num_cells_by_type"]
        modules = set(report["modules"]) | {name.lstrip("\\") for name in report["modules"]}
        cells = {name: count for name, count in cells.items() if name not in modules}
    elif len(report["modules"]) == 1:
        cells = next(iter(report["modules"].values()))["num_cells_by_type"]
    else:
        raise ValueError(f"{path}: several modules and no design totals")
    if not cells:
        raise ValueError(f"{path}: no cells")
    unknown = [name for name in cells if name.startswith("$")]
    if unknown:
        raise ValueError(f"{path}: unmapped cells {unknown}")
    return sum(WEIGHTS.get(name, 0) * count for name, count in cells.items()), cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budget", action="append", required=True, help="NAME=LUTS:STAT.json[,STAT.json]")
    args = parser.parse_args()

    missed = 0
    print(f"{'unit':<34} {'LUT4':>6} {'budget':>7}  cells")
    for budget in args.budget:
        try:
            name, rest = budget.split("=", 1)
            limit, files = rest.split(":", 1)
            limit = int(limit)
            total, detail = 0, []
            for path in files.split(","):
                count, cells = luts(path)
                total += count
                detail.append(", ".join(f"{n} {c}" for n, c in sorted(cells.items()) if n in WEIGHTS))
        except (OSError, ValueError, KeyError) as error:
            print(f"lut_budget: {error}", file=sys.stderr)
            return 2
        verdict = "within" if total <= limit else "OVER"
        missed += total > limit
        print(f"{name:<34} {total:>6} {limit:>7}  {verdict}; {' + '.join(detail)}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
