#!/usr/bin/env bash
# Engine bench runs

set -u

usage() {
  echo "usage: tb/run_bench.sh [--four-state] [--design FILE] [--build DIR] [RUN ...]" >&2
  echo "  RUN is a run name such as test=random,seed=2; all runs of the design description by default" >&2
}

# parse options
mode=two-state
design=designs/pce_engine.json
build=build/tb
selected=()
while [ $# -gt 0 ]; do
  case "$1" in
    --four-state) mode=four-state ;;
    --design) design=$2; shift ;;
    --build) build=$2; shift ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; exit 2 ;;
    *) selected+=("$1") ;;
  esac
  shift
done

cd "$(dirname "$0")/.."
period_ns=0.889
run_limit_s=300
mkdir -p "$build/logs"

if [ ! -f "$design" ]; then
  echo "FAIL: $design is missing" >&2
  exit 1
fi

# read the sources and runs from the design description
python3 - "$design" "$build" <<'EOF' || { echo "FAIL: cannot read $design" >&2; exit 1; }
import json, sys
design = json.load(open(sys.argv[1]))
build = sys.argv[2]
bench = design["bench"]
files = design["files"] + ["tb/macros/fakeram_256x64.sv", "tb/macros/fakeregfile_128x64.sv",
                           "tb/cells/ICGx1_ASAP7_75t_L.sv"] + bench["files"]
open(f"{build}/files.f", "w").write("\n".join(files) + "\n")
open(f"{build}/runs.txt", "w").write("\n".join(bench["plusargs"]) + "\n")
open(f"{build}/top.txt", "w").write(bench["top"] + "\n")
EOF
top=$(cat "$build/top.txt")
for file in $(cat "$build/files.f"); do
  if [ ! -f "$file" ]; then
    echo "FAIL: source $file is missing" >&2
    exit 1
  fi
done

# build once
if [ "$mode" = two-state ]; then
  echo "building the bench in Verilator ($build/verilator)"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --output-split 5000 \
       --output-split-cfuncs 500 --top-module "$top" \
       -Mdir "$build/verilator" -f "$build/files.f" > "$build/logs/build.log" 2>&1; then
    grep -m 20 "%Error" "$build/logs/build.log" >&2
    echo "FAIL: the bench does not build, see $build/logs/build.log" >&2
    exit 1
  fi
  runner=("$build/verilator/V$top")
else
  # the four-state command comes from the tool settings
  if [ -z "${BENCH_FOUR_STATE_SIM:-}" ]; then
    BENCH_FOUR_STATE_SIM=$(make --no-print-directory -s -f tools/bench.mk print-four-state-sim 2>/dev/null)
  fi
  if [ -z "$BENCH_FOUR_STATE_SIM" ]; then
    echo "FAIL: no four-state simulator is set (BENCH_FOUR_STATE_SIM, tools/bench.mk)" >&2
    exit 1
  fi
  read -r -a runner <<< "$BENCH_FOUR_STATE_SIM"
  runner+=(-f "$build/files.f" --top "$top")
  echo "running the bench in the four-state simulator"
fi

# judge one log as the sign-off does: the last line before the simulator's
# own report must be BENCH PASS
verdict() {
  local log=$1 code=$2
  if grep -q "BENCH FAIL" "$log"; then
    grep -m 1 "BENCH FAIL" "$log"
    return 1
  fi
  if grep -q -E "%(Error|Fatal)" "$log"; then
    grep -m 1 -E "%(Error|Fatal)" "$log"
    return 1
  fi
  if [ "$code" -ne 0 ]; then
    echo "exit code $code"
    return 1
  fi
  local last
  last=$(sed -E '/^- (.*: Verilog \$finish|S i m u l a t i o n)/,$d' "$log" \
         | grep -v -E '^(FIGURE |- Verilator|\s*$)' | tail -n 1)
  if [ "$last" != "BENCH PASS" ]; then
    echo "last line is '$last'"
    return 1
  fi
  echo "BENCH PASS"
}

passed=0
failed=0
total_s=0
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | sed -E 's/^\+//; s/ +\+/,/g')
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " == *" $name "* ]]; then
    continue
  fi
  log="$build/logs/run.$name.log"
  [ "$mode" = four-state ] && log="$build/logs/four-state.$name.log"
  echo "run $name"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  if [ "$mode" = two-state ]; then
    timeout "$run_limit_s" "${runner[@]}" $plusargs +period_ns=$period_ns > "$log" 2>&1
  else
    # compile messages go to their own file, so that the run's last line stays last
    timeout "$run_limit_s" "${runner[@]}" $plusargs +period_ns=$period_ns > "$log" 2> "$log.stderr"
  fi
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total_s=$(echo "$total_s + $seconds" | bc)
  [ "$code" -eq 124 ] && echo "TIME-OUT after $run_limit_s s" >> "$log"
  grep "^FIGURE " "$log" | sed 's/^/  /'
  if result=$(verdict "$log" "$code"); then
    printf "PASS %-24s %6.2f s\n" "$name" "$seconds"
    passed=$((passed + 1))
  else
    printf "FAIL %-24s %6.2f s  %s (%s)\n" "$name" "$seconds" "$result" "$log"
    failed=$((failed + 1))
  fi
done < "$build/runs.txt"

if [ $((passed + failed)) -eq 0 ]; then
  echo "FAIL: no run selected" >&2
  exit 1
fi
printf "runs took %.2f s together\n" "$total_s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
