#!/bin/sh
# ----------------------------------------------------------------------------
# run_directed.sh : directed counter read case on the RTL
# ----------------------------------------------------------------------------
# Usage: run_directed.sh SOURCE_DIR BUILD_DIR OUTCOME [OUTCOME ...]
#
# SOURCE_DIR holds the rtl/ and tb/ of one version, and each OUTCOME (before
# or after) is the count expected from the read loaded at the increment edge.
# The testbench is built once and its workload run is made once per outcome,
# with tests/ilv_read_edge.sv bound to it. The script prints one PASS or FAIL
# line per outcome and fails when any run fails.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
if [ $# -lt 3 ]; then
  echo "FAIL read edge: usage run_directed.sh SOURCE_DIR BUILD_DIR OUTCOME [OUTCOME ...]"
  exit 1
fi
source_dir=$(realpath "$1")
build=$2
shift 2

# ============================================================================
# Sources
# ============================================================================
mkdir -p "$build"
python3 - "$source_dir" "$build/files.f" <<'EOF'
import json, sys, glob, os
source, out = sys.argv[1:3]
top = json.load(open("designs/ilv_top_meco1.json"))
prefix = "build/ilv_top_meco1/src/"
files = sorted(os.path.abspath(f) for f in glob.glob("tb/models/*.sv"))
files += [os.path.join(source, f[len(prefix):]) for f in top["files"] + top["bench"]["files"]]
files.append(os.path.abspath("tests/ilv_read_edge.sv"))
open(out, "w").write("\n".join(files) + "\n")
EOF

# ============================================================================
# Build
# ============================================================================
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module ilv_tb -j 4 --MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --Mdir "$build/obj" -o bench -f "$build/files.f" > "$build/build.log" 2>&1 \
  || { grep -m10 '%Error' "$build/build.log"; echo "FAIL read edge on $source_dir: testbench does not build"; exit 1; }

# ============================================================================
# Runs
# ============================================================================
# A run passes when it ends BENCH PASS and its summary names at least one
# frame end checked with no failure.
failures=0
for outcome in "$@"; do
  log=$build/$outcome.log
  status=0
  timeout 300 "$build/obj/bench" +test=workload +period_ns=1 "+read_edge_expect=$outcome" > "$log" 2>&1 || status=$?
  label="$outcome expected, RTL of $source_dir"
  summary=$(grep -m1 '^read edge: ' "$log" || true)
  if [ -z "$summary" ]; then
    echo "FAIL read edge, $label: no result (exit $status), log $log"
    failures=$((failures + 1))
    continue
  fi
  grep -E '^\[.*read edge: frame|^READ EDGE FAIL' "$log" | sed 's/^/  /' || true
  if [ "$status" -eq 0 ] && grep -qx 'BENCH PASS' "$log" && echo "$summary" | grep -q ', 0 failures$' &&
     ! echo "$summary" | grep -q '^read edge: 0 '; then
    echo "PASS read edge, $label: $summary"
  else
    echo "FAIL read edge, $label: $summary, exit $status, log $log"
    failures=$((failures + 1))
  fi
done
test "$failures" -eq 0
