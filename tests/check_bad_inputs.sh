#!/bin/sh
# ----------------------------------------------------------------------------
# check_bad_inputs.sh : the project's own checks on faulty inputs
# ----------------------------------------------------------------------------
# Every run below must fail. The faulty inputs are made from the current
# netlists, RTL and targets in build/checks/bad.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
bad=build/checks/bad
mkdir -p "$bad"
failures=0

expect_failure() {
  name=$1
  shift
  if "$@" > "$bad/$name.log" 2>&1; then
    echo "FAIL $name: passed on a faulty input (log $bad/$name.log)"
    failures=$((failures + 1))
  else
    echo "PASS $name: fails, as it must"
    grep -m3 '^FAIL' "$bad/$name.log" | sed 's/^/    /'
  fi
}

# ============================================================================
# Scan shift
# ============================================================================
# Every scan flop of the lane netlist loses its scan enable, so it captures
# its functional input and breaks its chain.
lane=build/ilv_lane/results/6_final.v
awk '/^ *SDF[HL]x/ { flop = 1 }
     flop && sub(/\.SE\([^)]*\)/, ".SE(1\x27b0)") { flop = 0 }
     { print }' "$lane" > "$bad/lane_enable_cut.v"
if cmp -s "$lane" "$bad/lane_enable_cut.v"; then
  echo "FAIL scan_enable_cut: no scan enable found to cut in $lane"
  failures=$((failures + 1))
fi
expect_failure scan_enable_cut make --no-print-directory check-scan LEVEL=lane \
  SCAN_NETLISTS="$bad/lane_enable_cut.v"

# A chain that passes through a logic gate cannot be traced
sed "0,/\\.SI([^)]*)/s//.SI(dm_valid)/" "$lane" > "$bad/lane_chain_cut.v"
expect_failure scan_chain_cut make --no-print-directory check-scan LEVEL=lane \
  SCAN_NETLISTS="$bad/lane_chain_cut.v"

# ============================================================================
# Four-state after reset
# ============================================================================
# fec_last loses its reset
sed '/fec_last  <= 1.b0;/d' rtl/ilv_output_reg.sv > "$bad/ilv_output_reg.sv"
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
        designs/ilv_top.json | sed "s|rtl/ilv_output_reg.sv|$bad/ilv_output_reg.sv|")
expect_failure xstate_reset_cut make --no-print-directory check-xstate XSTATE_RTL="$rtl"

# ============================================================================
# Utilization
# ============================================================================
# A band that no floorplan of the lane meets
sed 's/^\( *utilization_pct *\).*/\1{10.0 11.0}/' flow/ilv_lane/targets.tcl > "$bad/targets.tcl"
expect_failure utilization_band make --no-print-directory check-util LEVEL=lane \
  TARGETS="$bad/targets.tcl"

echo "faulty inputs: $failures checks passed that must fail"
[ "$failures" -eq 0 ]
