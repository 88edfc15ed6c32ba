#!/bin/sh
# ----------------------------------------------------------------------------
# bench_result.sh : verdict and figures of one testbench run
# ----------------------------------------------------------------------------
# Usage: bench_result.sh NAME LOG EXIT_STATUS [FIGURE_PATTERN]
set -u

name=$1
log=$2
status=$3
pattern=${4:-}

if [ ! -s "$log" ]; then
  echo "FAIL $name: no log $log"
  exit 1
fi

# A run passes on exit 0 with BENCH PASS as its last line and no failure,
# error or failed assertion anywhere in the log.
last=$(grep -v '^[[:space:]]*$' "$log" | tail -1)
verdict=PASS
reason=
if [ "$status" -ne 0 ]; then
  verdict=FAIL
  reason="exit status $status"
elif [ "$last" != "BENCH PASS" ]; then
  verdict=FAIL
  reason="last line: $last"
elif grep -qiE 'BENCH FAIL|\berror\b|assertion' "$log"; then
  verdict=FAIL
  reason=$(grep -m1 -iE 'BENCH FAIL|\berror\b|assertion' "$log")
fi

# Mux switch runs are summed up by their worst switch
switches=$(awk '/^switch to / { count++; if ($7 > old) old = $7; if ($10 > new) new = $10 }
                END { if (count) printf "%d switches, at most %d old and %d new cycles", count, old, new }' "$log")

echo "$verdict $name${reason:+: $reason}${switches:+: $switches}"
if [ "$verdict" = FAIL ]; then
  grep -m3 'BENCH FAIL' "$log" | sed 's/^/    /'
fi
if [ -n "$pattern" ]; then
  grep -E "$pattern" "$log" | sed 's/^/    /'
fi
[ "$verdict" = PASS ]
