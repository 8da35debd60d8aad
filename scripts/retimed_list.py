#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

HEADER = "# register clone sinks_before sinks_after reason"


def copied_registers(clones_path, scope):
    lines = Path(clones_path).read_text().splitlines()
    if not lines or lines[0].strip() != HEADER:
        raise ValueError(f"{clones_path}:1: expected the header '{HEADER}'")
    registers = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 5:
            raise ValueError(f"{clones_path}:{number}: expected five fields")
        # a copy of a copy names the copy as its register
        name = re.sub(r"_clone\d+$", "", fields[0])
        name = re.sub(r"\$_[A-Za-z0-9_]+$", "", name)
        if scope and not name.startswith(scope):
            raise ValueError(f"{clones_path}:{number}: {name} lies outside {scope}")
        registers.add(name)
    return registers


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clones", required=True)
    parser.add_argument("--scope", default="")
    parser.add_argument("--check", help="sign-off configuration whose [[retimed]] list must equal the copy list")
    args = parser.parse_args()

    try:
        registers = copied_registers(args.clones, args.scope)
    except (OSError, ValueError) as error:
        print(f"retimed FAIL: {error}")
        return 1

    if not args.check:
        print("registers = [")
        for name in sorted(registers, key=natural):
            print(f'  "{name}",')
        print("]")
        return 0

    try:
        config = tomllib.loads(Path(args.check).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"retimed FAIL: {error}")
        return 1
    # The first [[retimed]] entry is the copy list; later entries list other
    # registers with reasons of their own.
    entries = config.get("retimed", [])
    if not entries:
        print(f"retimed FAIL: {args.check} has no [[retimed]] entry")
        return 1
    listed = set(entries[0].get("registers", []))
    missing = sorted(registers - listed, key=natural)
    extra = sorted(listed - registers, key=natural)
    if missing or extra:
        print(f"retimed FAIL: {args.check} lists {len(listed)} registers, {args.clones} copies {len(registers)}; "
              f"not listed {len(missing)} ({', '.join(missing[:3])}), listed but not copied {len(extra)} "
              f"({', '.join(extra[:3])})")
        return 1
    others = sum(len(entry.get("registers", [])) for entry in entries[1:])
    print(f"retimed PASS: the {len(listed)} registers of the first [[retimed]] entry in {args.check} are those copied "
          f"in {args.clones}" + (f", and {others} more names are listed with their own reasons" if others else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
