# Hold buffer report

import argparse
import pathlib
import re
import sys
import textwrap

LIMIT_PERCENT = 10.0
LEVELS = ("zone_lane", "zone_trigger")
SCENES = (("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast"))

# Repairs of hold in each level's stages: the stage, its mode, and the timing lines that the stage logs
# print before and after it as log and tag
ROUNDS = {
    "zone_lane": (
        ("clock tree", "func", None, ("clock.log", "clock")),
        ("global route", "func", ("route.log", "groute"), ("route.log", "groute_repaired")),
    ),
    "zone_trigger": (
        ("repair", "func", ("repair.log", "tree"), ("repair.log", "repair")),
        ("repair", "shift", ("repair.log", "shift"), ("repair.log", "repair_shift")),
        ("detailed route", "func, then shift", ("groute.log", "groute_repaired"), ("final.log", "final")),
    ),
}


def fail(text):
    print(f"hold_report: FAIL {text}")
    sys.exit(1)


def read_session(path):
    level = None
    cells = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "level" and len(fields) == 5:
            level = float(fields[4])
        elif fields[0] == "cell" and len(fields) == 7:
            _, name, master, area, _slack, _delay, without = fields
            cells[name] = (master, float(area), None if without == "-" else float(without))
        else:
            fail(f"{path.name} line {number}: cannot read '{line}'")
    if level is None:
        fail(f"{path.name} has no level line")
    return level, cells


def read_level(folder, design):
    sessions = {}
    for mode, corner in SCENES:
        path = pathlib.Path(folder) / f"{design}_{mode}_{corner}.txt"
        if not path.is_file():
            fail(f"no result of {design} in {mode} mode at the {corner} corner ({path})")
        sessions[mode, corner] = read_session(path)
    names = {scene: set(cells) for scene, (_, cells) in sessions.items()}
    if len({frozenset(found) for found in names.values()}) != 1:
        fail(f"{design}: the sessions found different hold cells")
    cell_area = sessions[SCENES[0]][0]
    cells = {}
    for name, (master, area, _) in sessions[SCENES[0]][1].items():
        timed = {scene: sessions[scene][1][name][2] for scene in SCENES if sessions[scene][1][name][2] is not None}
        cells[name] = (master, area, timed)
    print(f"hold_report: {design}: {len(cells)} hold cells in {len(SCENES)} sessions")
    return cell_area, cells


def timing_line(folder, log, tag, corner):
    path = pathlib.Path(folder) / log
    if not path.is_file():
        fail(f"no stage log {path}")
    for line in path.read_text().splitlines():
        if line.startswith(f"timing {tag} {corner}: "):
            found = re.search(r"worst slack -?[\d.]+ ns setup, (-?[\d.]+) ns hold", line) \
                or re.search(r"hold wns (-?[\d.]+) ns", line)
            if not found:
                fail(f"{path}: cannot read '{line}'")
            return float(found.group(1))
    fail(f"{path} has no line 'timing {tag} {corner}'")


def log_figure(folder, log, pattern):
    path = pathlib.Path(folder) / log
    if not path.is_file():
        fail(f"no stage log {path}")
    found = re.search(pattern, path.read_text(), re.MULTILINE)
    if not found:
        fail(f"{path} has no line matching '{pattern}'")
    return float(found.group(1))


def added_area(design, folder, stage, mode):
    if design == "zone_lane":
        after_tree = log_figure(folder, "clock.log", r"^hold cells clock: \d+, (\d+) um2")
        if stage == "clock tree":
            return f"{after_tree:,.0f} um2"
        final = log_figure(folder, "final.log", r"^hold cells final: \d+, (\d+) um2")
        return f"{final - after_tree:,.0f} um2"
    if stage == "repair":
        pattern = r"^hold: (\d+) um2 in mission" if mode == "func" else r"^hold: .* and (\d+) um2 in shift"
        return f"{log_figure(folder, 'repair.log', pattern):,.0f} um2"
    added = log_figure(folder, "route.log", r"^route: (\d+) um2 of cells added")
    return f"{added:,.0f} um2, setup included"


def list_table(rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def paragraph(text):
    return [textwrap.fill(text, 100, break_on_hyphens=False), ""]


def scene_name(scene):
    return f"{scene[0]}, {scene[1]}"


def slack(value):
    return f"{value:.3f} ns"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--lane-logs", required=True)
    parser.add_argument("--top-logs", required=True)
    parser.add_argument("--period", required=True, type=float)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    logs = {"zone_lane": args.lane_logs, "zone_trigger": args.top_logs}

    share_rows = [["Level", "Hold cells", "Area", "Standard cells", "Share", "Verdict"]]
    master_rows = [["Level", "Master", "Cells", "Area", *(scene_name(scene) for scene in SCENES), "Untimed",
                    "Needed at 0 ns"]]
    round_rows = [["Level", "Stage", "Mode", "Before, slow", "Before, fast", "After, slow", "After, fast", "Added"]]
    for design in LEVELS:
        cell_area, cells = read_level(args.results, design)

        # Share of the standard-cell area
        area = sum(cell[1] for cell in cells.values())
        share = 100.0 * area / cell_area
        verdict = f"under {LIMIT_PERCENT:.0f}%" if share < LIMIT_PERCENT else f"at or over {LIMIT_PERCENT:.0f}%"
        share_rows.append([design, str(len(cells)), f"{area:,.0f} um2", f"{cell_area:,.0f} um2", f"{share:.2f}%",
                           verdict])
        print(f"hold_report: {design}: {len(cells)} hold cells, {area:.0f} um2, {share:.2f}% of {cell_area:.0f} um2")

        # Cells by master, each under the mode and corner whose slack without it is least
        masters = {}
        for master, cell_area_um2, timed in cells.values():
            entry = masters.setdefault(master, {"cells": 0, "area": 0.0, "asked": {}, "needed": 0})
            entry["cells"] += 1
            entry["area"] += cell_area_um2
            if timed:
                scene = min(timed, key=timed.get)
                entry["needed"] += timed[scene] < 0
            else:
                scene = None
            entry["asked"][scene] = entry["asked"].get(scene, 0) + 1
        for master in sorted(masters, key=lambda name: -masters[name]["area"]):
            entry = masters[master]
            asked = [str(entry["asked"].get(scene, 0)) for scene in (*SCENES, None)]
            master_rows.append([design, f"``{master}``", str(entry["cells"]), f"{entry['area']:,.0f} um2", *asked,
                                str(entry["needed"])])

        # Worst hold slack around each repair, from the stage logs
        for stage, mode, before, after in ROUNDS[design]:
            row = [design, stage, mode]
            for point in (before, after):
                for corner in ("slow", "fast"):
                    row.append(slack(timing_line(logs[design], point[0], point[1], corner)) if point else "not reported")
            row.append(added_area(design, logs[design], stage, mode))
            round_rows.append(row)

    text = [
        ".. Generated by tests/hold_report.py from the routed databases of zone_lane and zone_trigger",
        "   and their stage logs (make hold-report). Do not edit.",
        "",
        "Hold buffers",
        "============",
        "",
        *paragraph(
            "Both levels repair hold at the slow and the fast corner: the lane after its clock tree and at "
            "global route, the top after its clock tree in each mode and again on its extracted wires after "
            "detailed routing. The repair pads fast paths with buffers and delay cells, or turns existing "
            "buffers into delay cells. The plan allows these hold cells up to "
            f"{LIMIT_PERCENT:.0f}% of each level's standard-cell area."),
        *paragraph(
            "A hold cell is a buffer that the repair named ``hold<N>``, or a delay cell (``sg13g2_dlygate*``) "
            "that was some other cell in the placed database, as the project's hold check counts them. "
            "Standard-cell area leaves out fill, tap and antenna cells and the macros."),
        *paragraph(
            "The block has two grades, 137.5 MHz and 160 MHz, built from one layout, so both grades have "
            "the same hold cells and this page covers both. No hold check depends on the clk_smp period, "
            f"so the cells were timed with the constraints at {args.period:g} ns alone."),
        "Share of the cell area",
        "----------------------",
        "",
        *list_table(share_rows, (16, 12, 14, 16, 10, 14)),
        "Cells by master",
        "---------------",
        "",
        *paragraph(
            "Each cell is timed in both modes at both corners, and counted under the mode and corner at which "
            "the worst hold slack through it, less its own delay on that path, is least. That is the mode and "
            "corner that asks for the cell, and where both modes give the same figure the cell is counted "
            "under func. Untimed cells lie on no timed hold path in either mode. The last "
            "column counts the cells whose figure is below zero, so that the level would miss hold without "
            "them. The others keep the margin that the repair holds in hand. Cells in series on one path "
            "share their need, so each of them can show a positive figure while the chain as a whole is "
            "needed."),
        *list_table(master_rows, (12, 22, 7, 10, 8, 8, 8, 8, 8, 9)),
        "Repair rounds",
        "-------------",
        "",
        *paragraph(
            "The repair reports the endpoints and cells that it changed, but not the corner that failed. The "
            "stage logs give the worst hold slack at each corner before and after each round, and the area "
            "that the round added. The lane's clock stage prints no hold slack by corner before its repair, "
            "and its figure of added area is every hold cell after that stage. The top's detailed-route round "
            "starts from the global-route estimate and ends at the final extracted timing."),
        *list_table(round_rows, (12, 12, 12, 10, 10, 10, 10, 16)),
        "How the figures were taken",
        "--------------------------",
        "",
        *paragraph(
            "Each level's final database was timed in one session for each mode and corner, with its own "
            "constraints, propagated clocks and the wires that the hand-off extracts with the flow's rules. "
            "At the top, the lanes are timed by their views of the same corner, so hold cells inside a lane "
            "are counted in the lane's rows only. The typical corner was not run for this page."),
        *paragraph("You rebuild this page with ``make hold-report`` after a change to either level's layout."),
    ]
    out = pathlib.Path(args.out)
    out.write_text("\n".join(text).rstrip("\n") + "\n")
    print(f"hold_report: wrote {out}")


if __name__ == "__main__":
    main()
