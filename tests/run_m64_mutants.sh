#!/bin/sh
# ----------------------------------------------------------------------------
# run_m64_mutants.sh : mutants of the derivative's SRAM halves
# ----------------------------------------------------------------------------
# Usage: run_m64_mutants.sh
#
# MUTANT_SOURCE names the derivative's sources with the bench patch (rtl/
# and tb/), MUTANT_TABLE the mutants and MUTANT_BUILD the work folder.
# PIN_JOBS is passed on to the pin checks.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
source=${MUTANT_SOURCE:-build/ilv_top_m64/src}
table=${MUTANT_TABLE:-tests/m64_mutants.txt}
build=${MUTANT_BUILD:-build/checks/m64_mutants}
design=designs/ilv_top_m64.json

for file in "$table" "$design" "$source/rtl/ilv_sram_2x256x64.sv" "$source/tb/models/fakeram_256x64.sv" \
            "$source/tb/ilv_pin_monitors.sv"; do
  [ -f "$file" ] || { echo "FAIL m64 mutants: no $file"; exit 1; }
done
grep -q '^bind fakeram_256x64 ' "$source/tb/ilv_pin_monitors.sv" \
  || { echo "FAIL m64 mutants: $source/tb/ilv_pin_monitors.sv has no monitors on the halves"; exit 1; }
rm -rf "$build"
mkdir -p "$build"

# ============================================================================
# Mutated copies
# ============================================================================
# One RTL folder per mutant, and "original" unchanged. The testbench is the
# source's own, through a design description that names it. A pattern that
# is not on exactly one line of its instance stops the check.
python3 - "$table" "$source" "$build" "$design" <<'EOF' || { echo "FAIL m64 mutants: the table cannot be applied"; exit 1; }
import json, os, re, shutil, sys

table, source, build, design = sys.argv[1:5]
rows = []
for number, line in enumerate(open(table), 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = [field.strip() for field in re.split(r"\s\|(?=\s|$)", line.rstrip("\n"))]
    if len(fields) != 7 or not all(fields[:5]) or fields[5] not in ("ports", "pins", ""):
        sys.exit(f"{table}:{number}: expected name | file | instance | pattern | replacement | ports or pins | reason")
    if bool(fields[5]) == bool(fields[6]):
        sys.exit(f"{table}:{number}: a row names either the check that catches it or the reason it survives")
    rows.append(fields)

names = [row[0] for row in rows]
if len(set(names)) != len(names) or "original" in names:
    sys.exit(f"{table}: mutant names must be unique and not 'original'")

top = json.load(open(design))
prefix = os.path.dirname(os.path.dirname(top["bench"]["files"][0]))
text = json.dumps(top).replace(json.dumps(prefix + "/")[1:-1], json.dumps(source.rstrip("/") + "/")[1:-1])
open(os.path.join(build, "design.json"), "w").write(text)

status = 0
for name, file, instance, pattern, replacement, catcher, reason in [("original",) + ("",) * 6] + rows:
    folder = os.path.join(build, name)
    shutil.copytree(os.path.join(source, "rtl"), os.path.join(folder, "rtl"))
    if file:
        path = os.path.join(folder, "rtl", file)
        if not os.path.exists(path):
            print(f"{name}: no rtl/{file}")
            status = 1
            continue
        lines = open(path).read().split("\n")
        starts = [index for index, text in enumerate(lines) if re.search(rf"\b{instance}\s*\(", text)]
        if len(starts) != 1:
            print(f"{name}: instance {instance} on {len(starts)} lines of {file}, not 1")
            status = 1
            continue
        end = next((index for index in range(starts[0], len(lines)) if lines[index].strip() == ");"), len(lines))
        hits = [index for index in range(starts[0], end) if pattern in lines[index]]
        if len(hits) != 1:
            print(f"{name}: pattern on {len(hits)} lines of {instance} in {file}, not 1: {pattern}")
            status = 1
            continue
        lines[hits[0]] = lines[hits[0]].replace(pattern, replacement, 1)
        open(path, "w").write("\n".join(lines))
        open(os.path.join(folder, "line.txt"), "w").write(f"{file}:{hits[0] + 1}: {lines[hits[0]].strip()}\n")
    open(os.path.join(folder, "catcher.txt"), "w").write(catcher + "\n")
    open(os.path.join(folder, "reason.txt"), "w").write(reason + "\n")
    with open(os.path.join(build, "mutants.txt"), "a") as listing:
        listing.write(name + "\n")
sys.exit(status)
EOF

# ============================================================================
# Runs
# ============================================================================
# Every run of the design description goes through the pin checks. The
# testbench's own verdict is its BENCH PASS or BENCH FAIL line, and the pin
# checks fail a run that the testbench passes when they report a failure or
# leave out their summary. Their failure lines carry "pin checks:" after the
# time. A run without a verdict, or a bench that does not build, is a fault
# of the check, not a catch.
verdicts() {
  folder=$1
  DESIGN_JSON="$build/design.json" PIN_BUILD="$folder/pins" sh tests/run_pin_checks.sh "$folder/rtl" \
    < /dev/null > "$folder/pins.txt" 2>&1 || true
  logs=$(sed -n 's/^pin checks: .* logs in //p' "$folder/pins.txt")
  if [ -z "$logs" ]; then
    echo unbuilt
    return
  fi
  while read -r plusargs; do
    [ -n "$plusargs" ] || continue
    run=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log="$logs/$run.log"
    bench=$(grep -E '^BENCH (PASS$|FAIL [0-9]+ errors$|FAIL watchdog)' "$log" 2>/dev/null | tail -1 || true)
    if [ -z "$bench" ]; then
      echo "$run none"
    elif [ "$bench" != "BENCH PASS" ]; then
      echo "$run ports"
    elif grep -qE "^$run +FAIL " "$folder/pins.txt"; then
      echo "$run pins"
    else
      echo "$run pass"
    fi
  done < "$logs/runs.txt"
}

failures=0
start=$(date +%s)

verdicts "$build/original" > "$build/original/verdicts.txt"
if [ "$(grep -cv ' pass$' "$build/original/verdicts.txt")" -ne 0 ]; then
  grep -v ' pass$' "$build/original/verdicts.txt" | sed 's/^/  /'
  echo "FAIL m64 mutants: the unmutated design does not pass every run, see $build/original/pins.txt"
  exit 1
fi
echo "unmutated: $(wc -l < "$build/original/verdicts.txt") runs pass the testbench and the pin checks"

ports=0
pins=0
accepted=0
while read -r name; do
  [ "$name" != original ] || continue
  folder="$build/$name"
  expected=$(cat "$folder/catcher.txt")
  reason=$(cat "$folder/reason.txt")
  verdicts "$folder" > "$folder/verdicts.txt"
  logs=$(sed -n 's/^pin checks: .* logs in //p' "$folder/pins.txt")
  first_ports=$(awk '$2 == "ports" { print $1; exit }' "$folder/verdicts.txt")
  first_pins=$(awk '$2 == "pins" { print $1; exit }' "$folder/verdicts.txt")
  if grep -qx unbuilt "$folder/verdicts.txt"; then
    printf '%-22s FAIL  does not build, see %s\n' "$name" "$folder/pins.txt"
    failures=$((failures + 1))
    continue
  elif grep -q ' none$' "$folder/verdicts.txt"; then
    printf '%-22s FAIL  no verdict in %s\n' "$name" "$(awk '$2 == "none" { print $1; exit }' "$folder/verdicts.txt")"
    failures=$((failures + 1))
    continue
  fi
  if [ -n "$first_ports" ]; then
    found=ports
    run=$first_ports
  elif [ -n "$first_pins" ]; then
    found=pins
    run=$first_pins
  else
    found=
    run=
  fi
  message=
  if [ "$found" = pins ]; then
    message=$(grep -m1 -E '^BENCH FAIL [0-9.]+ ns: pin checks: ' "$logs/$run.log" | sed 's/^BENCH FAIL [0-9.]* ns: //')
  elif [ -n "$found" ]; then
    message=$(grep -E '^BENCH FAIL ([0-9.]+ ns: |watchdog)|%Error' "$logs/$run.log" | grep -m1 -v ' ns: pin checks: ' \
              | sed 's/^BENCH FAIL [0-9.]* ns: //')
  fi
  message=$(echo "$message" | cut -c1-100)
  count=$(grep -cv ' pass$' "$folder/verdicts.txt" || true)
  total=$(wc -l < "$folder/verdicts.txt")
  if [ -n "$found" ] && [ -n "$reason" ]; then
    printf '%-22s FAIL  caught in %s, but listed as a survivor (%s)\n' "$name" "$run" "$reason"
    failures=$((failures + 1))
  elif [ -n "$found" ] && [ "$found" != "$expected" ]; then
    printf '%-22s FAIL  caught by the %s in %s, listed as caught by the %s: %s\n' "$name" \
      "$(echo "$found" | sed 's/ports/testbench/; s/pins/pin checks alone/')" "$run" \
      "$(echo "$expected" | sed 's/ports/testbench/; s/pins/pin checks alone/')" "$message"
    failures=$((failures + 1))
  elif [ "$found" = ports ]; then
    printf '%-22s testbench   in %-20s %2d of %d runs fail  %s\n' "$name" "$run" "$count" "$total" "$message"
    ports=$((ports + 1))
  elif [ "$found" = pins ]; then
    printf '%-22s pin checks  in %-20s %2d of %d runs fail  %s\n' "$name" "$run" "$count" "$total" "$message"
    pins=$((pins + 1))
  elif [ -n "$reason" ]; then
    printf '%-22s survives, accepted: %s\n' "$name" "$reason"
    accepted=$((accepted + 1))
  else
    printf '%-22s FAIL  survives every run (%s)\n' "$name" "$(cat "$folder/line.txt")"
    failures=$((failures + 1))
  fi
done < "$build/mutants.txt"

echo "m64 mutants: $((ports + pins)) caught ($ports by the testbench, $pins by the pin checks alone)," \
     "$accepted accepted survivors, $failures failing, $(($(date +%s) - start)) s"
[ "$failures" -eq 0 ]
