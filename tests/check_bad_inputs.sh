#!/bin/sh
# ----------------------------------------------------------------------------
# check_bad_inputs.sh : the project's own checks on faulty inputs
# ----------------------------------------------------------------------------
# Every run below must fail, and with the failure that its fault causes. The
# faulty inputs are made from the current netlists, RTL, parasitics and
# targets in build/checks/bad.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
bad=build/checks/bad
mkdir -p "$bad"
failures=0

# A faulty input can only be made from files that exist
have() {
  name=$1
  shift
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "FAIL $name: cannot run without $file"
      failures=$((failures + 1))
      return 1
    fi
  done
}

# NAME PATTERN COMMAND...: the command must fail with PATTERN in its output
expect_failure() {
  name=$1
  pattern=$2
  shift 2
  if "$@" > "$bad/$name.log" 2>&1; then
    echo "FAIL $name: passed on a faulty input (log $bad/$name.log)"
    failures=$((failures + 1))
  elif ! grep -qE "$pattern" "$bad/$name.log"; then
    echo "FAIL $name: failed, but not with '$pattern' (log $bad/$name.log)"
    failures=$((failures + 1))
  else
    echo "PASS $name: fails, as it must"
    grep -m3 -E "$pattern" "$bad/$name.log" | sed 's/^/    /'
  fi
}

# ============================================================================
# Scan shift
# ============================================================================
lane=build/ilv_lane/results/6_final.v
if have scan "$lane"; then

  # Every scan flop loses its scan enable and captures its functional input
  awk '/^ *SDF[HL]x/ { flop = 1 }
       flop && sub(/\.SE\([^)]*\)/, ".SE(1\x27b0)") { flop = 0 }
       { print }' "$lane" > "$bad/lane_enable_cut.v"
  expect_failure scan_enable_cut '^FAIL chain .*simulated none' \
    make --no-print-directory check-scan LEVEL=lane SCAN_NETLISTS="$bad/lane_enable_cut.v" \
      SCAN_DIR="$bad/scan_enable_cut"

  # A chain that passes through a port other than scan_in cannot be traced
  sed "0,/\\.SI([^)]*)/s//.SI(dm_valid)/" "$lane" > "$bad/lane_chain_cut.v"
  expect_failure scan_chain_cut 'traces back to dm_valid' \
    make --no-print-directory check-scan LEVEL=lane SCAN_NETLISTS="$bad/lane_chain_cut.v" \
      SCAN_DIR="$bad/scan_chain_cut"
fi

# ============================================================================
# Four-state after reset
# ============================================================================
# fec_last loses its reset
sed '/fec_last  <= 1.b0;/d' rtl/ilv_output_reg.sv > "$bad/ilv_output_reg.sv"
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
        designs/ilv_top.json | sed "s|rtl/ilv_output_reg.sv|$bad/ilv_output_reg.sv|")
expect_failure xstate_reset_cut 'BENCH FAIL .*joint reset' \
  make --no-print-directory check-xstate XSTATE_RTL="$rtl" XSTATE_DIR="$bad/xstate_reset_cut"

# ============================================================================
# Utilization
# ============================================================================
# A band that no floorplan of the lane meets
if have utilization build/ilv_lane/results/2_floorplan.odb; then
  sed 's/^\( *utilization_pct *\).*/\1{10.0 11.0}/' flow/ilv_lane/targets.tcl > "$bad/targets.tcl"
  expect_failure utilization_band 'FAIL utilization floorplan .*target 10.0 to 11.0' \
    make --no-print-directory check-util LEVEL=lane TARGETS="$bad/targets.tcl" UTIL_DIR="$bad/utilization_band"
fi

# ============================================================================
# Clock trees of the lane
# ============================================================================
# A skew limit of 5 ps, under what every lane clock tree reaches
if have clocks build/ilv_lane/results/6_final.odb flow/ilv_lane/targets.tcl; then
  sed 's/^\( *clock_skew_max_ps *\).*/\1 5/' flow/ilv_lane/targets.tcl > "$bad/tight_skew_targets.tcl"
  expect_failure clocks_tight_skew 'FAIL: limits [0-9]+ ps and 5 ps' \
    make --no-print-directory check-clocks DESIGN_CONFIG=flow/ilv_lane/config.mk \
      TARGETS="$bad/tight_skew_targets.tcl" CLOCKS_DIR="$bad/clocks_tight_skew" \
      -o build/ilv_lane/results/6_final.odb
fi

# ============================================================================
# Flat timing of the top
# ============================================================================
# A lane's parasitics cut short
top=build/ilv_top/results
if have flat $top/6_final.v $top/6_final.spef $top/6_final.odb build/ilv_lane/results/6_final.spef; then
  head -c 100000 build/ilv_lane/results/6_final.spef > "$bad/lane_cut.spef"
  expect_failure flat_spef_cut 'FAIL flat timing .*session status' \
    make --no-print-directory check-flat FLAT_LANE_SPEF="$bad/lane_cut.spef" FLAT_DIR="$bad/flat_spef_cut"

  # No sign-off run to take the port references from
  expect_failure flat_no_signoff 'FAIL flat timing: no sign-off run of the top' \
    make --no-print-directory check-flat FLAT_SIGNOFF="$bad/no_signoff" FLAT_DIR="$bad/flat_no_signoff"

  # A sign-off run older than the layout, and one without its constraints
  if have flat_old_signoff build/signoff/ilv_top/report.json; then
    mkdir -p "$bad/old_signoff" "$bad/signoff_no_sdc"
    cp build/signoff/ilv_top/report.json "$bad/old_signoff/report.json"
    touch -d '2000-01-01' "$bad/old_signoff/report.json"
    expect_failure flat_old_signoff 'FAIL flat timing: the sign-off run in .* is older than' \
      make --no-print-directory check-flat FLAT_SIGNOFF="$bad/old_signoff" FLAT_DIR="$bad/flat_old_signoff"
    cp build/signoff/ilv_top/report.json "$bad/signoff_no_sdc/report.json"
    expect_failure flat_signoff_no_sdc 'FAIL flat constraints: .*No such file' \
      make --no-print-directory check-flat FLAT_SIGNOFF="$bad/signoff_no_sdc" FLAT_DIR="$bad/flat_signoff_no_sdc"
  fi
fi

# A sign-off SDC that gives scan_clk a second reference pin
signoff_sdc=build/signoff/ilv_top/timing/shift/FF/effective.sdc
if have flat_sdc "$signoff_sdc" constraints/ilv_top_shift.sdc; then
  awk '/-reference_pin/ && !done { sub(/-reference_pin \[get_pins \{[^}]*\}\]/,
       "-reference_pin [get_pins {u_regfile.lane_enable[0]$_DFFE_PP_/CLK}]"); done = 1 } { print }' \
    "$signoff_sdc" > "$bad/two_references.sdc"
  expect_failure flat_two_references 'FAIL flat constraints: .*reference pins' \
    python3 scripts/flat_sdc.py constraints/ilv_top_shift.sdc "$bad/two_references.sdc" "$bad/two_references_out.sdc"
fi

# ============================================================================
# SRAM and lane clock pins
# =====================================================================

# ============================================================================
# RTL copies with one fault each, under the testbench with the pin checks
pin_fault() {
  name=$1
  file=$2
  expression=$3
  rm -rf "$bad/pins_$name"
  mkdir -p "$bad/pins_$name"
  cp -r rtl "$bad/pins_$name/rtl"
  sed -i "$expression" "$bad/pins_$name/rtl/$file"
  if cmp -s "rtl/$file" "$bad/pins_$name/rtl/$file"; then
    echo "FAIL pins_$name: the fault was not made in $file"
    failures=$((failures + 1))
    return 1
  fi
}

# Bank 4 writes at every access, its reads included
if pin_fault sram_we4 ilv_top.sv 's/we_in   (sram_we\[4\])/we_in   (1'"'"'b1)/'; then
  expect_failure pins_sram_we4 'set 1 banks 4 to 7 write 0001 and read 1110' \
    sh tests/run_pin_checks.sh "$bad/pins_sram_we4/rtl" workload
fi

# Bank 4 writes in every cycle
if pin_fault bank_write4 ilv_top.sv 's/write_request (bank_write\[4\])/write_request (1'"'"'b1)/'; then
  expect_failure pins_bank_write4 'set 1 banks 4 to 7 write 0001' \
    sh tests/run_pin_checks.sh "$bad/pins_bank_write4/rtl" workload
fi

# Set 1 written as a whole in every cycle that the writer points at it
if pin_fault set_idle_writes ilv_bank_arbiter.sv \
     's/assign bank_write\[7:4\] = {4{write_enable \& write_set}};/assign bank_write[7:4] = {4{write_set}};/'; then
  expect_failure pins_set_idle_writes 'bank 4 took [0-9]+ writes of full sets and [0-9]+ reads, the model' \
    sh tests/run_pin_checks.sh "$bad/pins_set_idle_writes/rtl" workload
fi

# The clk_lb branch starts without waiting for clk_hb to stop
if pin_fault interlock ilv_clock_mux.sv \
     's/lb_select_stage1 <= select \&\& !hb_select_stage2;/lb_select_stage1 <= select;/'; then
  expect_failure pins_interlock 'before its select flops saw the old branch stop' \
    sh tests/run_pin_checks.sh "$bad/pins_interlock/rtl" mode_switch
fi

# The clk_hb branch never leaves its reset released
if pin_fault hb_reset ilv_clock_mux.sv \
     's/^    \.rst_out_n (hb_rst_n)$/    .rst_out_n ()/; s/^  logic hb_rst_n;$/  logic hb_rst_n;\n  assign hb_rst_n = 1'"'"'b1;/'; then
  expect_failure pins_hb_reset 'clock gave [0-9]+ edges in lane reset' \
    sh tests/run_pin_checks.sh "$bad/pins_hb_reset/rtl" reset_lanes
fi

# The clk_lb branch gate always open, with the pulse width check off so that
# the overlap is reported first
if pin_fault lb_gate_open ilv_clock_mux.sv 's/\.enable      (lb_select_stage2),/.enable      (1'"'"'b1),/'; then
  expect_failure pins_lb_gate_open 'passes clk_hb and clk_lb together' \
    env PIN_PLUSARGS=+pin_min_pulse_ns=0.0 sh tests/run_pin_checks.sh "$bad/pins_lb_gate_open/rtl" workload
fi

# The mux OR renamed, so that no monitor finds it
if pin_fault or_renamed ilv_clock_mux.sv 's/^  OR2x2_ASAP7_75t_R u_or (/  OR2x2_ASAP7_75t_R u_output_or (/'; then
  expect_failure pins_or_renamed '0 monitors on the clock mux OR of lane 0' \
    sh tests/run_pin_checks.sh "$bad/pins_or_renamed/rtl" axi
fi

# A pulse width limit above the clk_hb half period
expect_failure pins_pulse_limit 'clock (low|high) for 0.55[56] ns' \
  env PIN_PLUSARGS=+pin_min_pulse_ns=0.6 sh tests/run_pin_checks.sh rtl axi

# ============================================================================
# ECO edit
# ============================================================================
# The edit gates each counter's D on the register's inverted output. A
# synthesis record that gives one counter's value at a true output must stop
# it before anything is changed.
record=build/ilv_top/synth/registers.tsv
if have eco_polarity "$record" build/ilv_top/results/6_final.odb; then
  awk -F '\t' 'BEGIN { OFS = "\t" } $1 == "u_event_counters.frame_count[5]" { $4 = "Q"; $5 = "same" } { print }' \
    "$record" > "$bad/registers_true_output.tsv"
  rm -rf "$bad/eco_polarity"
  expect_failure eco_polarity 'FLW-0861.*frame_count\[5\] is not recorded with QN inverted' \
    make --no-print-directory "$bad/eco_polarity/results/6_1_fill.odb" DESIGN_CONFIG=flow/ilv_top_eco1/config.mk \
      BUILD="$bad/eco_polarity" ECO_RECORD="$bad/registers_true_output.tsv"
fi

# ============================================================================
# Hand-off constraints
# ============================================================================
# Every lane clock arrival 50 ps later than the sign-off run recorded. The
# lane's hand-off is made in its own folder, its constraints are written
# again from the shifted record, and its timing must then miss the sign-off
# slack.
# The lane of the hand-off is the spare base's
record=build/signoff/ilv_lane_spare

# A sign-off record of another lane layout
if have handoff_stale "$record/report.json"; then
  mkdir -p "$bad/stale_signoff/ilv_lane"
  python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
report["inputs"]["build/ilv_lane_spare/final.gds"] = "0" * 64
json.dump(report, open(sys.argv[2], "w"))' "$record/report.json" "$bad/stale_signoff/ilv_lane/report.json"
  expect_failure handoff_stale 'FAIL hand-off: ilv_lane changed since its sign-off run' \
    python3 scripts/handoff_manifest.py --current "$bad/stale_signoff" ilv_lane
fi

if have handoff_offset "$record/report.json" build/ilv_lane_spare/final.gds build/ilv_lane_spare/results/6_final.v; then
  rm -rf "$bad/handoff" "$bad/handoff_check" "$bad/handoff_signoff" "$bad/no_arrival_signoff"
  if ! make --no-print-directory handoff HANDOFF="$bad/handoff" HANDOFF_CHECK="$bad/handoff_check" \
       HANDOFF_LEVELS=ilv_lane > "$bad/handoff.log" 2>&1; then
    echo "FAIL handoff_offset: cannot make the lane's hand-off (log $bad/handoff.log)"
    failures=$((failures + 1))
  else
    mkdir -p "$bad/handoff_signoff/ilv_lane"
    ln -s "$root/$record/timing" "$bad/handoff_signoff/ilv_lane/timing"
    python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
for key in report["figures"]:
    if key.startswith("clock_arrival_"):
        report["figures"][key] += 0.050
json.dump(report, open(sys.argv[2], "w"))' "$record/report.json" "$bad/handoff_signoff/ilv_lane/report.json"
    for arrival in "$bad"/handoff_check/arrival/ilv_lane_*_??.log; do
      run=$(basename "$arrival" .log)
      set -- $(echo "$run" | tr _ ' ')
      awk '$1 == "arrival" && NF == 5 { $4 += 50; $5 += 50 } { print }' "$arrival" > "$bad/$run.arrival"
      sdc=constraints/ilv_lane_$3.sdc
      [ "$3" = shift ] && sdc=constraints/ilv_lane_spare_shift.sdc
      python3 scripts/handoff_sdc.py "$sdc" "$bad/handoff_signoff/ilv_lane" \
        "$(echo "$3" | sed 's/^f/F/')" "$4" "$bad/$run.arrival" "$bad/handoff/ilv_lane/$run.sdc" > /dev/null
    done
    expect_failure handoff_offset 'FAIL ilv_lane .*largest difference' \
      make --no-print-directory check-handoff HANDOFF="$bad/handoff" HANDOFF_CHECK="$bad/handoff_check" \
        HANDOFF_LEVELS=ilv_lane

    # Constraints that still source a file outside the hand-off
    sed 's|^source /opt/signoff/sdc.tcl|&\nsource constraints/extra.sdc|' constraints/ilv_lane_f1.sdc > "$bad/sourcing_f1.sdc"
    expect_failure handoff_source 'FAIL hand-off constraints: .*source constraints/extra.sdc' \
      python3 scripts/handoff_sdc.py "$bad/sourcing_f1.sdc" "$record" F1 SS \
        "$bad/handoff_check/arrival/ilv_lane_f1_SS.log" "$bad/sourcing_f1_SS.sdc"

    # A record without the mean clk_hb arrival
    mkdir -p "$bad/no_arrival_signoff/ilv_lane"
    ln -s "$root/$record/timing" "$bad/no_arrival_signoff/ilv_lane/timing"
    python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
del report["figures"]["clock_arrival_clk_hb_F1_SS_ns"]
json.dump(report, open(sys.argv[2], "w"))' "$record/report.json" "$bad/no_arrival_signoff/ilv_lane/report.json"
    expect_failure handoff_no_reference 'FAIL hand-off constraints: .*has no clock_arrival_clk_hb_F1_SS_ns' \
      python3 scripts/handoff_sdc.py constraints/ilv_lane_f1.sdc "$bad/no_arrival_signoff/ilv_lane" F1 SS \
        "$bad/handoff_check/arrival/ilv_lane_f1_SS.log" "$bad/no_arrival_f1_SS.sdc"
  fi
fi

# ============================================================================
# Lane boundary, hold census and port slack of the version 2 top
# ============================================================================
flat=build/checks/flat_top_v2
if have boundary "$flat/timing_shift_FF.log" "$flat/boundary_shift_FF.log"; then

  # A view that loses the hold check at a lane scan input
  grep -v '^boundary shift FF scan_in hold' "$flat/boundary_shift_FF.log" > "$bad/boundary_shift_FF.log"
  echo "boundary shift FF scan_in hold none" >> "$bad/boundary_shift_FF.log"
  expect_failure boundary_one_sided 'scan_in +hold .*timed on one side only' \
    python3 scripts/boundary_compare.py 3 tests/boundary_terms.txt "$flat/timing_shift_FF.log" -- \
      "$bad/boundary_shift_FF.log"

  # A view whose scan output hold reads 20 ps better than flat, beyond its term
  awk '$1 == "boundary" && $4 == "scan_out" && $5 == "hold" { $6 += 20 } { print }' \
    "$flat/boundary_shift_FF.log" > "$bad/boundary_shift_FF_late.log"
  expect_failure boundary_beyond_term 'scan_out +hold .*over the limit' \
    python3 scripts/boundary_compare.py 3 tests/boundary_terms.txt "$flat/timing_shift_FF.log" -- \
      "$bad/boundary_shift_FF_late.log"
fi

hold=build/checks/hold_top_v2
if have hold_census "$hold/paths_F1.txt" "$hold/names_routed.txt"; then

  # A path report cut short in the middle of a buffer's block
  head -n 200 "$hold/paths_F1.txt" > "$bad/hold_paths_cut.txt"
  expect_failure hold_census_cut 'FAIL hold census: .*incomplete' \
    python3 scripts/hold_census.py routed="$hold/names_routed.txt" routed=5 F1="$bad/hold_paths_cut.txt"
fi

if have port_slack build/signoff/ilv_top_v2/report.json; then

  # A sign-off run without its shift timing at FF
  mkdir -p "$bad/port_signoff/timing"
  rm -rf "$bad/port_signoff/timing/"*
  for mode in F1 F2 shift; do
    ln -s "$root/build/signoff/ilv_top_v2/timing/$mode" "$bad/port_signoff/timing/$mode"
  done
  rm "$bad/port_signoff/timing/shift"
  mkdir -p "$bad/port_signoff/timing/shift"
  for corner in SS TT; do
    ln -s "$root/build/signoff/ilv_top_v2/timing/shift/$corner" "$bad/port_signoff/timing/shift/$corner"
  done
  expect_failure port_slack_missing 'FAIL port slack: no .*shift/FF/sta.tsv' \
    python3 scripts/port_slack.py "$bad/port_signoff"
fi

# ============================================================================
# Spare cells
# ============================================================================
spares=build/ilv_lane_spare
if have spares $spares/final.def $spares/results/3_3_spares.tsv $spares/results/3_3_spare_clusters.tsv; then

  # One spare taken out of the lane's layout with its connections
  awk '/^COMPONENTS [0-9]+ ;$/ { print "COMPONENTS", $2 - 1, ";"; next }
       $1 == "-" && $2 == "spare_g2_nand2_1" { next }
       { gsub(/\( spare_g2_nand2_1 [A-Z0-9]+ \) ?/, ""); print }' $spares/final.def > "$bad/spare_removed.def"
  expect_failure spare_removed 'FAIL spare list: cluster g2 has [0-9]+ spares in the DEF, [0-9]+ in the cluster table' \
    make --no-print-directory check-spares DESIGN_CONFIG=flow/ilv_lane_spare/config.mk \
      SPARES_DEF="$bad/spare_removed.def" SPARES_DIR="$bad/spare_removed"

  # One spare input taken off its tie net
  sed 's/( spare_g3_and2_0 B ) \{0,1\}//' $spares/final.def > "$bad/spare_floating.def"
  expect_failure spare_floating 'FAIL spare ties: spare_g3_and2_0 input B is floating' \
    make --no-print-directory check-spares DESIGN_CONFIG=flow/ilv_lane_spare/config.mk \
      SPARES_DEF="$bad/spare_floating.def" SPARES_DIR="$bad/spare_floating"
fi

# The spare list of a placed lane in which one spare flop was sized up must
# stop the flow
if have spare_resized $spares/results/3_place.odb $spares/results/3_3_spares.tsv; then
  cat > "$bad/spare_resized.tcl" <<'SCRIPT'
read_db $::env(STAGE_DB)
set inst [[ord::get_db_block] findInst spare_g1_flop_0]
$inst swapMaster [[ord::get_db] findMaster SDFHx2_ASAP7_75t_R]
write_db $::env(OUTPUT_DB)
SCRIPT
  STAGE_DB=$spares/results/3_place.odb OUTPUT_DB="$bad/spare_resized.odb" \
    make --no-print-directory layout-session SCRIPT="$bad/spare_resized.tcl" > "$bad/spare_resized_edit.log" 2>&1
  expect_failure spare_resized 'FAIL spares: .*spare_resized.odb differs from the spares made after global placement' \
    make --no-print-directory spare-compare DESIGN_CONFIG=flow/ilv_lane_spare/config.mk \
      SPARE_COMPARE_DBS="$bad/spare_resized.odb"
fi

# A chained flop of the lane with spares left out of its chain: the next
# flop takes its scan input in place of its output
lane_spare=$spares/results/6_final.v
if have scan_spare_unchained "$lane_spare"; then
  python3 - "$lane_spare" "$bad/lane_spare_unchained.v" <<'SCRIPT'
import re
import sys
text = open(sys.argv[1]).read()
flops = list(re.finditer(r"^ *SDFHx\d_ASAP7_75t_[LR] +(\S+) +\((.*?)\);", text, re.M | re.S))
pin = lambda body, name: re.search(r"\." + name + r"\(([^)]*)\)", body)
scan_inputs = {}
for flop in flops:
    si = pin(flop.group(2), "SI")
    if si:
        scan_inputs.setdefault(si.group(1).strip(), []).append(flop)
for flop in flops:
    qn, si = pin(flop.group(2), "QN"), pin(flop.group(2), "SI")
    if flop.group(1).startswith("spare_") or not qn or not si:
        continue
    loads = scan_inputs.get(qn.group(1).strip(), [])
    if len(loads) == 1 and loads[0] is not flop:
        following = loads[0]
        body = following.group(2).replace(pin(following.group(2), "SI").group(0), ".SI(" + si.group(1) + ")")
        text = text[:following.start(2)] + body + text[following.end(2):]
        print(f"{flop.group(1)} left out of its chain")
        break
else:
    sys.exit("no chained flop found")
open(sys.argv[2], "w").write(text)
SCRIPT
  [ $? -eq 0 ] || { echo "FAIL scan_spare_unchained: no faulty netlist made"; failures=$((failures + 1)); }
  expect_failure scan_spare_unchained '^FAIL chains hold [0-9]+ flops, the netlist [0-9]+' \
    make --no-print-directory check-scan DESIGN_CONFIG=flow/ilv_lane_spare/config.mk \
      SCAN_NETLISTS="$bad/lane_spare_unchained.v" SCAN_DIR="$bad/scan_spare_unchained"
fi

# ============================================================================
# Boundary terms of the spare base
# ============================================================================
# Sized from release 1.2's causes alone, the spare top's comparison leaves
# rows that no term explains
if have boundary_terms build/checks/flat_top_spare/boundary.txt; then
  expect_failure boundary_terms_unexplained 'FAIL boundary terms: no term for shift' \
    python3 scripts/boundary_terms.py 3 build/checks/flat_top_spare/boundary.txt "a faulty input" \
      tests/boundary_terms.txt
fi

# ============================================================================
# Lane clock window of the top
# ============================================================================
# scan_clk 60 ps late at one lane's clk_core pin puts it outside the window
if have lane_window build/ilv_top_spare/results/6_final.odb build/ilv_top_spare/results/6_final.spef; then
  cat > "$bad/lane_window_late.tcl" <<'SCRIPT'
set load [get_pins u_lane2/clk_core]
set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $load 60
SCRIPT
  expect_failure lane_window_late 'FAIL lane clock window FF: 1 lanes outside' \
    make --no-print-directory check-lane-window DESIGN_CONFIG=flow/ilv_top_spare/config.mk \
      LANE_WINDOW_TCL="$root/$bad/lane_window_late.tcl" LANE_WINDOW_DIR="$bad/lane_window_late"
fi

# ============================================================================
# Spare mapping
# ============================================================================
# The base without any AND2 or AO22 of the pool, in its list and its DEF,
# cannot carry the counter gates within reach
base=build/ilv_top_spare
if have spare_mapping build/ilv_top_eco1/final.def $base/final.def $base/results/3_3_spares.tsv; then
  removed='spare_p[0-9]+_(and2|ao22)_[0-9]+'
  awk -F '\t' -v removed="^$removed\$" '$1 !~ removed' $base/results/3_3_spares.tsv > "$bad/spares_no_pool_and.tsv"
  count=$(grep -cE "^ *- $removed " $base/final.def)
  awk -v removed="^$removed\$" -v count="$count" '
       /^COMPONENTS [0-9]+ ;$/ { print "COMPONENTS", $2 - count, ";"; next }
       $1 == "-" && $2 ~ removed { next }
       { gsub(/\( spare_p[0-9]+_(and2|ao22)_[0-9]+ [A-Z0-9]+ \) ?/, ""); print }' \
    $base/final.def > "$bad/spares_no_pool_and.def"
  expect_failure spare_mapping_no_pool_and 'FAIL spare mapping: [0-9]+ of [0-9]+ pieces unmapped' \
    make --no-print-directory check-spare-mapping SPARE_MAPPING_BASE="$bad/spares_no_pool_and.def" \
      SPARE_MAPPING_LIST="$bad/spares_no_pool_and.tsv" SPARE_MAPPING_DIR="$bad/spare_mapping_no_pool_and"
fi

# ============================================================================
# Spares used by a change
# ============================================================================
# A counter register's D taken through a spare AND2 whose second input was
# left on its tie-low net, so that the register loads 0
if have spare_use_tied $base/final.def $base/results/3_3_spares.tsv $base/results/3_3_spare_clusters.tsv; then
  python3 - $base/final.def "$bad/spare_use_tied.def" <<'SCRIPT'
import re
import sys
text = open(sys.argv[1]).read()
spare = "spare_p2_and2_14"
register = re.search(r"^ *- (u_event_counters\.\S+) SDF", text, re.M).group(1)
data = f"( {register} D )"
head, nets = text.split("\nNETS ", 1)
count, nets = nets.split(" ;", 1)
nets, found = re.subn(r"\( " + spare + r" A \) ?", "", nets)
if found != 1 or nets.count(data) != 1:
    sys.exit(f"{spare} A or {register} D is not on exactly one net")
nets = nets.replace(data, f"( {spare} A )")
nets = nets.replace("\nEND NETS", f"\n    - faulty_gate ( {spare} Y ) {data} + USE SIGNAL ;\nEND NETS", 1)
open(sys.argv[2], "w").write(f"{head}\nNETS {int(count) + 1} ;{nets}")
SCRIPT
  [ $? -eq 0 ] || { echo "FAIL spare_use_tied: no faulty layout made"; failures=$((failures + 1)); }
  expect_failure spare_use_tied 'FAIL spare use: spare_p2_and2_14 input B is still on tie net [^ ]+, so its output is constant 0' \
    make --no-print-directory check-spares-meco1 SPARES_MECO1_DEF="$bad/spare_use_tied.def" \
      SPARES_MECO1_DIR="$bad/spare_use_tied"
fi

# A change that uses every AND2 and AO22 of the pool leaves the repeat's
# counter gates without spares in reach
if have spare_mapping_repeat_used build/ilv_top_eco1/final.def $base/final.def $base/results/3_3_spares.tsv; then
  python3 - $base/final.def "$bad/pool_and_used.def" <<'SCRIPT'
import re
import sys
text = open(sys.argv[1]).read()
head, nets = text.split("\nNETS ", 1)
count, nets = nets.split(" ;", 1)
taken = r"\( (spare_p\d+_(?:and2|ao22)_\d+) (A|A1) \) ?"
inputs = re.findall(taken, nets)
if not inputs:
    sys.exit("no AND2 or AO22 of the pool")
nets = re.sub(taken, "", nets)
connections = " ".join(f"( {name} {pin} )" for name, pin in inputs)
nets = nets.replace("\nEND NETS", f"\n    - faulty_use {connections} + USE SIGNAL ;\nEND NETS", 1)
open(sys.argv[2], "w").write(f"{head}\nNETS {int(count) + 1} ;{nets}")
SCRIPT
  [ $? -eq 0 ] || { echo "FAIL spare_mapping_repeat_used: no faulty layout made"; failures=$((failures + 1)); }
  expect_failure spare_mapping_repeat_used 'FAIL spare mapping: [0-9]+ of [0-9]+ pieces unmapped' \
    make --no-print-directory check-spare-mapping-repeat SPARE_REPEAT_CHANGED="$bad/pool_and_used.def" \
      SPARE_REPEAT_DIR="$bad/spare_mapping_repeat_used"
fi

# ============================================================================
# Metal-only change of version 3
# ============================================================================
meco=build/ilv_top_meco1
if have scan_meco1 $meco/results/6_final.v build/ilv_top_spare/results/6_final.v \
     build/ilv_lane_spare/results/6_final.v; then

  # The chain that takes the new flop, expected as long as in the base
  expect_failure scan_meco1_length 'FAIL chain 16 against the base: flops [0-9]+ \(expected [0-9]+\)' \
    make --no-print-directory check-scan DESIGN_CONFIG=flow/ilv_top_meco1/config.mk SCAN_CHANGES= \
      SCAN_DIR="$bad/scan_meco1_length"

  # The new flop's scan input left on its cluster's tie-low net
  python3 - $meco/results/6_final.v "$bad/meco1_si_tied.v" <<'SCRIPT'
import re
import sys
text = open(sys.argv[1]).read()
for flop in re.finditer(r"^ *SDF[HL]x\S+ +(spare_(p\d+)_\S+) +\((.*?)\);", text, re.M | re.S):
    si = re.search(r"\.SI\(([^)]*)\)", flop.group(3))
    tie = re.search(rf"\bspare_{flop.group(2)}_tielo_\d+_net\b", text)
    if si and "_tielo_" not in si.group(1) and tie:
        body = flop.group(3).replace(si.group(0), f".SI({tie.group(0)})")
        text = text[:flop.start(3)] + body + text[flop.end(3):]
        print(f"{flop.group(1)} scan input tied to {tie.group(0)}")
        break
else:
    sys.exit("no chained spare flop found")
open(sys.argv[2], "w").write(text)
SCRIPT
  [ $? -eq 0 ] || { echo "FAIL scan_meco1_si_tied: no faulty netlist made"; failures=$((failures + 1)); }
  expect_failure scan_meco1_si_tied 'FAIL scan_chains.py: spare_p[0-9]+_tielo_[0-9]+ .* on a chain' \
    make --no-print-directory check-scan DESIGN_CONFIG=flow/ilv_top_meco1/config.mk \
      SCAN_NETLISTS="$bad/meco1_si_tied.v build/ilv_lane_spare/results/6_final.v" SCAN_DIR="$bad/scan_meco1_si_tied"
fi

# A buffer cell that the base does not have
if have hold_meco1 $meco/results/6_final.v $meco/results/6_final.odb build/ilv_top_spare/results/6_final.v; then
  awk '!done && /^endmodule/ { print " BUFx2_ASAP7_75t_R hold_extra (.A(clk_core), .Y(hold_extra_net));"; done = 1 }
       { print }' $meco/results/6_final.v > "$bad/meco1_new_buffer.v"
  expect_failure hold_meco1_new_buffer 'FAIL hold buffers against the base: .*new buffer cells 1 \(hold_extra\)' \
    make --no-print-directory check-hold DESIGN_CONFIG=flow/ilv_top_meco1/config.mk HOLD_DIR="$bad/hold_meco1_new_buffer" \
      HOLD_BASE="--base base build/ilv_top_spare/results/6_final.v $bad/meco1_new_buffer.v"
fi

# Overflow on M4 in the route of the changed nets
if have congestion_meco1 $meco/logs/6_0_meco_route.log $meco/results/6_0_meco_nets.txt; then
  awk '/Final congestion report/ { table = 1 }
       table && ($1 == "M4" || $1 == "Total") { sub(/0 \/  0 \/  0$/, "2 /  0 /  2") }
       { print }' $meco/logs/6_0_meco_route.log > "$bad/meco1_route_overflow.log"
  expect_failure congestion_meco1_overflow 'FAIL congestion of the changed nets: .*M4 overflows by 2 tracks' \
    make --no-print-directory check-congestion DESIGN_CONFIG=flow/ilv_top_meco1/config.mk \
      MECO_ROUTE_LOG="$bad/meco1_route_overflow.log" CONGESTION_DIR="$bad/congestion_meco1_overflow"
fi

# CTRL.freeze_counters without its reset, and the version 2 RTL, which has
# no such bit, taken for version 3
regfile=$meco/src/rtl/ilv_regfile.sv
if have xstate_meco1 $regfile; then
  sed '/freeze_counters  <= 1.b0;/d' $regfile > "$bad/ilv_regfile_freeze.sv"
  rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
          designs/ilv_top_meco1.json | sed "s|$regfile|$bad/ilv_regfile_freeze.sv|")
  expect_failure xstate_freeze_reset_cut 'BENCH FAIL .*after the joint reset: CTRL reads' \
    make --no-print-directory check-xstate XSTATE_RTL="$rtl" XSTATE_PLUSARGS=+freeze_counters \
      XSTATE_DIR="$bad/xstate_freeze_reset_cut"
fi
expect_failure xstate_freeze_missing 'BENCH FAIL .*CTRL.freeze_counters reads 0, not 1' \
  make --no-print-directory check-xstate XSTATE_JSON=designs/ilv_top_spare.json XSTATE_PLUSARGS=+freeze_counters \
    XSTATE_DIR="$bad/xstate_freeze_missing"

# ============================================================================
# Revision B's spare and congestion checks on the spare top
# ============================================================================
# The spare top has no clusters in the routing band, so band cells lie
# beyond reach and the frame controller fix finds no spare there. Its global
# route left one gcell over capacity.
base=build/ilv_top_spare
if have revb_spares $base/final.def $base/results/3_3_spares.tsv $base/results/3_3_spare_clusters.tsv; then
  expect_failure revb_spare_reach 'FAIL spare reach by kind: [0-9]+ cells \([0-9.]+%\) lie more than 30' \
    make --no-print-directory check-spares-revb REVB_BUILD=$base REVB_CHECKS_DIR="$bad/revb_spare_reach"
  expect_failure revb_band_clusters 'FAIL band clusters: no cluster of region band' \
    make --no-print-directory check-spares-revb REVB_BUILD=$base REVB_CHECKS_DIR="$bad/revb_band_clusters"
fi

if have revb_mapping build/ilv_top_eco1/final.def $base/final.def $base/results/3_3_spares.tsv; then
  expect_failure revb_mapping_frame_fix 'FAIL frame controller fix: [0-9]+ of [0-9]+ gates unmapped' \
    make --no-print-directory check-spare-mapping-revb REVB_BUILD=$base REVB_CHECKS_DIR="$bad/revb_mapping"
fi

# Every AO22 taken before the new control bit leaves its multiplexer and
# read-back without a spare, and every AND2 and AO22 the changed ID's gates
if have revb_mapping_taken $base/final.def $base/results/3_3_spares.tsv; then
  awk -F '\t' 'NR == 1 { print "spare" } $1 ~ /^spare_[a-z0-9]+_ao22_[0-9]+$/ { print $1 }' \
    $base/results/3_3_spares.tsv > "$bad/taken_ao22.tsv"
  expect_failure revb_control_bit_no_ao22 'FAIL new control bit \(CTRL bit 3\): 2 of 7 gates unmapped' \
    python3 scripts/spare_change_mapping.py control-bit --taken "$bad/taken_ao22.tsv" \
      $base/final.def $base/results/3_3_spares.tsv
  awk -F '\t' 'NR == 1 { print "spare" } $1 ~ /^spare_[a-z0-9]+_(and2|ao22)_[0-9]+$/ { print $1 }' \
    $base/results/3_3_spares.tsv > "$bad/taken_and.tsv"
  expect_failure revb_id_no_and 'FAIL changed ID \(0x494C5603 to 0x494C5604\): 3 of 5 gates unmapped' \
    python3 scripts/spare_change_mapping.py id --taken "$bad/taken_and.tsv" \
      $base/final.def $base/results/3_3_spares.tsv
fi

if have revb_congestion $base/results/5_1_grt.odb $base/results/5_route.odb $base/logs/5_1_grt.log \
     $base/logs/5_2_route.log $base/logs/5_4_eco.log $base/reports/5_route_drc.rpt; then
  expect_failure revb_congestion 'FAIL congestion: overflow 1 tracks on 1 gcells' \
    make --no-print-directory check-congestion-revb REVB_BUILD=$base REVB_CHECKS_DIR="$bad/revb_congestion"

  # The global route read as the route after the repair
  expect_failure revb_congestion_as_is 'FAIL congestion after the hold repair: overflow 1 tracks on 1 gcells' \
    make --no-print-directory check-congestion-revb REVB_BUILD=$base REVB_ROUTE_DB=$base/results/5_1_grt.odb \
      REVB_CHECKS_DIR="$bad/revb_congestion_as_is"

  expect_failure revb_router_global_route 'FAIL router overflow, global route: the table at line [0-9]+ gives 1 tracks' \
    python3 scripts/route_reports.py overflow "router overflow, global route" $base/logs/5_1_grt.log

  # The repair's incremental global route prints no table of its own
  expect_failure revb_router_hold_repair 'FAIL router overflow, hold repair: no congestion report of the router' \
    python3 scripts/route_reports.py overflow "router overflow, hold repair" $base/logs/5_4_eco.log \
      --session FLW-0851

  # The last violation count of the detailed route set to 3
  awk '{ line[NR] = $0 } /DRT-0199/ { last = NR }
       END { for (n = 1; n <= NR; n++) { if (n == last) sub(/= [0-9]+\./, "= 3.", line[n]); print line[n] } }' \
    $base/logs/5_2_route.log > "$bad/route_violations.log"
  expect_failure revb_route_violations 'FAIL route violations, detailed route: .* ends with 3 violations' \
    python3 scripts/route_reports.py violations "route violations, detailed route" "$bad/route_violations.log"
fi

# ============================================================================
# Flat hold by class, lane clock targets and the divider on revision A
# ============================================================================
# Revision A keeps +3.3 ps of flat hold in shift at FF, from the register
# file into lane 3's configuration pins, under the +5 ps target
spare_top=build/ilv_top_spare/results
spare_signoff=build/signoff/ilv_top_spare/report.json
if have flat_hold_spare $spare_top/6_final.v $spare_top/6_final.spef $spare_top/6_final.odb "$spare_signoff"; then
  expect_failure flat_hold_spare 'FAIL flat hold by class: [0-9]+ of [0-9]+ mode and class results under \+5\.0 ps' \
    make --no-print-directory check-flat-hold DESIGN_CONFIG=flow/ilv_top_spare/config.mk \
      FLAT_HOLD_DIR="$bad/flat_hold_spare"

  # F1 alone passes the target. Its log without the lane to top line, and
  # with no path into the lanes, must not.
  log="$bad/flat_hold_spare/timing_F1_FF.log"
  if have flat_hold_class_cut "$log" "${log%.log}_hold_classes.tsv"; then
    mkdir -p "$bad/flat_hold_class_cut" "$bad/flat_hold_no_path"
    sed '/^hold_class F1 FF lane_top /d' "$log" > "$bad/flat_hold_class_cut/timing_F1_FF.log"
    sed 's/^\(hold_class F1 FF top_lane\) .*/\1 none/' "$log" > "$bad/flat_hold_no_path/timing_F1_FF.log"
    for case in flat_hold_class_cut flat_hold_no_path; do
      cp "${log%.log}_hold_classes.tsv" "$bad/$case/"
    done
    expect_failure flat_hold_class_cut 'FAIL flat hold by class: .* has no result for lane_top' \
      python3 scripts/flat_compare.py --hold-target 5 "$spare_signoff" $spare_top/6_final.odb \
        "$bad/flat_hold_class_cut/timing_F1_FF.log"
    expect_failure flat_hold_no_path 'FAIL flat hold by class: F1 FF top_lane has no path' \
      python3 scripts/flat_compare.py --hold-target 5 "$spare_signoff" $spare_top/6_final.odb \
        "$bad/flat_hold_no_path/timing_F1_FF.log"
  fi
fi

# Revision A's tree stage, on placement estimates, puts clk_core up to
# 114.7 ps after the lane clock pins at FF, against a target of 100 ps
if have lane_target_tree $spare_top/4_cts.odb; then
  expect_failure lane_target_tree_spare 'FAIL lane clock target at the tree stage FF: [0-9]+ lanes outside 25 to 100.0 ps' \
    make --no-print-directory check-lane-window-tree DESIGN_CONFIG=flow/ilv_top_spare/config.mk \
      LANE_WINDOW_TREE_DIR="$bad/lane_target_tree_spare"

  # A tree stage database cut short
  head -c 1000000 $spare_top/4_cts.odb > "$bad/cts_cut.odb"
  expect_failure lane_target_tree_cut 'FAIL lane clock target at the tree stage SS: no result' \
    make --no-print-directory check-lane-window-tree DESIGN_CONFIG=flow/ilv_top_spare/config.mk \
      LANE_WINDOW_TREE_DB="$bad/cts_cut.odb" LANE_WINDOW_TREE_DIR="$bad/lane_target_tree_cut"
fi

# Routed, revision A keeps 97.8 ps at FF. An 8 ps wire to lane 0's clk_core
# pin gives 104.8 ps, inside the lane's window of 110 ps but over the target.
if have lane_target_routed $spare_top/6_final.odb $spare_top/6_final.spef; then
  cat > "$bad/lane_target_late.tcl" <<'SCRIPT'
set load [get_pins u_lane0/clk_core]
set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $load 8
SCRIPT
  expect_failure lane_target_routed_late 'FAIL lane clock target routed FF: 1 lanes outside 25 to 100.0 ps' \
    make --no-print-directory check-lane-window-routed DESIGN_CONFIG=flow/ilv_top_spare/config.mk \
      LANE_WINDOW_TCL="$root/$bad/lane_target_late.tcl" LANE_WINDOW_ROUTED_DIR="$bad/lane_target_routed_late"
fi

# On revision A the divider hangs at the clk_core root and clk_cfg trails
# the event counters, so a trail limit of 0 ps fails
if have clock_join $spare_top/4_cts.odb $spare_top/6_final.odb $spare_top/6_final.spef; then
  expect_failure clock_join_trail 'FAIL clock join tree SS: clk_cfg trails the event counters by [0-9.]+ ps, limit 0 ps' \
    make --no-print-directory check-clock-join DESIGN_CONFIG=flow/ilv_top_spare/config.mk \
      CLOCK_JOIN_TRAIL_LIMIT=0 CLOCK_JOIN_DIR="$bad/clock_join_trail"
fi

# ============================================================================
# Speed grade 1100
# ============================================================================
# A gap run folder without its timing folders, and one whose first slack row
# is cut to three fields
gap=build/signoff/gap_1100/ilv_lane
if have gap_table "$gap/report.json" "$gap/timing/F1/SS/sta.tsv"; then
  rm -rf "$bad/gap_no_timing" "$bad/gap_row_cut"
  mkdir -p "$bad/gap_no_timing" "$bad/gap_row_cut/timing/F1/SS"
  cp "$gap/report.json" "$bad/gap_no_timing/"
  expect_failure gap_table_no_timing 'FAIL gap table: no timing/MODE/CORNER/sta.tsv' \
    python3 scripts/gap_table.py "$bad/gap_no_timing"
  awk -F '\t' '$1 == "slack" && !done { print $1 "\t" $2 "\t" $3 "\t" $4; done = 1; next } { print }' \
    "$gap/timing/F1/SS/sta.tsv" > "$bad/gap_row_cut/timing/F1/SS/sta.tsv"
  expect_failure gap_table_row_cut 'FAIL gap table: .*unparsed slack row' \
    python3 scripts/gap_table.py "$bad/gap_row_cut"
fi

# An early end of 200 ps, which revision B's lane clocks reach ahead of at FF
revb_top=build/ilv_top_revb/results
if have lane_arrival $revb_top/6_final.v $revb_top/6_final.spef build/ilv_lane_spare/results/6_final.spef; then
  expect_failure lane_arrival_window 'FAIL lane clock arrival F1 FF: [0-9]+ lanes outside 200 to 450 ps' \
    make --no-print-directory check-lane-arrival DESIGN_CONFIG=flow/ilv_top_revb/config.mk \
      LANE_ARRIVAL_WINDOW="200 450" LANE_ARRIVAL_CORNERS=FF LANE_ARRIVAL_DIR="$bad/lane_arrival_window"
fi

# The grade top's socket with clk_core at 700 ps in the F1 constraints
grade_top=build/ilv_top_1100
if have socket $grade_top/results/6_final.v $grade_top/results/6_final.spef \
     build/signoff/ilv_top_1100_socket/report.json; then
  sed 's/^\(create_clock -name clk_core -period\) 1000 /\1 700 /' constraints/ilv_top_f1.sdc > "$bad/socket_f1.sdc"
  if cmp -s constraints/ilv_top_f1.sdc "$bad/socket_f1.sdc"; then
    echo "FAIL socket_fast_core: the fault was not made in constraints/ilv_top_f1.sdc"
    failures=$((failures + 1))
  else
    expect_failure socket_fast_core '^F1 +SS +-[0-9.]+ .*FAIL$|^FAIL socket: ' \
      make --no-print-directory check-socket DESIGN_CONFIG=flow/ilv_top_1100/config.mk SOCKET_CORNERS=SS \
        SOCKET_TOP_SDCS="F1=$bad/socket_f1.sdc F2=constraints/ilv_top_f2.sdc shift=constraints/ilv_top_v2_shift.sdc" \
        SOCKET_DIR="$bad/socket_fast_core"
  fi
fi

# The grade lane's shift windows with the late end at FF moved from 110 to
# 120 ps
grade_lane=build/ilv_lane_1100
if have lane_windows $grade_lane/results/6_final.odb $grade_lane/results/6_final.spef; then
  sed 's/^set shift_windows {FF {25 110} /set shift_windows {FF {25 120} /' constraints/ilv_lane_1100_shift.sdc \
    > "$bad/lane_windows_shift.sdc"
  if cmp -s constraints/ilv_lane_1100_shift.sdc "$bad/lane_windows_shift.sdc"; then
    echo "FAIL lane_windows_late_end: the fault was not made in constraints/ilv_lane_1100_shift.sdc"
    failures=$((failures + 1))
  else
    expect_failure lane_windows_late_end 'FAIL lane shift windows FF: [0-9]+ classes below 0 ps' \
      make --no-print-directory check-lane-windows-lane DESIGN_CONFIG=flow/ilv_lane_1100/config.mk \
        LANE_WINDOWS_SDC="$bad/lane_windows_shift.sdc" LANE_WINDOWS_DIR="$bad/lane_windows_late_end" \
        -o $grade_lane/results/6_final.odb
  fi
fi

# The grade lane's logs with the router's table of the last hold repair
# session taken out
if have congestion_lane $grade_lane/logs/5_1_grt.log $grade_lane/logs/5_2_route.log $grade_lane/logs/5_4_eco.log; then
  rm -rf "$bad/lane_logs"
  mkdir -p "$bad/lane_logs"
  cp -p $grade_lane/logs/5_1_grt.log $grade_lane/logs/5_2_route.log "$bad/lane_logs/"
  awk 'NR == FNR { if (/Final congestion report/) last = FNR; next }
       FNR == last { table = 1 }
       table { if ($1 == "Total") table = 0; next }
       { print }' $grade_lane/logs/5_4_eco.log $grade_lane/logs/5_4_eco.log > "$bad/lane_logs/5_4_eco.log"
  expect_failure congestion_lane_no_table 'FAIL lane router overflow, hold repair: no congestion report of the router' \
    make --no-print-directory check-congestion-lane DESIGN_CONFIG=flow/ilv_lane_1100/config.mk \
      LANE_LOGS="$bad/lane_logs" LANE_CONGESTION_DIR="$bad/congestion_lane_no_table" -o $grade_lane/results/6_final.odb
fi

# The grade top's flat and view comparison against the spare base's terms
flat=build/checks/flat_top_1100
if have boundary_terms_grade "$flat/timing_F1_SS.log" "$flat/boundary_F1_SS.log"; then
  expect_failure boundary_terms_grade 'over the limit$|FAIL boundary timing: [0-9]+ rows over 3.0 ps' \
    python3 scripts/boundary_compare.py 3 tests/boundary_terms_spare.txt "$flat"/timing_*.log -- \
      "$flat"/boundary_*.log
fi

# Band cluster b1 of the grade top placed 6 um west, so that its centre
# stands about 32 um from b2's
if have band_spacing $grade_top/final.def $grade_top/results/3_3_spares.tsv $grade_top/results/3_3_spare_clusters.tsv; then
  awk '$1 == "-" && $2 ~ /^spare_b1_/ && match($0, /\( [0-9]+ [0-9]+ \)/) {
         split(substr($0, RSTART + 2, RLENGTH - 4), xy, " ")
         $0 = substr($0, 1, RSTART - 1) "( " (xy[1] - 6000) " " xy[2] " )" substr($0, RSTART + RLENGTH)
         moved++ }
       { print }
       END { if (!moved) exit 1 }' $grade_top/final.def > "$bad/band_b1_west.def"
  if [ $? -ne 0 ]; then
    echo "FAIL band_spacing_b1_west: no spare of cluster b1 in $grade_top/final.def"
    failures=$((failures + 1))
  else
    expect_failure band_spacing_b1_west 'FAIL band placed spacing: clusters b1 and b2 have placed centres 3[0-9.]+ um apart' \
      make --no-print-directory check-spares-revb REVB_BUILD=$grade_top REVB_CONFIG=flow/ilv_top_1100/config.mk \
        REVB_DEF="$bad/band_b1_west.def" REVB_CHECKS_DIR="$bad/band_spacing_b1_west"
  fi
fi

# The grade's sources without the grade's bench patch
rm -rf "$bad/grade_source_unpatched"
mkdir -p "$bad/grade_source_unpatched"
cp -r rtl tb "$bad/grade_source_unpatched/"
expect_failure grade_source_unpatched 'FAIL grade 1100 sources: .*/tb/ilv_tb.sv has no lane clock run arguments' \
  make --no-print-directory grade-1100-source GRADE_CONFIG= GRADE_SOURCE="$bad/grade_source_unpatched"

# The counters run at the grade's clocks, on the grade's sources with the
# frame counter's freeze gate or the counters' clear taken out
counters_fault() {
  name=$1
  expression=$2
  pattern=$3
  rm -rf "$bad/$name"
  mkdir -p "$bad/$name"
  cp -r build/ilv_top_1100/src/rtl build/ilv_top_1100/src/tb "$bad/$name/"
  sed -i "$expression" "$bad/$name/rtl/ilv_event_counters.sv"
  if cmp -s build/ilv_top_1100/src/rtl/ilv_event_counters.sv "$bad/$name/rtl/ilv_event_counters.sv"; then
    echo "FAIL $name: the fault was not made in ilv_event_counters.sv"
    failures=$((failures + 1))
    return
  fi
  expect_failure "$name" "$pattern" \
    make --no-print-directory check-counters-1100 GRADE_CONFIG= GRADE_SOURCE="$bad/$name" \
      COUNTERS_1100_DIR="$bad/${name}_run"
}

if make --no-print-directory grade-1100-source > "$bad/grade_source.log" 2>&1; then
  counters_fault counters_1100_freeze_lost 's/frame_done \& ~freeze;/frame_done;/' \
    'BENCH FAIL .*FRAME_COUNT after frame [0-9]+, freeze 1: 0x0*[1-9]'
  counters_fault counters_1100_clear_lost 's/if (!rst_n || clear) begin/if (!rst_n) begin/' \
    'BENCH FAIL .*FRAME_COUNT read with the clear in mid-frame returned [1-9]'
else
  echo "FAIL counters_1100: cannot make the grade's sources (log $bad/grade_source.log)"
  failures=$((failures + 1))
fi

# ============================================================================
# Frame pairing cases
# ============================================================================
# With the repair, its lock loss cut and its mends applied, no case fails, so the check
# that requires each case to fail without the repair must fail
expect_failure pairing_repaired '^FAIL pairing cases: every run passed' \
  make --no-print-directory check-pairing PAIRING_DIR="$bad/pairing_repaired" \
    PAIRING_PATCHES="eco/counter_clear.patch eco/freeze_counters.patch eco/frame_pairing.patch eco/lock_loss.patch eco/missed_markers.patch eco/lane_reenable.patch tests/frame_pairing_bench.patch"

# With the lock loss cut applied, case C passes, so the check that requires
# it to fail without the cut must fail
expect_failure lock_loss_mended '^FAIL lock loss cases: every run passed' \
  make --no-print-directory check-lock-loss LOCK_LOSS_DIR="$bad/lock_loss_mended" \
    LOCK_LOSS_PATCHES="eco/counter_clear.patch eco/freeze_counters.patch eco/frame_pairing.patch eco/lock_loss.patch eco/missed_markers.patch eco/lane_reenable.patch tests/frame_pairing_bench.patch"

# With the mend for missed markers applied, case D passes, so the check that
# requires it to fail without the mend must fail
expect_failure relock_mended '^FAIL relock cases: every run passed' \
  make --no-print-directory check-relock RELOCK_DIR="$bad/relock_mended" \
    RELOCK_PATCHES="eco/counter_clear.patch eco/freeze_counters.patch eco/frame_pairing.patch eco/lock_loss.patch eco/missed_markers.patch eco/lane_reenable.patch tests/frame_pairing_bench.patch"

# With the mend for a lane enabled again applied, case E passes, so the
# check that requires it to fail without the mend must fail
expect_failure reenable_mended '^FAIL re-enable cases: every run passed' \
  make --no-print-directory check-reenable REENABLE_DIR="$bad/reenable_mended" \
    REENABLE_PATCHES="eco/counter_clear.patch eco/freeze_counters.patch eco/frame_pairing.patch eco/lock_loss.patch eco/missed_markers.patch eco/lane_reenable.patch tests/frame_pairing_bench.patch"

echo "faulty inputs: $failures checks passed that must fail, or could not run"
[ "$failures" -eq 0 ]
