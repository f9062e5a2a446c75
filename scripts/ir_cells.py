#!/usr/bin/env python3
"""Static IR drop at the top's own cells and banks, from the node voltages that signoff's ir check writes."""

import argparse
import csv
import os
import sys


def worst_drop(path, net, volts, excluded):
    if not os.path.isfile(path):
        raise ValueError(f"no file {path}")
    worst = None
    count = 0
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        needed = {"Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed.issubset(reader.fieldnames):
            raise ValueError(f"{path} has columns {reader.fieldnames}, expected {sorted(needed)}")
        for line, row in enumerate(reader, start=2):
            if any(row["Instance"].startswith(prefix) for prefix in excluded):
                continue
            try:
                voltage = float(row["Voltage"])
            except (TypeError, ValueError):
                raise ValueError(f"{path}:{line} has no voltage: {row}")
            drop = volts - voltage if net != "VSS" else voltage
            count += 1
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["X location"], row["Y location"])
    if worst is None:
        raise ValueError(f"{path} has no node outside {', '.join(excluded)}")
    return worst, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the level's signoff output folder")
    parser.add_argument("--limit", type=float, required=True, help="drop limit in percent of the supply")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--exclude", action="append", default=[], help="instance name prefix left out")
    arguments = parser.parse_args()

    failures = 0
    for net in ("VDD", "VSS"):
        path = os.path.join(arguments.signoff, "ir", f"{net}.voltage.csv")
        try:
            (drop, instance, x, y), count = worst_drop(path, net, arguments.volts, arguments.exclude)
        except ValueError as problem:
            print(f"ir_cells: FAIL {problem}")
            failures += 1
            continue
        percent = 100.0 * drop / arguments.volts
        verdict = "PASS" if percent <= arguments.limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"{net:<4} {count:>8} nodes  worst {percent:6.3f}% ({1000 * drop:.1f} mV) at {instance} ({x}, {y})"
              f"  limit {arguments.limit}%  {verdict}")
    print("ir_cells: FAIL" if failures else "ir_cells: PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
