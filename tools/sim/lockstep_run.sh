#!/usr/bin/env bash
# One bench run with the port trace
# Arguments: output folder, file list, then the run's plusargs.
set -uo pipefail

out=$1
file_list=$2
shift 2

# Start from an empty folder, so that a trace left by an earlier run never counts
rm -rf "$out"
mkdir -p "$out"

# Simulate on one thread. The bench's seed is its own +seed plusarg, and the
# simulator's seed is held at 1 as in the sign-off bench.
start=$(date +%s)
timeout "${LOCKSTEP_TIMEOUT:-1200}" "$POPPY" sim $SIM_MODELS -f "$file_list" \
  --top rsp_tb --top rsp_lockstep_trace -nospecify --seed 1 --threads 1 --build-threads 1 \
  --status "$out/status" --status-ended +trace_dir="$out" "$@" > "$out/sim.log" 2>&1
echo $? > "$out/exit"
echo $(($(date +%s) - start)) > "$out/seconds"
