#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from pathlib import Path

STAGES = range(1, 9)


class InputError(Exception):
    pass


def read_table(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"no slack table: {path}")
    lines = [line for line in path.read_text(errors="replace").splitlines() if line.strip()]
    if not lines or lines[0].split() != ["stage", "registers", "slack_ps", "worst", "endpoint"]:
        raise InputError(f"{path}:1: expected the header 'stage registers slack_ps worst endpoint'")

    stages = {}
    lanes = {}
    verdict = None
    section = stages
    for number, line in enumerate(lines[1:], start=2):
        if verdict is not None:
            raise InputError(f"{path}:{number}: '{line}' after the verdict line")
        if line.split() == ["lane", "registers", "worst_ps", "stage", "spread_ps", "result"]:
            section = lanes
            continue
        summary = re.match(r"^loop_slack: (PASS|FAIL), (\d+) lanes, worst (-?[\d.]+) ps \(lane (\d+) stage ([1-8])\), "
                           r"widest spread ([\d.]+) ps \(lane (\d+)\), limit ([\d.]+) ps(, lanes? [\d, ]+ failed)?$",
                           line.strip())
        if summary:
            verdict = summary
            continue
        if section is stages:
            row = re.match(r"^\s*(\d+)\s+(\d+)\s+(-?[\d.]+)\s+(\S+)\s*$", line)
            if not row or int(row.group(1)) in stages or int(row.group(1)) not in STAGES:
                raise InputError(f"{path}:{number}: cannot read '{line}' as a new stage 1 to 8")
            stages[int(row.group(1))] = (int(row.group(2)), float(row.group(3)), row.group(4))
        else:
            row = re.match(r"^\s*(\d+)\s+(\d+)\s+(-?[\d.]+)\s+([1-8])\s+([\d.]+)\s+(PASS|FAIL)\s*$", line)
            if not row or int(row.group(1)) in lanes:
                raise InputError(f"{path}:{number}: cannot read '{line}' as a new lane")
            lanes[int(row.group(1))] = (int(row.group(2)), float(row.group(3)), int(row.group(4)),
                                        float(row.group(5)), row.group(6))

    missing = [stage for stage in STAGES if stage not in stages]
    if missing:
        raise InputError(f"{path}: no row for stage {', '.join(map(str, missing))}")
    if not lanes or sorted(lanes) != list(range(len(lanes))):
        raise InputError(f"{path}: lanes {sorted(lanes)} are not numbered from 0 without a gap")
    if verdict is None:
        raise InputError(f"{path}: no 'loop_slack:' verdict line")
    if int(verdict.group(2)) != len(lanes):
        raise InputError(f"{path}: the verdict counts {verdict.group(2)} lanes, the table has {len(lanes)}")
    return stages, lanes, (verdict.group(1), float(verdict.group(3)), float(verdict.group(6)), float(verdict.group(8)))


def read_bound(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"no loop constraint: {path}")
    bounds = re.findall(r"^set_max_delay\s+([\d.]+)\s+-to\s+\$loop_registers", path.read_text(), re.M)
    if len(bounds) != 1:
        raise InputError(f"{path}: no single set_max_delay on the loop registers")
    return bounds[0]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--constraint", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lane-reason", default="")
    args = parser.parse_args()

    try:
        if not args.run.strip() or not args.commit.strip():
            raise InputError("the run and the commit must be named (RUN= and COMMIT=)")
        stages, lanes, (logged, logged_worst, logged_spread, limit) = read_table(args.table)
        bound = read_bound(args.constraint)
    except InputError as error:
        print(f"loop_table: FAIL: {error}", file=sys.stderr)
        return 1

    tabled = {match for stage in STAGES for match in re.findall(r"g_lane\[(\d+)\]", stages[stage][2])}
    if len(tabled) != 1:
        print(f"loop_table: FAIL: {args.table} tables lanes {sorted(tabled)} stage by stage, not one lane", file=sys.stderr)
        return 1
    lane = int(tabled.pop())

    # the tabled lane's stages must give its own row of the lane table
    slacks = {stage: stages[stage][1] for stage in STAGES}
    low, high = min(slacks.values()), max(slacks.values())
    registers, worst, worst_stage, spread, _ = lanes.get(lane, (0, 0.0, 1, 0.0, ""))
    if (lane not in lanes or registers != sum(stages[stage][0] for stage in STAGES)
            or abs(worst - low) > 0.05 or abs(slacks[worst_stage] - low) > 0.05 or abs(spread - (high - low)) > 0.15):
        print(f"loop_table: FAIL: {args.table} gives lane {lane} stages that do not match its lane row", file=sys.stderr)
        return 1

    results = {}
    for number, (registers, worst, worst_stage, spread, logged_result) in lanes.items():
        results[number] = "PASS" if worst > 0 and spread <= limit else "FAIL"
        if results[number] != logged_result:
            print(f"loop_table: FAIL: {args.table} says {logged_result} for lane {number}, its figures give "
                  f"{results[number]}", file=sys.stderr)
            return 1
    worst_lane = min(lanes, key=lambda number: lanes[number][1])
    spread_lane = max(lanes, key=lambda number: lanes[number][3])
    worst, spread = lanes[worst_lane][1], lanes[spread_lane][3]
    positive = "pass" if worst > 0 else "FAIL"
    balanced = "pass" if spread <= limit else "FAIL"
    verdict = "PASS" if positive == balanced == "pass" else "FAIL"
    if verdict != logged or abs(worst - logged_worst) > 0.05 or abs(spread - logged_spread) > 0.05:
        print(f"loop_table: FAIL: {args.table} says {logged}, worst {logged_worst} ps, spread {logged_spread} ps, "
              f"but its rows give {verdict}, worst {worst:.1f} ps, spread {spread:.1f} ps", file=sys.stderr)
        return 1

    title = f"Loop stage slack of run {args.run}"
    intro = (f"Generated by ``scripts/loop_table.py`` (``make {args.out}``) from the routed loop table of run "
             f"{args.run} at commit {args.commit}. The eight stages of the loop are timed in each of the {len(lanes)} "
             "lanes at SS on the extracted final layout, with the functional constraints and propagated clocks. "
             "A stage's slack is the worst setup slack at the data inputs of its registers. "
             f"Lane {lane} is tabled stage by stage (``loop_lane`` in ``flow/settings.tcl``).")
    lines = [title, "=" * len(title), "", *textwrap.wrap(intro, 100, break_long_words=False), ""]
    lines += table(["stage", "registers", "slack (ps)", "worst endpoint"],
                   [[stage, stages[stage][0], f"{stages[stage][1]:.1f}", f"``{stages[stage][2]}``"] for stage in STAGES])
    lines += ["", "Every lane, with its worst stage and the spread between its stages:", ""]
    lines += table(["lane", "registers", "worst slack (ps)", "worst stage", "spread (ps)", "result"],
                   [[number, row[0], f"{row[1]:.1f}", row[2], f"{row[3]:.1f}",
                     "pass" if results[number] == "PASS" else "FAIL"] for number, row in sorted(lanes.items())])
    lines += [""] + table(["requirement", "figure", "result"], [
        ["every stage of every lane positive",
         f"worst {worst:.1f} ps (lane {worst_lane}, stage {lanes[worst_lane][2]})", positive],
        [f"stages of a lane within {limit:.0f} ps of each other", f"widest spread {spread:.1f} ps (lane {spread_lane})",
         balanced],
    ])
    lines += [
        "",
        "The stages are balanced by ``constraints/loop_balance.sdc``, which synthesis and the layout",
        f"flow read. It holds every path into a loop stage register to {bound} ps (run record *Loop stage",
        "balance*). The bound only tightens the functional constraints, and sign-off does not read it.",
        "The tables above are timed without it.",
    ]
    if args.lane_reason:
        lines += ["", textwrap.fill(f"Lane {lane} is tabled because {args.lane_reason}", 100)]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"loop_table: {verdict}, {len(lanes)} lanes, worst {worst:.1f} ps (lane {worst_lane}), widest spread "
          f"{spread:.1f} ps (lane {spread_lane}), limit {limit:.0f} ps; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
