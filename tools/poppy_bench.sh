#!/bin/sh
# ----------------------------------------------------------------------------
# poppy_bench.sh : testbench run hook for the simulator
# ----------------------------------------------------------------------------
# Called by tests/run_bench.sh as "HOOK FILELIST TOP PLUSARGS..."
list=$1
top=$2
shift 2
exec poppy sim --timescale 1ns/1ps --threads 4 -f "$list" --top "$top" "$@"
