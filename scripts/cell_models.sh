#!/bin/sh
# ----------------------------------------------------------------------------
# cell_models.sh : kit cell models for netlist simulation
# ----------------------------------------------------------------------------
# Usage: cell_models.sh KIT_VERILOG_DIR OUTPUT_DIR
set -eu

kit=$1
out=$2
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
    *_SEQ_*) sed -E 's/^([[:space:]]*)buf \((QN?),/\1buf #0.01 (\2,/' "$file" > "$out/$name.v" ;;
    *)       cp "$file" "$out/$name.v" ;;
  esac
  count=$((count + 1))
done
if [ "$count" -ne 5 ]; then
  echo "cell_models.sh: found $count of 5 model files in $kit" >&2
  exit 1
fi
if ! grep -q 'buf #0.01 (QN' "$out"/asap7sc7p5t_SEQ_*.v; then
  echo "cell_models.sh: no flop output found to delay" >&2
  exit 1
fi

# ============================================================================
# Low and super-low Vt copies
# ============================================================================
# The kit models only the regular flavour; the others share its function.
for flavour in L SL; do
  for file in "$out"/asap7sc7p5t_*_RVT_*[0-9].v; do
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$flavour/g" \
      "$file" > "$out/$(basename "$file" .v)_$flavour.v"
  done
done

ls "$(cd "$out" && pwd)"/*.v > "$out/cells.f"
