#!/bin/bash
set -u
cd "$(dirname "$0")/.."

build=build/tb
mkdir -p "$build"

rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
model_files=$(ls rtl_models/*.sv 2>/dev/null)

# a failed build must not leave the previous binary to run
rm -f "$build/obj/Veukelade_tb"
verilator --binary --timing -Wno-fatal -j 2 --top-module eukelade_tb -Mdir "$build/obj" \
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
