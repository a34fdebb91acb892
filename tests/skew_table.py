# Skew schedule table

import argparse
import pathlib
import sys
import textwrap

PLAN_NS = -0.70
TOLERANCE_NS = 0.150
SKEW_LIMIT_NS = 0.6
INSERTION_LIMIT_NS = 5.1
CORNERS = ("slow", "fast")
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
GROUPS = (
    ("zone_lane", "func", "core"),
    ("zone_lane", "shift", "test"),
    ("zone_trigger", "func", "core"),
    ("zone_trigger", "func", "display"),
    ("zone_trigger", "shift", "test"),
)
REASON = ("Moves 0.7 ns of the cycle from the address path, which has over 3 ns to spare, to the read "
          "path behind the macro's 5.2 ns clock-to-output at the slow corner")
LEVEL_NAMES = {"zone_lane": "zone_lane alone", "zone_trigger": "zone_trigger with four lanes"}


def fail(text):
    print(f"skew_table: FAIL {text}")
    sys.exit(1)


def read_export(folder):
    path = pathlib.Path(folder) / "export.info"
    if not path.is_file():
        fail(f"no export at {path}")
    info = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        info[key] = value.strip("{}")
    if info.get("routed") != "1":
        fail(f"{path} is not of a routed database")
    return info


def read_results(folder):
    offsets = {}
    groups = {}
    files = sorted(pathlib.Path(folder).glob("*.txt"))
    if not files:
        fail(f"no session results in {folder}")
    for path in files:
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            if fields[0] == "offset" and len(fields) == 8:
                _, level, copy, _mode, corner, offset, _, _ = fields
                offsets[level, copy, corner] = float(offset)
            elif fields[0] == "group" and len(fields) == 13:
                _, level, group, mode, corner, clocks, sinks, _, skew, insertion, early, late, latest = fields
                groups[level, mode, group, corner] = {
                    "clocks": clocks.replace("+", ", "), "sinks": int(sinks), "skew": float(skew),
                    "insertion": float(insertion), "early": early, "late": late, "latest": latest}
            else:
                fail(f"{path.name} line {number}: cannot read '{line}'")
    print(f"skew_table: read {len(offsets)} offsets and {len(groups)} group figures from {len(files)} sessions")
    return offsets, groups


def paragraph(text):
    return [textwrap.fill(text, 100, break_on_hyphens=False), ""]


def list_table(rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--lane-export", required=True)
    parser.add_argument("--top-export", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lane = read_export(args.lane_export)
    top = read_export(args.top_export)
    offsets, groups = read_results(args.results)

    # Check that every session gave its figures
    copies = [("zone_lane", "zone_lane")] + [("zone_trigger", name) for name in LANES]
    missing = [f"offset {level} {copy} {corner}" for level, copy in copies for corner in CORNERS
               if (level, copy, corner) not in offsets]
    missing += [f"group {level} {mode} {group} {corner}" for level, mode, group in GROUPS for corner in CORNERS
                if (level, mode, group, corner) not in groups]
    if missing:
        fail("missing " + "; ".join(missing))

    # Scheduled offsets
    schedule = [["Level", "Group", "Plan", "Slow", "Fast", "From plan, slow", "From plan, fast", "Reason"]]
    over = []
    for level, copy in copies:
        slow, fast = (offsets[level, copy, corner] for corner in CORNERS)
        place = LEVEL_NAMES[level] if level == "zone_lane" else f"zone_trigger, {copy}"
        error = slow - PLAN_NS
        if abs(error) > TOLERANCE_NS:
            over.append(f"{place} is {1000 * error:+.0f} ps from plan at the slow corner")
        schedule.append([place, "A_CLK of the four lane macros", f"{PLAN_NS:.2f} ns", f"{slow:.3f} ns", f"{fast:.3f} ns",
                         f"{1000 * error:+.0f} ps", f"{1000 * (fast - PLAN_NS):+.0f} ps",
                         REASON if level == "zone_lane" else "The lane's schedule, unchanged in the placement"])

    # Unscheduled skew and insertion delay
    clocks = [["Level", "Mode", "Group", "Clocks", "Sinks", "Skew, slow", "Skew, fast", "Insertion, slow",
               "Insertion, fast", "Verdict"]]
    notes = []
    for level, mode, group in GROUPS:
        slow, fast = (groups[level, mode, group, corner] for corner in CORNERS)
        faults = []
        for corner, figures in zip(CORNERS, (slow, fast)):
            if figures["skew"] > SKEW_LIMIT_NS:
                faults.append(f"skew at {corner}")
                notes.append(f"* {LEVEL_NAMES[level]}, {group} group in {mode} mode at the {corner} corner: from "
                             f"``{figures['early']}`` to ``{figures['late']}``")
            if figures["insertion"] > INSERTION_LIMIT_NS:
                faults.append(f"insertion at {corner}")
        over.extend(f"{LEVEL_NAMES[level]} {mode} {group}: {fault} over its limit" for fault in faults)
        clocks.append([LEVEL_NAMES[level], mode, group, slow["clocks"], str(slow["sinks"]),
                       f"{slow['skew']:.3f} ns", f"{fast['skew']:.3f} ns", f"{slow['insertion']:.3f} ns",
                       f"{fast['insertion']:.3f} ns", "over: " + ", ".join(faults) if faults else "within"])

    basis = f"the lane's {lane['stage']} database and the top's {top['stage']} database"
    text = [
        ".. Generated by tests/skew_table.py from the routed databases of zone_lane and zone_trigger",
        "   (make skew-table). Do not edit.",
        "",
        "Clock skew schedule",
        "===================",
        "",
        *paragraph(
            "Each lane drives the A_CLK pins of its four macros by branches of its own from the clock pin, "
            "so that the macros are clocked ahead of the lane registers. Every other sink of a clock is "
            "unscheduled and is balanced within its group. This page gives the routed figures of that "
            "schedule in the lane alone and in each of its four placements at the top, and the skew and "
            "insertion delay of every clock group."),
        *paragraph(
            "An offset is a group's mean arrival minus the mean arrival of the unscheduled clk_smp sinks of "
            "the level, each sink taken midway between its early and late arrival. In the lane alone these "
            "are the lane's own registers, and at the top they are every unscheduled clk_smp sink of the "
            "flat design, the four lane copies included. The plan judges the offset at the slow corner, "
            f"where it must lie within {1000 * TOLERANCE_NS:.0f} ps of plan. The fast corner's offset is "
            "smaller because every delay shrinks there, and it is given for information."),
        "Scheduled offsets",
        "-----------------",
        "",
        *list_table(schedule, (14, 14, 8, 9, 9, 9, 9, 28)),
        "Clock groups",
        "------------",
        "",
        *paragraph(
            "Skew is the spread of the unscheduled sinks of a group, each taken midway between its early "
            "and late arrival, so that the derates do not count as skew. Insertion delay is the latest "
            "arrival at any sink of the group, the scheduled macros included. The limits are "
            f"{SKEW_LIMIT_NS} ns of skew and {INSERTION_LIMIT_NS} ns of insertion delay. The core group is "
            "clk_smp with clk_cfg, display is clk_disp, and test is clk_scan, which reaches every tree in "
            "shift mode."),
        *list_table(clocks, (14, 7, 8, 12, 7, 9, 9, 9, 9, 12)),
    ]
    if notes:
        text += ["The groups over the skew limit span these sinks, earliest first:", "", *notes, ""]
    text += [
        "How the figures were taken",
        "--------------------------",
        "",
        *paragraph(
            f"The figures come from {basis}. Each level was exported with its netlist and its wires "
            "extracted by the flow's rules, and timed in one session for each mode and corner with "
            "propagated clocks and the constraints' 5% derates. The lane alone is read with its own "
            "constraints, and the top flat with the lane's wires in each copy. The typical corner was not "
            "run for this page."),
        *paragraph("You rebuild this page with ``make skew-table`` after a change to either level's layout."),
    ]
    out = pathlib.Path(args.out)
    out.write_text("\n".join(text).rstrip("\n") + "\n")
    for item in over:
        print(f"skew_table: note: {item}")
    print(f"skew_table: wrote {out}, {len(schedule) - 1} scheduled rows and {len(clocks) - 1} clock groups")


if __name__ == "__main__":
    main()
