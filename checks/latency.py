#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

LIMIT_CYCLES = 12
ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    print("latency FAIL: " + message)
    return 1


def build_and_run(out, threads, design_file):
    design = json.loads((ROOT / design_file).read_text())
    defines = design["bench"].get("defines") or []
    sources = ["tb/eukelade_tb.sv", "tb/cells/ICGx1_ASAP7_75t_L.sv"]
    sources += sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl_models").glob("*.sv"))
    sources += design["files"]
    out.mkdir(parents=True, exist_ok=True)
    binary = out / "obj" / "Veukelade_tb"
    newest = max((ROOT / source).stat().st_mtime for source in sources)
    if not binary.exists() or binary.stat().st_mtime < newest:
        status = verilate(sources, defines, out, threads)
        if status != 0 or not binary.exists():
            return None, "the testbench did not build, see %s" % (out / "verilator.log")
    log_path = out / "workload.log"
    with open(log_path, "w") as log:
        subprocess.run([str(binary), "+test=workload", "+period_ns=1.176"], cwd=ROOT, stdout=log,
                       stderr=subprocess.STDOUT, timeout=600)
    return log_path, None


def verilate(sources, defines, out, threads):
    # The bench's large procedures take the C++ compiler over half an hour at
    # the default -Os in one piece; split and unoptimized they build in minutes.
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(threads), "--top-module", "eukelade_tb",
               "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Mdir", str(out / "obj")] + ["+define+" + name for name in defines] + sources
    with open(out / "verilator.log", "w") as log:
        return subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/checks/latency")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--log", help="judge an existing log of the workload run instead of running it")
    args = parser.parse_args()

    if args.log:
        log_path = Path(args.log)
    else:
        try:
            log_path, error = build_and_run(Path(args.out).resolve(), args.threads, args.design)
        except (OSError, subprocess.SubprocessError) as exception:
            return fail("the workload run did not complete (%s)" % exception)
        if error:
            return fail(error)
    if not log_path.is_file():
        return fail("no log " + str(log_path))
    text = log_path.read_text(errors="replace")

    # The bench reports the first sample's latency in advancing cycles, and the
    # longest in cycles. In the workload run nothing stalls, so the two must
    # agree, and the bench itself fails any sample whose latency differs.
    figure = re.findall(r"^FIGURE latency_cycles (-?\d+)$", text, re.M)
    summary = re.findall(r"latency (-?\d+) advancing cycles \(longest (\d+) cycles\)", text)
    verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.M)
    if not verdicts:
        return fail("the workload run ended without a verdict, see %s" % log_path)
    if len(figure) != 1 or len(summary) != 1:
        return fail("no latency figure in %s" % log_path)
    latency = int(figure[0])
    first, longest = int(summary[0][0]), int(summary[0][1])
    if latency < 0 or first != latency:
        return fail("no sample was reconstructed in the workload run, see %s" % log_path)
    if verdicts[-1] != "PASS":
        return fail("latency %d cycles, longest %d, but the workload run failed, see %s" % (latency, longest, log_path))
    if longest != latency:
        return fail("latency varies from %d to %d cycles without stalls, see %s" % (latency, longest, log_path))
    # seen to fail on tests/cases/checks/latency_13.log
    if latency > LIMIT_CYCLES:
        return fail("latency %d cycles without stalls, limit %d, in %s" % (latency, LIMIT_CYCLES, log_path))
    print("latency PASS: %d cycles from the accepting edge to rec_valid for every sample of the workload run, limit %d"
          % (latency, LIMIT_CYCLES))
    return 0


if __name__ == "__main__":
    sys.exit(main())
