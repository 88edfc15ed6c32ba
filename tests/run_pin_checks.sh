#!/bin/sh
# ----------------------------------------------------------------------------
# run_pin_checks.sh : testbench runs with the SRAM and clock pin checks
# ----------------------------------------------------------------------------
# Usage: run_pin_checks.sh [RTL_DIR [RUN]]
#
# The sign-off testbench may not reach inside the design, so these checks
# are bound to it here, on the RTL. PIN_PLUSARGS is added to every run,
# PIN_BUILD replaces build/checks/pins and PIN_JOBS sets the build jobs.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
# DESIGN_JSON names another design description (the ECO's), whose RTL
# folder RTL_DIR replaces when given.
rtl=${1:-}
only=${2:-}
design=${DESIGN_JSON:-designs/ilv_top.json}
build=${PIN_BUILD:-build/checks/pins}/$(echo "$design $rtl" | md5sum | cut -c1-8)
mkdir -p "$build"

# ============================================================================
# Sources
# ============================================================================
# A testbench copy whose tb/ holds pin monitors of its own (the derivative's
# bench patch) brings its models too. A design on 256x64 halves runs with
# two monitors a bank, and only on such a copy.
python3 - "$design" "$rtl" "$build" <<'EOF' || { echo "FAIL pin checks: no sources"; exit 1; }
import json, sys, glob, os
design, rtl, build = sys.argv[1:4]
top = json.load(open(design))
bench = top["bench"]["files"]
monitors = os.path.join(os.path.dirname(bench[0]), "ilv_pin_monitors.sv")
halves = "fakeram_256x64" in top.get("macros", [])
if os.path.exists(monitors):
    files = sorted(glob.glob(os.path.join(os.path.dirname(bench[0]), "models", "*.sv")))
elif halves:
    sys.exit(f"{design} names fakeram_256x64, and {os.path.dirname(bench[0])} has no pin monitors of the halves")
else:
    monitors = "tests/ilv_pin_monitors.sv"
    files = sorted(glob.glob("tb/models/*.sv"))
files += [os.path.join(rtl, os.path.basename(f)) if rtl else f for f in top["files"]]
files += bench + [monitors]
open(f"{build}/bench.f", "w").write("\n".join(files) + "\n")
open(f"{build}/runs.txt", "w").write("\n".join(top["bench"]["plusargs"]) + "\n")
open(f"{build}/halves.txt", "w").write("+pin_sram_halves=2\n" if halves else "\n")
EOF
halves=$(cat "$build/halves.txt")

# ============================================================================
# Build
# ============================================================================
# The C++ is compiled unoptimized, which builds in a fraction of the time and
# still runs every run in under a second.
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module ilv_tb -j "${PIN_JOBS:-4}" --MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --Mdir "$build/obj" -o bench -f "$build/bench.f" > "$build/build.log" 2>&1 \
  || { grep -m10 -E '%Error' "$build/build.log"; echo "FAIL pin checks: bench does not build"; exit 1; }

# ============================================================================
# Runs
# ============================================================================
# A run passes when BENCH PASS is followed by the pin check summary, and no
# line reports a failure. The halves' monitor count comes last, so that
# PIN_PLUSARGS can override it.
failures=0
while read -r plusargs; do
  [ -n "$plusargs" ] || continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  [ -z "$only" ] || [ "$name" = "test=$only" ] || continue
  log="$build/$name.log"
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/bench" $plusargs +period_ns=1 ${PIN_PLUSARGS:-} $halves > "$log" 2>&1 || true
  lines=$(grep -v '^\s*$' "$log" | grep -v '^- ' || true)
  if echo "$lines" | tail -2 | head -1 | grep -qx 'BENCH PASS' &&
     echo "$lines" | tail -1 | grep -q '^pin checks:' &&
     ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    printf '%-20s pass  %s\n' "$name" "$(echo "$lines" | tail -1 | sed 's/^pin checks: //')"
  else
    printf '%-20s FAIL  %s\n' "$name" "$(grep -m1 -E 'BENCH FAIL|%Error' "$log" || echo "no result, log $log")"
    failures=$((failures + 1))
  fi
done < "$build/runs.txt"

echo "pin checks: $failures failing, logs in $build"
[ "$failures" -eq 0 ]
