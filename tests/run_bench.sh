#!/bin/sh
# ----------------------------------------------------------------------------
# run_bench.sh : build and run every testbench run
# ----------------------------------------------------------------------------
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Another simulator is reached through a hook, called as
# "HOOK FILELIST TOP PLUSARGS..."; without one the runs use Verilator.
# DESIGN_JSON names another design description (the ECO's), BENCH_BUILD
# another build folder, and BENCH_OPT the compiler's optimization of the
# bench (the generated code's own level where it is empty).
hook=${1:-}
design=${DESIGN_JSON:-designs/ilv_top.json}
build=${BENCH_BUILD:-build/tb}/verilator
[ -z "$hook" ] || build=${BENCH_BUILD:-build/tb}/hook
mkdir -p "$build"

# ============================================================================
# Sources and runs from the design description
# ============================================================================
python3 - "$design" "$build" <<'EOF'
import json, sys, glob
design = json.load(open(sys.argv[1]))
build = sys.argv[2]
models = sorted(glob.glob("tb/models/*.sv"))
files = models + design["files"] + design["bench"]["files"]
open(f"{build}/bench.f", "w").write("\n".join(files) + "\n")
open(f"{build}/bench.top", "w").write(design["bench"]["top"] + "\n")
open(f"{build}/runs.txt", "w").write("\n".join(design["bench"]["plusargs"]) + "\n")
mux = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/OR2x2_ASAP7_75t_R.sv",
       "rtl/ilv_sync.sv", "rtl/ilv_reset_sync.sv", "rtl/ilv_clock_gate.sv",
       "rtl/ilv_clock_mux.sv", "tb/ilv_clock_mux_tb.sv"]
open(f"{build}/mux.f", "w").write("\n".join(mux) + "\n")
EOF
top=$(cat "$build/bench.top")

# ============================================================================
# Build
# ============================================================================
if [ -z "$hook" ]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module "$top" -j 4 --Mdir "$build/bench" -o bench -f "$build/bench.f" \
    ${BENCH_OPT:+-MAKEFLAGS "OPT_FAST=$BENCH_OPT"} \
    > "$build/build_bench.log" 2>&1 || { tail -20 "$build/build_bench.log"; exit 1; }
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module ilv_clock_mux_tb -j 4 --Mdir "$build/mux" -o bench -f "$build/mux.f" \
    > "$build/build_mux.log" 2>&1 || { tail -20 "$build/build_mux.log"; exit 1; }
fi

# ============================================================================
# Runs
# ============================================================================
# A run passes when its last line is BENCH PASS and no line reports a failure,
# an error or a failed assertion.
failures=0
total_start=$(date +%s.%N)

run_one() {
  name=$1
  list=$2
  top_module=$3
  shift 3
  log="$build/$name.log"
  start=$(date +%s.%N)
  if [ -z "$hook" ]; then
    timeout 120 "$build/$list/bench" "$@" > "$log" 2>&1 || true
  else
    timeout 600 "$hook" "$build/$list.f" "$top_module" "$@" > "$log" 2>&1 || true
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed|\$error' "$log"; then
    result=pass
  else
    result=FAIL
  fi
  printf '%-32s %-5s %7.2f s  %s\n' "$name" "$result" "$seconds" "$(grep -m1 '^FIGURE' "$log" || true)"
  [ "$result" = pass ]
}

while read -r plusargs; do
  [ -n "$plusargs" ] || continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  # shellcheck disable=SC2086
  run_one "$name" bench "$top" $plusargs +period_ns=1 || failures=$((failures + 1))
done < "$build/runs.txt"

run_one clock_mux mux ilv_clock_mux_tb || failures=$((failures + 1))

# The mux bench must fail on a limit it cannot meet
if run_one clock_mux_bad_limit mux ilv_clock_mux_tb +max_old_cycles=2 > "$build/bad_limit.txt"; then
  cat "$build/bad_limit.txt"
  echo "clock_mux_bad_limit passed with an impossible limit"
  failures=$((failures + 1))
else
  echo "clock_mux_bad_limit              fails, as it must"
fi

total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'total %.2f s, %d failing\n' "$total" "$failures"
[ "$failures" -eq 0 ]
