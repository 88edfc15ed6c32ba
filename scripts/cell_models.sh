#!/bin/sh
# ----------------------------------------------------------------------------
# cell_models.sh : kit cell models for netlist simulation
# ----------------------------------------------------------------------------
# Usage: cell_models.sh KIT_VERILOG_DIR OUTPUT_DIR
set -eu

kit=$1
out=$2
rm -rf "$out"
mkdir -p "$out"

# ============================================================================
# Regular Vt models
# ============================================================================
# Flop and latch outputs get 10 ps, so that a zero-delay clock tree of
# uneven depth cannot race a flop against its neighbour.
count=0
for file in "$kit"/asap7sc7p5t_*_RVT_*.v; do
  name=$(basename "$file" .v)
  case $name in
    *_SEQ_*) sed -E 's/^([[:space:]]*)buf \((QN?),/\1buf #0.01 (\2,/' "$file" > "$out/${name}_R.v" ;;
    *)       cp "$file" "$out/${name}_R.v" ;;
  esac
  count=$((count + 1))
done
if [ "$count" -ne 5 ]; then
  echo "cell_models.sh: found $count of 5 model files in $kit" >&2
  exit 1
fi
if ! grep -q 'buf #0.01 (QN' "$out"/asap7sc7p5t_SEQ_*_R.v; then
  echo "cell_models.sh: no flop output found to delay" >&2
  exit 1
fi

# Taps, fill and decap cells, which a final netlist can list
cp "$kit/empty.v" "$out/physical_R.v"

# ============================================================================
# Low and super-low Vt copies
# ============================================================================
# The kit models only the regular flavour; the others share its function.
for flavour in L SL; do
  for file in "$out"/*_R.v; do
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$flavour/g" \
      "$file" > "${file%_R.v}_$flavour.v"
  done
done

# Each kit file defines the primitives that its cells use, and they must come
# before any copy that uses them unnamed
directory=$(cd "$out" && pwd)
for flavour in R L SL; do
  ls "$directory"/*_$flavour.v
done > "$out/cells.f"
