#!/usr/bin/env python3
# Sign-off figures of both levels
import csv
import json
import sys

FIGURES = {
    "zone_lane": [
        "bench_columns_per_cycle", "bench_latency_cycles", "bench_samples_per_cycle", "cell_area_um2",
        "core_area_um2", "die_area_um2", "excepted_endpoints", "exceptions", "hold_slack_ns", "period_ns",
        "power_mw", "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um",
    ],
    "zone_trigger": [
        "bench_columns_per_cycle", "bench_latency_cycles", "bench_samples_per_cycle", "cell_area_um2",
        "core_area_um2", "die_area_um2", "excepted_endpoints", "exceptions", "hold_slack_ns", "max_delays_ns",
        "period_ns", "power_mw", "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um",
    ],
}


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: record_figures.py LANE_REPORT TOP_REPORT OUT_CSV")
    rows = []
    for level, path in zip(FIGURES, sys.argv[1:3]):
        with open(path) as file:
            report = json.load(file)
        print(f"record: {level}: verdict {report.get('verdict')} in {path}")
        figures = report.get("figures", {})
        for name in FIGURES[level]:
            if name not in figures:
                sys.exit(f"record: {path} has no figure {name}")
            value = figures[name]
            rows.append([level, name, f"{value:.6g}" if isinstance(value, float) else value])
        print(f"record: {level}: {len(FIGURES[level])} figures")
    with open(sys.argv[3], "w", newline="") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["name", "figure", "value"])
        writer.writerows(rows)
    print(f"record: wrote {sys.argv[3]}")


if __name__ == "__main__":
    main()
