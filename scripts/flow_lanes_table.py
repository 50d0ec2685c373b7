#!/usr/bin/env python3
import pathlib
import sys


def read_units(path):
    counts = {}
    for line in path.read_text().splitlines()[1:]:
        fields = line.rsplit(None, 2)
        if len(fields) == 3 and fields[1].isdigit():
            counts[fields[0].strip()] = int(fields[1])
        elif len(fields) >= 2 and fields[-1].isdigit():
            counts[line.rsplit(None, 1)[0].strip()] = int(fields[-1])
    return counts


def main():
    runs = [pathlib.Path(arg) for arg in sys.argv[1:]]
    tables = {}
    for run in runs:
        report = run / "synth_units.txt"
        if not report.is_file():
            sys.exit(f"flow_lanes_table: {report} is missing")
        tables[run.name] = read_units(report)

    # Lanes are summed into one row, since their number is what changes.
    rows = {}
    for lanes, counts in tables.items():
        for unit, count in counts.items():
            key = "lanes (all)" if unit.startswith("gen_lane[") else unit
            rows.setdefault(key, {}).setdefault(lanes, 0)
            rows[key][lanes] += count
    order = [key for key in rows if key not in ("total", "buffers and ties", "macros")]
    order = sorted(order) + ["total", "buffers and ties"]
    print(f"{'unit':<24}" + "".join(f"{'LANES=' + lanes:>12}" for lanes in tables))
    for key in order:
        print(f"{key:<24}" + "".join(f"{rows.get(key, {}).get(lanes, 0):>12}" for lanes in tables))
    target = 31000
    nearest = min(tables, key=lambda lanes: abs(tables[lanes]["total"] - target))
    print(f"\nlogic cells nearest {target}: LANES={nearest} ({tables[nearest]['total']})")


main()
