# Skew schedule table

import argparse
import pathlib
import sys
import textwrap

TOLERANCE_NS = 0.150
SKEW_LIMIT_NS = 0.6
INSERTION_LIMIT_NS = 5.1
AGREEMENT_NS = 0.001
CORNERS = ("slow", "fast")
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
GROUPS = (
    ("zone_lane", "func", "core"),
    ("zone_lane", "shift", "test"),
    ("zone_trigger", "func", "core"),
    ("zone_trigger", "func", "display"),
    ("zone_trigger", "shift", "test"),
)
LEVEL_NAMES = {"zone_lane": "zone_lane alone", "zone_trigger": "zone_trigger with four lanes"}
SLACKS = ("setup_into", "setup_from", "hold_into", "hold_from")
NUMBERS = ("no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine")


def fail(text):
    print(f"skew_table: FAIL {text}")
    sys.exit(1)


def grade(period):
    return f"{1000.0 / float(period):.1f}".removesuffix(".0") + " MHz"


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
    schedule = {}
    offsets = {}
    timing = {}
    groups = {}
    files = sorted(pathlib.Path(folder).glob("*.txt"))
    if not files:
        fail(f"no session results in {folder}")
    for path in files:
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            if fields[0] == "schedule" and len(fields) == 11:
                _, group, title, level, count, plan, check, side, corner, other_side, reason = fields
                spec = {"title": title, "level": level, "count": int(count), "plan": float(plan), "check": check,
                        "side": side, "corner": corner, "other_side": other_side, "reason": reason}
                if schedule.setdefault(group, spec) != spec:
                    fail(f"{path.name} line {number}: group {group} differs from its record in another session")
            elif fields[0] == "offset" and len(fields) == 10:
                _, level, _mode, corner, period, group, copy, offset, _, _ = fields
                offsets[level, group, copy, corner, period] = float(offset)
            elif fields[0] == "timing" and len(fields) == 11:
                _, level, _mode, corner, period, group, copy, *slacks = fields
                timing[group, copy, corner, period] = dict(
                    zip(SLACKS, (None if slack == "-" else float(slack) for slack in slacks)))
            elif fields[0] == "group" and len(fields) == 14:
                _, level, mode, corner, period, group, clocks, sinks, _, skew, insertion, early, late, latest = fields
                groups[level, mode, group, corner, period] = {
                    "clocks": clocks.replace("+", ", "), "sinks": int(sinks), "skew": float(skew),
                    "insertion": float(insertion), "early": early, "late": late, "latest": latest}
            else:
                fail(f"{path.name} line {number}: cannot read '{line}'")
    print(f"skew_table: read {len(schedule)} scheduled groups, {len(offsets)} offsets, {len(timing)} path figures "
          f"and {len(groups)} group figures from {len(files)} sessions")
    return schedule, offsets, timing, groups


# Take a clock figure at one grade, after checking that every grade gives the same
def agreed(figures, key, periods, name):
    values = [figures[(*key, period)] for period in periods]
    for value in values[1:]:
        if abs(value - values[0]) > AGREEMENT_NS:
            fail(f"{name} differs between the grades ({', '.join(f'{value:.4f}' for value in values)} ns)")
    return values[0]


def paragraph(text):
    return [textwrap.fill(text, 100, break_on_hyphens=False), ""]


def list_table(rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def slack_text(value):
    return "no path" if value is None else f"{value:.3f} ns"


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--lane-export", required=True)
    parser.add_argument("--top-export", required=True)
    parser.add_argument("--periods", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lane = read_export(args.lane_export)
    top = read_export(args.top_export)
    schedule, offsets, timing, groups = read_results(args.results)
    periods = args.periods
    if not schedule:
        fail("no scheduled group recorded")

    # Check that every session gave its figures
    copies = []
    for group, spec in schedule.items():
        if spec["level"] == "zone_lane":
            copies += [("zone_lane", group, "zone_lane")] + [("zone_trigger", group, lane) for lane in LANES]
        else:
            copies.append(("zone_trigger", group, "top"))
    missing = [f"offset {' '.join(copy)} {corner} {period}" for copy in copies for corner in CORNERS
               for period in periods if (*copy, corner, period) not in offsets]
    missing += [f"timing {group} {copy} {corner} {period}" for level, group, copy in copies if level == "zone_trigger"
                for corner in CORNERS for period in periods if (group, copy, corner, period) not in timing]
    missing += [f"group {' '.join(key)} {corner} {period}" for key in GROUPS for corner in CORNERS
                for period in periods if (*key, corner, period) not in groups]
    if missing:
        fail("missing " + "; ".join(missing))

    # Scheduled groups
    group_rows = [["Group", "Level", "Pins", "Plan", "Reason"]]
    for group, spec in schedule.items():
        pins = f"{spec['count']} in each lane" if spec["level"] == "zone_lane" else str(spec["count"])
        group_rows.append([spec["title"], spec["level"], pins, f"{spec['plan']:.2f} ns", spec["reason"]])

    # Scheduled offsets
    offset_rows = [["Level", "Group", "Plan", "Slow", "Fast", "From plan, slow", "From plan, fast"]]
    over = []
    for level, group, copy in copies:
        spec = schedule[group]
        slow, fast = (agreed(offsets, (level, group, copy, corner), periods, f"offset of {group} in {copy} at {corner}")
                      for corner in CORNERS)
        if copy == "zone_lane":
            place = "zone_lane alone"
        else:
            place = f"zone_trigger, {copy}" if copy in LANES else "zone_trigger"
        error = slow - spec["plan"]
        if abs(error) > TOLERANCE_NS:
            over.append(f"{spec['title']} in {place} is {1000 * error:+.0f} ps from plan at the slow corner")
        offset_rows.append([place, spec["title"], f"{spec['plan']:.2f} ns", f"{slow:.3f} ns", f"{fast:.3f} ns",
                            f"{1000 * error:+.0f} ps", f"{1000 * (fast - spec['plan']):+.0f} ps"])

    # Paths around each group at the top, the worst of its copies: the limiting path on the other side of
    # its offset at each grade, and its hold slack at each corner
    cost_rows = [["Group", "Limiting path on the other side", *(f"Slack at {grade(period)}" for period in periods),
                  "Hold slack, slow", "Hold slack, fast"]]
    path_rows = [["Group", "Grade", "Corner", "Setup into", "Setup from", "Hold into", "Hold from"]]
    for group, spec in schedule.items():
        placed = [copy for level, name, copy in copies if level == "zone_trigger" and name == group]
        figures = {(corner, period): {slack: worst(timing[group, copy, corner, period][slack] for copy in placed)
                                      for slack in SLACKS} for corner in CORNERS for period in periods}
        limit = f"{spec['check']}_{spec['side']}"
        hold = [worst(figures[corner, period][slack] for period in periods for slack in ("hold_into", "hold_from"))
                for corner in CORNERS]
        cost_rows.append([spec["title"], spec["other_side"],
                          *(slack_text(figures[spec["corner"], period][limit]) for period in periods),
                          *(slack_text(value) for value in hold)])
        for period in periods:
            for corner in CORNERS:
                path_rows.append([spec["title"], grade(period), corner,
                                  *(slack_text(figures[corner, period][slack]) for slack in SLACKS)])

    # Unscheduled skew and insertion delay
    clocks = [["Level", "Mode", "Group", "Clocks", "Sinks", "Skew, slow", "Skew, fast", "Insertion, slow",
               "Insertion, fast", "Verdict"]]
    notes = []
    for level, mode, group in GROUPS:
        slow, fast = (groups[level, mode, group, corner, periods[0]] for corner in CORNERS)
        faults = []
        for corner, figures in zip(CORNERS, (slow, fast)):
            for figure in ("skew", "insertion"):
                agreed({key: value[figure] for key, value in groups.items()}, (level, mode, group, corner), periods,
                       f"{figure} of {level} {mode} {group} at {corner}")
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

    grades = " and ".join(grade(period) for period in periods)
    titles = [spec["title"] for spec in schedule.values()]
    basis = f"the lane's {lane['stage']} database and the top's {top['stage']} database"
    text = [
        ".. Generated by tests/skew_table.py from the routed databases of zone_lane and zone_trigger",
        "   (make skew-table). Do not edit.",
        "",
        "Clock skew schedule",
        "===================",
        "",
        *paragraph(
            f"Most clk_smp sinks are balanced, but {NUMBERS[len(schedule)]} groups are clocked ahead of them on "
            f"purpose: {', '.join(titles[:-1])} and {titles[-1]}. Each lane drives its macros' A_CLK pins "
            "by branches of its own from its clock pin, and the top pads the write clock of its record SRAMs and the "
            "clocks of two reset synchronizer stages to their planned offsets. Every other sink of a clock is "
            "unscheduled and is balanced within its group. This page gives the routed figures of the "
            "schedule in the lane alone, in each of its four placements and at the top, the paths that pay "
            "for each offset, and the skew and insertion delay of every clock group."),
        *paragraph(
            f"One layout serves both grades, {grades}. No clock arrival depends on the clk_smp period, so "
            "each figure of offset, skew and insertion delay was taken at both periods and agrees, and "
            "the page gives it once. Setup slack does depend on the period, and is given for each grade."),
        "Scheduled groups",
        "----------------",
        "",
        *list_table(group_rows, (16, 10, 8, 8, 58)),
        "Scheduled offsets",
        "-----------------",
        "",
        *paragraph(
            "An offset is a group's mean arrival minus the mean arrival of the unscheduled clk_smp sinks of "
            "the level, each sink taken midway between its early and late arrival. In the lane alone these "
            "are the lane's own registers, and at the top they are every unscheduled clk_smp sink of the "
            "flat design, the four lane copies included. The plan judges the offset at the slow corner, "
            f"where it must lie within {1000 * TOLERANCE_NS:.0f} ps of plan. The fast corner's offset is "
            "smaller because every delay shrinks there, and it is given for information."),
        *list_table(offset_rows, (18, 20, 8, 9, 9, 10, 10)),
        "Paths around the groups",
        "-----------------------",
        "",
        *paragraph(
            "An early clock takes time from the paths that its pins capture and gives it to the paths that "
            "they launch, and the reverse for hold. The first table names, for each group, the path that "
            "pays for its offset, with that path's worst slack at each grade, and the group's hold cost: "
            "the worst hold or removal slack of every path that the group's pins capture or launch. A lane "
            "group gives the worst of its four placements in the flat top."),
        *list_table(cost_rows, (16, 30, *(10 for _ in periods), 10, 10)),
        *paragraph(
            "The second table gives the worst slack of the paths into each group, which its pins capture, "
            "and from it, which they launch, for each grade and corner. Removal and recovery count as hold "
            "and setup. A pin that launches nothing that is timed shows no path."),
        *list_table(path_rows, (20, 10, 8, 10, 10, 10, 10)),
        "Clock groups",
        "------------",
        "",
        *paragraph(
            "Skew is the spread of the unscheduled sinks of a group, each taken midway between its early "
            "and late arrival, so that the derates do not count as skew. Insertion delay is the latest "
            "arrival at any sink of the group, the scheduled groups included. The limits are "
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
            "extracted by the flow's rules, and timed in one session for each mode, corner and grade with "
            "propagated clocks, the constraints' 5% derates and the wire capacitance scaled for the corner "
            "as sign-off scales it. The lane alone is read with its own constraints, and the top flat with "
            "the lane's wires in each copy. The typical corner was not run for this page."),
        *paragraph("You rebuild this page with ``make skew-table`` after a change to either level's layout."),
    ]
    out = pathlib.Path(args.out)
    out.write_text("\n".join(text).rstrip("\n") + "\n")
    for item in over:
        print(f"skew_table: note: {item}")
    print(f"skew_table: wrote {out}, {len(offset_rows) - 1} scheduled rows, {len(cost_rows) - 1} groups' paths "
          f"and {len(clocks) - 1} clock groups")


if __name__ == "__main__":
    main()
