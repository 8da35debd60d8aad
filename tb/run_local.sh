#!/bin/bash
set -u
cd "$(dirname "$0")/.."

# DESIGN=eukelade4 runs the bench on the four-lane derivative (designs/eukelade4.json),
# with the defines of its bench entry; the default is the released three-lane block
design=${DESIGN:-eukelade}
case "$design" in
  eukelade) design_json=design.json; build=build/tb ;;
  eukelade4) design_json=designs/eukelade4.json; build=build/tb4 ;;
  *) echo "unknown DESIGN=$design (eukelade or eukelade4)"; exit 1 ;;
esac
mkdir -p "$build"

rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
# the bench entry's defines, a list of NAME or NAME=VALUE or a table, as signoff reads them
defines=$(python3 -c '
import json, sys
d = json.load(open(sys.argv[1]))
def words(t):
    v = (t or {}).get("defines")
    if v is None: return []
    if isinstance(v, dict): return [f"{k}={x}" for k, x in v.items()]
    return list(v) if isinstance(v, list) else [v]
print(" ".join("+define+" + w for w in words(d) + words(d.get("bench"))))' "$design_json")
model_files=$(ls rtl_models/*.sv 2>/dev/null)
echo "design $design ($design_json), build $build${defines:+, $defines}"

# a failed build must not leave the previous binary to run
rm -f "$build/obj/Veukelade_tb"
verilator --binary --timing -Wno-fatal -j 2 --top-module eukelade_tb -Mdir "$build/obj" $defines \
  tb/eukelade_tb.sv tb/cells/ICGx1_ASAP7_75t_L.sv $model_files $rtl_files > "$build/verilator.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/obj/Veukelade_tb" ]; then
  grep -A4 "%Error" "$build/verilator.log" | head -40
  echo "build failed, see $build/verilator.log"
  exit 1
fi

tests=(
  "+test=workload"
  "+test=random +seed=1"
  "+test=stall +seed=2"
  "+test=endburst"
  "+test=bounds"
  "+test=longest"
  "+test=apply"
  "+test=tagerr"
  "+test=core_reset"
  "+test=ahb_reset"
  "+test=registers"
  "+test=numbers"
)

failed=0
start=$(date +%s.%N)
for plusargs in "${tests[@]}"; do
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  log="$build/$name.log"
  begin=$(date +%s.%N)
  # extra arguments, such as +cases=DIR, go to every run
  "$build/obj/Veukelade_tb" $plusargs "$@" +period_ns=1.176 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  last=$(grep -v "^- " "$log" | tail -n 1)
  printf "%-28s %6.1f s  %s\n" "$name" "$seconds" "$last"
  [ "$last" = "BENCH PASS" ] || failed=$((failed + 1))
done
printf "all runs %.1f s, %d failed\n" "$(echo "$(date +%s.%N) - $start" | bc)" "$failed"
[ "$failed" -eq 0 ]
