#!/usr/bin/env python3
import argparse
import json
import re
import sys
import textwrap
from pathlib import Path

HEADER = "# register clone sinks_before sinks_after reason"
REASONS = ("fanout", "timing")

# Classes of copied registers: instance pattern, and the RTL file with the
# registers that the pattern names. The names are checked against the RTL so
# that a renamed register fails here instead of falling into "other".
CLASSES = [
    ("reset tree leaves and branch", r"^u_reset_tree\.(rst\[\d+\]|branch)$",
     "reset_tree.sv", ["rst", "branch"]),
    ("stall registers", r"^g_lane\[\d+\]\.u_lane\.u_back\.u_fifo\.stall$",
     "beat_fifo.sv", ["stall"]),
    ("configuration copies", r"^u_cfg_sync\.(g_slice\[\d+\]\.value|cfg_number)(\[\d+\])?$",
     "cfg_sync.sv", ["value", "cfg_number"]),
    ("configuration copies", r"^g_lane\[\d+\]\.u_lane\.u_front\.input_stage\.active_(weights|bound|number)(\[\d+\])?$",
     "lane_input.sv", ["active_weights", "active_bound", "active_number"]),
    ("configuration copies", r"^u_regfile\.hold_(weights|bound|number)(\[\d+\])?$",
     "ahb_regfile.sv", ["hold_weights", "hold_bound", "hold_number"]),
]
OTHER = "others"
ORDER = ["reset tree leaves and branch", "stall registers", "configuration copies", OTHER]

# equivalence jobs of the project, as the equivalence rules define them
JOBS = {
    "synth": ("RTL", "synthesized netlist"),
    "stitched": ("RTL", "stitched netlist"),
    "copies": ("placed netlist", "stitched netlist"),
    "final": ("final netlist", "stitched netlist"),
}


class InputError(Exception):
    pass


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"no {what}: {path}")
    text = path.read_text(errors="replace")
    if not text.strip():
        raise InputError(f"empty {what}: {path}")
    return text


def check_rtl(rtl_dir):
    for label, _, file_name, registers in CLASSES:
        text = read_text(Path(rtl_dir) / file_name, "RTL file")
        for register in registers:
            if not re.search(rf"^\s*{re.escape(register)}(\s*\[[^\]]*\])?\s*<=", text, re.M):
                raise InputError(f"{file_name} assigns no register {register} (class {label})")


# instance prefix of a top that wraps the block, such as "u_core."
SCOPE = ""


def base_name(instance):
    name = re.sub(r"\$_[A-Za-z0-9_]+$", "", instance)
    return name[len(SCOPE):] if SCOPE and name.startswith(SCOPE) else name


def classify(instance):
    name = base_name(instance)
    for label, pattern, _, _ in CLASSES:
        if re.match(pattern, name):
            return label
    return OTHER


def read_clones(path):
    lines = read_text(path, "copy list").splitlines()
    if lines[0].strip() != HEADER:
        raise InputError(f"{path}:1: expected the header '{HEADER}'")
    copies = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if not fields:
            raise InputError(f"{path}:{number}: empty line")
        if len(fields) != 5 or not fields[2].isdigit() or not fields[3].isdigit() or fields[4] not in REASONS:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
        register, clone, before, loads, reason = fields
        if not clone.startswith(re.sub(r"(_clone\d+)+$", "", register) + "_clone"):
            raise InputError(f"{path}:{number}: copy {clone} is not named after {register}")
        copies.append({"register": register, "clone": clone, "before": int(before),
                       "loads": int(loads), "reason": reason})
    return copies


def read_log(path):
    text = read_text(path, "fan-out stage log")
    made = re.findall(r"^clone: (\d+) copies of (\d+) registers$", text, re.M)
    largest = re.findall(r"^clone: largest register fanout (\d+) sinks$", text, re.M)
    if len(made) != 1:
        raise InputError(f"{path}: no single 'clone: N copies of N registers' line")
    if len(largest) != 1:
        raise InputError(f"{path}: no single 'clone: largest register fanout N sinks' line")
    return int(made[0][0]), int(made[0][1]), int(largest[0])


def read_signoff(path):
    try:
        report = json.loads(read_text(path, "sign-off report"))
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error})")
    checks = report.get("checks")
    if not isinstance(checks, dict):
        raise InputError(f"{path}: no checks")
    results = []
    for name in ("equiv", "rtl"):
        check = checks.get(name)
        if not isinstance(check, dict) or "status" not in check or not isinstance(check.get("items"), list):
            raise InputError(f"{path}: check {name} did not run or has no items")
        items = check["items"]
        if not items or any(not isinstance(item, dict) or not {"name", "status"} <= item.keys() for item in items):
            raise InputError(f"{path}: check {name} has unreadable items")
        results.append((name, check["status"], items))
    if not report.get("verdict"):
        raise InputError(f"{path}: no verdict")
    return report["verdict"], results


def read_proofs(folder, jobs):
    proofs = []
    for job in jobs:
        if job not in JOBS:
            raise InputError(f"unknown equivalence job {job}, known: {', '.join(JOBS)}")
        log = Path(folder) / job / "run.log"
        verdicts = re.findall(r"Verdict:\s*(\S+)", read_text(log, f"log of the {job} proof"))
        if not verdicts:
            raise InputError(f"{log}: no verdict line")
        marker = Path(folder) / job / "verdict.txt"
        proved = marker.is_file() and marker.read_text().strip() == "equivalent"
        if proved != (verdicts[-1].upper() == "EQUIVALENT"):
            raise InputError(f"{log}: the verdict line and {marker} disagree")
        golden, candidate = JOBS[job]
        proofs.append((job, golden, candidate, "proved" if proved else "not proved"))
    return proofs


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def escape(text):
    return re.sub(r"([\\`*_|])", r"\\\1", text)


def span(values):
    low, high = min(values), max(values)
    return f"{low}" if low == high else f"{low} to {high}"


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def module_of(name):
    return re.sub(r"^g_lane\[\d+\]", "g_lane[i]", name.rsplit(".", 1)[0]) if "." in name else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clones", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--lec-dir", required=True)
    parser.add_argument("--lec-jobs", nargs="+", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scope", default="")
    args = parser.parse_args()
    global SCOPE
    SCOPE = args.scope

    try:
        if not args.run.strip() or not args.commit.strip():
            raise InputError("the run and the commit must be named (RUN= and COMMIT=)")
        check_rtl(args.rtl)
        copies = read_clones(args.clones)
        logged_copies, logged_registers, largest = read_log(args.log)
        verdict, checks = read_signoff(args.signoff)
        proofs = read_proofs(args.lec_dir, args.lec_jobs)
    except InputError as error:
        print(f"clone_table: FAIL: {error}", file=sys.stderr)
        return 1

    if len(copies) != logged_copies:
        print(f"clone_table: FAIL: {args.clones} lists {len(copies)} copies, the log {logged_copies}", file=sys.stderr)
        return 1

    # per register: sinks before (with its scan input), loads moved to each copy
    registers = {}
    for copy in copies:
        entry = registers.setdefault(copy["register"], {"before": copy["before"], "loads": [], "reasons": set(),
                                                        "last": None})
        entry["loads"].append(copy["loads"])
        entry["reasons"].add(copy["reason"])
        if entry["last"] is None or entry["last"][0] != copy["before"]:
            entry["last"] = [copy["before"], 0]
        entry["last"][1] += copy["loads"]
    if len(registers) > logged_registers:
        print(f"clone_table: FAIL: {len(registers)} registers in {args.clones}, the log names {logged_registers}",
              file=sys.stderr)
        return 1

    # After the chains are stitched again every copy drives one scan input
    # besides its loads, and the register keeps what its last pass did not move.
    for entry in registers.values():
        entry["after"] = [entry["last"][0] - entry["last"][1]] + [loads + 1 for loads in entry["loads"]]
        if min(entry["after"]) < 1:
            print(f"clone_table: FAIL: more loads moved than a register had in {args.clones}", file=sys.stderr)
            return 1
    worst_after = max(max(entry["after"]) for entry in registers.values()) if registers else 0
    if worst_after > largest:
        print(f"clone_table: FAIL: the copy list gives {worst_after} sinks after copying, the log {largest}",
              file=sys.stderr)
        return 1

    classes = {label: [] for label in ORDER}
    for register, entry in registers.items():
        classes[classify(register)].append((register, entry))

    timing = sum(1 for copy in copies if copy["reason"] == "timing")
    lines = [
        f"Register copies of run {args.run}",
        "~" * len(f"Register copies of run {args.run}"),
        "",
        f"Generated by ``scripts/clone_table.py`` (``make {args.out}``) from the fan-out",
        f"stage's copy list and log of run {args.run} at commit {args.commit}, the equivalence proofs",
        f"of its netlists and sign-off's report on its final layout (verdict {verdict}). Sinks before",
        "are counted with the register's scan input, and sinks after give the register and each",
        "copy once the chains are stitched again.",
        "",
    ]
    rows = []
    for label in ORDER:
        members = classes[label]
        if not members:
            rows.append([label, 0, 0, "none", "none"])
            continue
        rows.append([label, len(members), sum(len(entry["loads"]) for _, entry in members),
                     span([entry["before"] for _, entry in members]),
                     span([value for _, entry in members for value in entry["after"]])])
    if registers:
        rows.append(["all", len(registers), len(copies), span([entry["before"] for entry in registers.values()]),
                     span([value for entry in registers.values() for value in entry["after"]])])
    else:
        rows.append(["all", 0, 0, "none", "none"])
    lines += table(["class", "registers", "copies", "sinks before", "sinks after"], rows)
    lines += [
        "",
        f"Copies made for timing (a failing output with spread loads) rather than fanout: {timing}.",
        f"Largest register fanout after the fan-out stage: {largest} sinks.",
        "",
    ]

    named = [(label, register, entry) for label in ORDER[:3] for register, entry in sorted(classes[label], key=lambda member: natural(member[0]))]
    if named:
        rows = [[f"``{base_name(register)}``", len(entry["loads"]), entry["before"], span(entry["after"]),
                 ", ".join(sorted(entry["reasons"]))] for label, register, entry in named]
        lines += table(["register", "copies", "sinks before", "sinks after", "reason"], rows) + [""]

    modules = {}
    for register, entry in classes[OTHER]:
        module = modules.setdefault(module_of(base_name(register)), [0, 0])
        module[0] += 1
        module[1] += len(entry["loads"])
    if modules:
        lines += ["Other registers copied, by module (``g_lane[i]`` stands for every lane):", ""]
        lines += table(["module", "registers", "copies"],
                       [[f"``{module}``", count, made] for module, (count, made) in sorted(modules.items())]) + [""]

    lines += ["Equivalence of the netlists with copies:", ""]
    lines += table(["proof", "golden", "candidate", "result"],
                   [[f"``{job}``", golden, candidate, result] for job, golden, candidate, result in proofs]) + [""]
    summary = ", ".join(f"{name} {status} ({sum(1 for item in items if item['status'] == 'pass')} of "
                        f"{len(items)} items passed)" for name, status, items in checks)
    lines += textwrap.wrap(f"Sign-off's comparisons of the final netlist: {summary}. Items on the sign-off "
                           "pending list are marked as such.", 96) + [""]
    lines += table(["check", "item", "status", "text"],
                   [[name, item["name"], item["status"] + (" (pending)" if item.get("pending") else ""),
                     escape(item.get("text", ""))] for name, _, items in checks for item in items])

    Path(args.out).write_text("\n".join(lines) + "\n")
    summary = ", ".join(f"{label} {len(classes[label])}" for label in ORDER)
    print(f"clone_table: {len(copies)} copies of {len(registers)} registers ({summary}), "
          f"{timing} for timing, largest fanout {largest}; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
