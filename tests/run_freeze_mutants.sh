#!/bin/sh
# ----------------------------------------------------------------------------
# run_freeze_mutants.sh : mutants of the counter freeze and clear logic
# ----------------------------------------------------------------------------
# Usage: run_freeze_mutants.sh HOOK
#
# HOOK runs one simulation as "HOOK FILELIST TOP PLUSARGS...". MUTANT_SOURCE
# names the version 3 sources (rtl/ and tb/), MUTANT_TABLE the mutants and
# MUTANT_BUILD the work folder.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
hook=${1:?usage: run_freeze_mutants.sh HOOK}
source=${MUTANT_SOURCE:-build/ilv_top_meco1/src}
table=${MUTANT_TABLE:-tests/freeze_mutants.txt}
build=${MUTANT_BUILD:-build/checks/freeze_mutants}
design=designs/ilv_top_meco1.json

# The runs of the top's testbench that touch CTRL and the counters, then the
# counters' own testbench, which alone reaches their limits
runs="test=freeze test=clear test=axi test=reset_core_cfg counters"

for file in "$table" "$design" "$source/rtl/ilv_regfile.sv" "$source/tb/ilv_tb.sv" tests/ilv_event_counters_tb.sv; do
  [ -f "$file" ] || { echo "FAIL freeze mutants: no $file"; exit 1; }
done
rm -rf "$build"
mkdir -p "$build"

# ============================================================================
# Mutated copies
# ============================================================================
# One folder per mutant, and "original" unchanged. A pattern that is not on
# exactly one line of its file stops the check.
python3 - "$table" "$source" "$build" "$design" <<'EOF' || { echo "FAIL freeze mutants: the table cannot be applied"; exit 1; }
import glob, json, os, re, shutil, sys

table, source, build, design = sys.argv[1:5]
rows = []
for number, line in enumerate(open(table), 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = [field.strip() for field in re.split(r"\s\|(?=\s|$)", line.rstrip("\n"))]
    if len(fields) != 5 or not all(fields[:4]):
        sys.exit(f"{table}:{number}: expected name | file | pattern | replacement | reason")
    rows.append(fields)

names = [row[0] for row in rows]
if len(set(names)) != len(names) or "original" in names:
    sys.exit(f"{table}: mutant names must be unique and not 'original'")

models = sorted(glob.glob("tb/models/*.sv"))
top = json.load(open(design))
status = 0
for name, file, pattern, replacement, reason in [("original", "", "", "", "")] + rows:
    folder = os.path.join(build, name)
    shutil.copytree(os.path.join(source, "rtl"), os.path.join(folder, "rtl"))
    shutil.copytree(os.path.join(source, "tb"), os.path.join(folder, "tb"))
    if file:
        path = os.path.join(folder, "rtl", file)
        if not os.path.exists(path):
            print(f"{name}: no rtl/{file}")
            status = 1
            continue
        lines = open(path).read().split("\n")
        hits = [index for index, text in enumerate(lines) if pattern in text]
        if len(hits) != 1:
            print(f"{name}: pattern on {len(hits)} lines of {file}, not 1: {pattern}")
            status = 1
            continue
        lines[hits[0]] = lines[hits[0]].replace(pattern, replacement, 1)
        open(path, "w").write("\n".join(lines))
        open(os.path.join(folder, "line.txt"), "w").write(f"{file}:{hits[0] + 1}: {lines[hits[0]].strip()}\n")
    open(os.path.join(folder, "reason.txt"), "w").write(reason + "\n")

    rtl = [os.path.join(folder, "rtl", os.path.basename(path)) for path in top["files"]]
    bench = [os.path.join(folder, "tb", os.path.basename(path)) for path in top["bench"]["files"]]
    open(os.path.join(folder, "bench.f"), "w").write("\n".join(models + rtl + bench) + "\n")
    counters = [os.path.join(folder, "rtl", "ilv_event_counters.sv"), "tests/ilv_event_counters_tb.sv"]
    open(os.path.join(folder, "counters.f"), "w").write("\n".join(counters) + "\n")
    with open(os.path.join(build, "mutants.txt"), "a") as listing:
        listing.write(name + "\n")
sys.exit(status)
EOF

# ============================================================================
# Runs
# ============================================================================
# A run passes when it started, its last line is BENCH PASS and no line
# reports a failure, an error or a failed assertion. A run that never
# started did not build, which is a fault of the table, not a catch.
run_one() {
  folder=$1
  run=$2
  log="$folder/$run.log"
  if [ "$run" = counters ]; then
    timeout 300 "$hook" "$folder/counters.f" ilv_event_counters_tb > "$log" 2>&1 || true
  else
    timeout 300 "$hook" "$folder/bench.f" ilv_tb "+$run" +period_ns=1 > "$log" 2>&1 || true
  fi
  if ! grep -qE '(^|\] )run [a-z_]+' "$log"; then
    echo unbuilt
  elif [ "$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -1)" = "BENCH PASS" ] &&
       ! grep -qE 'BENCH FAIL|%Error|Assertion failed|\$error' "$log"; then
    echo pass
  else
    echo fail
  fi
}

failures=0
start=$(date +%s)

for run in $runs; do
  verdict=$(run_one "$build/original" "$run")
  if [ "$verdict" != pass ]; then
    echo "FAIL freeze mutants: unmutated $run $verdict, log $build/original/$run.log"
    failures=$((failures + 1))
  fi
done
[ "$failures" -eq 0 ] || exit 1
echo "unmutated: every run passes"

caught=0
accepted=0
while read -r name; do
  [ "$name" != original ] || continue
  folder="$build/$name"
  reason=$(cat "$folder/reason.txt")
  catcher=
  for run in $runs; do
    verdict=$(run_one "$folder" "$run")
    if [ "$verdict" = unbuilt ]; then
      catcher=unbuilt
      break
    elif [ "$verdict" = fail ]; then
      catcher=$run
      break
    fi
  done
  message=$(grep -m1 -hE 'BENCH FAIL|%Error|Assertion failed|\$error' "$folder/$catcher.log" 2>/dev/null | cut -c1-110 || true)
  if [ "$catcher" = unbuilt ]; then
    printf '%-26s FAIL  does not build, log %s\n' "$name" "$folder/$run.log"
    failures=$((failures + 1))
  elif [ -n "$catcher" ] && [ -n "$reason" ]; then
    printf '%-26s FAIL  caught by %s, but listed as a survivor (%s)\n' "$name" "$catcher" "$reason"
    failures=$((failures + 1))
  elif [ -n "$catcher" ]; then
    printf '%-26s caught by %-20s %s\n' "$name" "$catcher" "$message"
    caught=$((caught + 1))
  elif [ -n "$reason" ]; then
    printf '%-26s survives, accepted: %s\n' "$name" "$reason"
    accepted=$((accepted + 1))
  else
    printf '%-26s FAIL  survives every run (%s)\n' "$name" "$(cat "$folder/line.txt")"
    failures=$((failures + 1))
  fi
done < "$build/mutants.txt"

echo "freeze mutants: $caught caught, $accepted accepted survivors, $failures failing, $(($(date +%s) - start)) s"
[ "$failures" -eq 0 ]
