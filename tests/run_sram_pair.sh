#!/bin/sh
# ----------------------------------------------------------------------------
# run_sram_pair.sh : bank wrapper bench cases and their verdicts
# ----------------------------------------------------------------------------
# Usage: run_sram_pair.sh prepare SOURCE_DIR BUILD_DIR
#        run_sram_pair.sh judge BUILD_DIR
#
# The caller simulates each case that prepare lists in BUILD_DIR/cases.txt,
# from CASE/files.f with top ilv_sram_pair_tb, into CASE/sim.log and its
# exit status into CASE/status, before judge reads them.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "FAIL sram pair: $*"
  exit 1
}

# ============================================================================
# Cases
# ============================================================================
# Faulty copies of the two-half wrapper: name, instance, text on exactly one
# line of that instance, its replacement. A fault on both halves' ports at
# once, such as both data halves swapped on write and read, would be the
# same memory, so each fault is on one side or one half only.
faults() {
  cat <<'EOF'
read_halves_swapped     | u_ram_low  | .rd_out  (rd_out[63:0])   | .rd_out  (rd_out[127:64])
read_halves_swapped     | u_ram_high | .rd_out  (rd_out[127:64]) | .rd_out  (rd_out[63:0])
write_halves_swapped    | u_ram_low  | .wd_in   (wd_in[63:0])    | .wd_in   (wd_in[127:64])
write_halves_swapped    | u_ram_high | .wd_in   (wd_in[127:64])  | .wd_in   (wd_in[63:0])
low_we_stuck_0          | u_ram_low  | .we_in   (we_in)          | .we_in   (1'b0)
high_we_stuck_1         | u_ram_high | .we_in   (we_in)          | .we_in   (1'b1)
low_ce_stuck_1          | u_ram_low  | .ce_in   (ce_in)          | .ce_in   (1'b1)
high_ce_stuck_0         | u_ram_high | .ce_in   (ce_in)          | .ce_in   (1'b0)
low_addr_bit0_stuck_0   | u_ram_low  | .addr_in (addr_in)        | .addr_in ({addr_in[7:1], 1'b0})
high_addr_bit7_stuck_1  | u_ram_high | .addr_in (addr_in)        | .addr_in ({1'b1, addr_in[6:0]})
high_data_bit64_stuck_0 | u_ram_high | .wd_in   (wd_in[127:64])  | .wd_in   ({wd_in[127:65], 1'b0})
EOF
}

# SOURCE_DIR is the derivative's patched copy of rtl/ and tb/. The 256x64
# model is PAIR_MODEL_64 where given, else the copy's own, else the one in
# PAIR_BENCH_PATCH (tests/m64_bench.patch) applied to a further copy.
prepare() {
  source_dir=$(realpath "$1")
  build=$2
  wrapper=$source_dir/rtl/ilv_sram_2x256x64.sv
  released=$root/rtl/ilv_sram_256x128.sv
  for file in "$wrapper" "$released" tests/ilv_sram_pair_tb.sv; do
    [ -f "$file" ] || fail "no $file"
  done
  rm -rf "$build"
  mkdir -p "$build"

  # The testbench's models
  models=$source_dir/tb/models
  patch_file=${PAIR_BENCH_PATCH:-tests/m64_bench.patch}
  if [ -n "${PAIR_MODEL_64:-}" ]; then
    model_64=$(realpath "$PAIR_MODEL_64")
  elif [ -f "$models/fakeram_256x64.sv" ]; then
    model_64=$models/fakeram_256x64.sv
  elif [ -f "$patch_file" ]; then
    mkdir -p "$build/source"
    cp -r "$source_dir/rtl" "$source_dir/tb" "$build/source/"
    (cd "$build/source" && patch -p1 --no-backup-if-mismatch -s < "$root/$patch_file") \
      || fail "$patch_file does not apply to a copy of $source_dir"
    models=$(realpath "$build/source/tb/models")
    model_64=$models/fakeram_256x64.sv
  else
    fail "no 256x64 model: none in $models, no $patch_file and no PAIR_MODEL_64"
  fi
  model_128=$models/fakeram_256x128.sv
  for file in "$model_64" "$model_128"; do
    [ -f "$file" ] || fail "no model $file"
  done
  grep -q '^module fakeram_256x64 ' "$model_64" || fail "$model_64 holds no module fakeram_256x64"
  printf '%s\n%s\n' "$model_128" "$model_64" > "$build/models.txt"

  # One folder per case, the wrapper as patched first
  faults > "$build/faults.txt"
  python3 - "$wrapper" "$build" <<'EOF' || fail "the faulty copies cannot be made"
import os, sys
wrapper, build = sys.argv[1:3]
text = open(wrapper).read().split("\n")
cases = {"original": []}
for line in open(os.path.join(build, "faults.txt")):
    name, instance, pattern, replacement = [field.strip() for field in line.split("|")]
    cases.setdefault(name, []).append((instance, pattern, replacement))

status = 0
for name, edits in cases.items():
    lines = list(text)
    for instance, pattern, replacement in edits:
        start = [index for index, line in enumerate(lines) if line.strip().startswith("fakeram_256x64 " + instance)]
        if len(start) != 1:
            print(f"{name}: instance {instance} found {len(start)} times")
            status = 1
            continue
        end = next(index for index in range(start[0], len(lines)) if lines[index].strip() == ");")
        hits = [index for index in range(start[0], end) if pattern in lines[index]]
        if len(hits) != 1:
            print(f"{name}: '{pattern}' on {len(hits)} lines of {instance}, not 1")
            status = 1
            continue
        lines[hits[0]] = lines[hits[0]].replace(pattern, replacement, 1)
    folder = os.path.join(build, name)
    os.makedirs(folder)
    open(os.path.join(folder, "ilv_sram_2x256x64.sv"), "w").write("\n".join(lines))
    changed = [f"{index + 1}: {new.strip().rstrip(',')}" for index, (old, new) in enumerate(zip(text, lines)) if old != new]
    open(os.path.join(folder, "changed.txt"), "w").write("".join(line + "\n" for line in changed))
    if name != "original" and not changed:
        print(f"{name}: nothing changed")
        status = 1
open(os.path.join(build, "cases.txt"), "w").write("\n".join(cases) + "\n")
sys.exit(status)
EOF

  for name in $(cat "$build/cases.txt"); do
    folder=$(realpath "$build/$name")
    printf '%s\n' "$model_128" "$model_64" "$released" "$folder/ilv_sram_2x256x64.sv" \
      "$root/tests/ilv_sram_pair_tb.sv" > "$folder/files.f"
  done
  echo "sram pair: $(wc -l < "$build/cases.txt") cases in $build, models $model_128 and $model_64"
}

# ============================================================================
# Verdicts
# ============================================================================
# A run passes on exit 0 with BENCH PASS as its last line and a summary of
# 256 addresses and 0 mismatches. A faulty copy must fail on compares, with
# its summary written, so a copy that fails to build or crashes is no catch.
judge() {
  build=$1
  [ -f "$build/cases.txt" ] || fail "no cases in $build"
  failures=0
  caught=0
  faulty=0
  for name in $(cat "$build/cases.txt"); do
    folder=$build/$name
    log=$folder/sim.log
    status=$(cat "$folder/status" 2>/dev/null || echo none)
    summary=$(grep -m1 '^sram pair: ' "$log" 2>/dev/null | sed 's/^sram pair: //' || true)
    last=$(grep -v '^[[:space:]]*$' "$log" 2>/dev/null | tail -1 || true)
    mismatches=$(echo "$summary" | sed -n 's/.*, \([0-9][0-9]*\) mismatches$/\1/p')
    if [ "$name" = original ]; then
      if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] && echo "$summary" | grep -q ', 256 addresses, ' &&
         [ "$mismatches" = 0 ] && ! grep -q 'BENCH FAIL' "$log"; then
        echo "PASS sram pair, two-half wrapper as patched: $summary"
      else
        echo "FAIL sram pair, two-half wrapper as patched: exit $status, last line '$last', log $log"
        grep -m5 'BENCH FAIL' "$log" 2>/dev/null | sed 's/^/    /' || true
        failures=$((failures + 1))
      fi
      continue
    fi
    faulty=$((faulty + 1))
    change=$(awk '{ printf "%s%s", (NR > 1 ? ", line " : ""), $0 }' "$folder/changed.txt")
    if [ -n "$summary" ] && [ "${mismatches:-0}" -gt 0 ] && echo "$last" | grep -q '^BENCH FAIL'; then
      caught=$((caught + 1))
      echo "PASS sram pair, faulty copy $name fails as it must: $mismatches mismatches (line $change)"
      grep -m1 'BENCH FAIL' "$log" | sed 's/^/    /'
    else
      echo "FAIL sram pair, faulty copy $name not caught: exit $status, last line '$last', log $log (line $change)"
      failures=$((failures + 1))
    fi
  done
  echo "sram pair: $caught of $faulty faulty copies caught, $failures failures"
  test "$failures" -eq 0
}

case ${1:-} in
  prepare) [ $# -eq 3 ] || fail "usage: run_sram_pair.sh prepare SOURCE_DIR BUILD_DIR"; prepare "$2" "$3" ;;
  judge)   [ $# -eq 2 ] || fail "usage: run_sram_pair.sh judge BUILD_DIR"; judge "$2" ;;
  *)       fail "usage: run_sram_pair.sh prepare SOURCE_DIR BUILD_DIR | judge BUILD_DIR" ;;
esac
