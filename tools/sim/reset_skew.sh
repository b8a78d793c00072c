#!/usr/bin/env bash
# Reset runs with each reset synchronizer taking its input an edge late
set -uo pipefail

: "${SKEW_WORK:?}" "${POPPY:?}" "${SIM_MODELS:?}"
SKEW_JOBS=${SKEW_JOBS:-8}
SKEW_TESTS=${SKEW_TESTS:-reset_min reset_alone profile fifo_reset ring}
SKEW_TIMEOUT=${SKEW_TIMEOUT:-300}
SKEW_RTL_FILES=${SKEW_RTL_FILES:-}
SKEW_INSTANCES=${SKEW_INSTANCES:-}
HARNESS=tb/rsp_sync_skew.sv

fail() {
  echo "CHECK reset-skew FAIL $*"
  exit 1
}

# Run at most SKEW_JOBS simulations at once
throttle() {
  while [ "$(jobs -rp | wc -l)" -ge "$SKEW_JOBS" ]; do
    wait -n
  done
}

rm -rf "$SKEW_WORK"
mkdir -p "$SKEW_WORK"

# Write the file list: the RTL, the bench of design.json and the harness
[ -z "$SKEW_RTL_FILES" ] || [ -s "$SKEW_RTL_FILES" ] || fail "no RTL file list at $SKEW_RTL_FILES"
python3 - "$SKEW_RTL_FILES" "$HARNESS" > "$SKEW_WORK/files.f" <<'EOF' || fail "no file list"
import json
import os
import sys

rtl_list, harness = sys.argv[1:]
design = json.load(open("design.json"))
if rtl_list:
    rtl = [line.strip() for line in open(rtl_list) if line.strip() and not line.startswith("//")]
else:
    rtl = design["files"]
for name in rtl + design["bench"]["files"] + [harness]:
    print(os.path.abspath(name))
EOF
while read -r file; do
  [ -s "$file" ] || fail "missing $file"
done < "$SKEW_WORK/files.f"
for file in $SIM_MODELS; do
  [ -s "$file" ] || fail "missing model $file"
done
echo "reset-skew: RTL from ${SKEW_RTL_FILES:-design.json}, file list in $SKEW_WORK/files.f"

period=$(python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk_core"))')

# Simulate one run on one thread
# $1 folder, then the plusargs
simulate() {
  local folder=$1
  shift
  mkdir -p "$folder"
  local start
  start=$(date +%s)
  # shellcheck disable=SC2086
  timeout "$SKEW_TIMEOUT" "$POPPY" sim $SIM_MODELS -f "$SKEW_WORK/files.f" --top rsp_tb -nospecify --seed 1 \
    --threads 1 --build-threads 1 --status "$folder/status" --status-ended +period_ns="$period" "$@" \
    > "$folder/sim.log" 2>&1
  echo $? > "$folder/exit"
  echo $(($(date +%s) - start)) > "$folder/seconds"
}

# List the synchronizers
echo "reset-skew: listing the reset synchronizers"
simulate "$SKEW_WORK/list" +test=reset_alone +sync_list
mapfile -t listed < <(sed -n 's/^sync-skew: instance \([^ ]*\) .*/\1/p' "$SKEW_WORK/list/sim.log")
if [ "$(cat "$SKEW_WORK/list/exit")" != 0 ] || [ "${#listed[@]}" -eq 0 ]; then
  grep -m 5 -iE 'error|fatal' "$SKEW_WORK/list/sim.log"
  fail "no reset synchronizer listed (exit $(cat "$SKEW_WORK/list/exit"), $SKEW_WORK/list/sim.log)"
fi
grep '^sync-skew: instance' "$SKEW_WORK/list/sim.log" | sed 's/^sync-skew: instance /reset-skew:   /'

# Take every listed synchronizer alone, or those named in SKEW_INSTANCES
instances=("${listed[@]}")
if [ -n "$SKEW_INSTANCES" ]; then
  instances=()
  for name in ${SKEW_INSTANCES//,/ }; do
    printf '%s\n' "${listed[@]}" | grep -qxF "$name" || fail "$name is not a reset synchronizer of this RTL"
    instances+=("$name")
  done
fi
cases=("${instances[@]}" all)
read -r -a tests <<< "$SKEW_TESTS"
[ "${#tests[@]}" -gt 0 ] || fail "no tests"
echo "reset-skew: ${#listed[@]} synchronizers listed, ${#cases[@]} cases x ${#tests[@]} tests, $SKEW_JOBS runs at a time"

# Name a run's folder after its instance
case_name() {
  echo "$1" | sed -e 's/^rsp_tb\.dut\.//' -e 's/[][]//g' -e 's/\./_/g'
}

# Judge one run and print its progress line
# A run passes when the simulator finished, the bench's last line is BENCH PASS, no
# error was printed and every synchronizer of the case took a change late.
judge() {
  local test=$1 late=$2
  local folder="$SKEW_WORK/$test/$(case_name "$late")"
  local log="$folder/sim.log" result=PASS reason="" held=0 name
  local -a expected=("$late")
  [ "$late" = all ] && expected=("${listed[@]}")
  if [ ! -s "$log" ]; then
    result=FAIL reason="no log"
  elif [ "$(cat "$folder/exit" 2>/dev/null)" = 124 ]; then
    result=FAIL reason="no result within $SKEW_TIMEOUT s"
  elif [ "$(cat "$folder/exit" 2>/dev/null)" != 0 ] || ! grep -q '^finish' "$folder/status" 2>/dev/null; then
    result=FAIL reason="simulator exit $(cat "$folder/exit" 2>/dev/null)"
  elif grep -q '^BENCH FAIL' "$log" || grep -qiE 'error|fatal' "$log"; then
    result=FAIL reason="$(grep -m 1 -iE 'error|fatal|BENCH FAIL' "$log")"
  elif [ "$(grep -v '^sync-skew:' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    result=FAIL reason="the log does not end with BENCH PASS"
  else
    for name in "${expected[@]}"; do
      if ! grep -qF "sync-skew: $name held stage1" "$log"; then
        result=FAIL reason="$name took no change late"
        break
      fi
    done
  fi
  held=$(grep -c '^sync-skew: .* held stage1' "$log" 2>/dev/null)
  echo "reset-skew: $result $test $late: ${held:-0} changes late, $(cat "$folder/seconds" 2>/dev/null) s${reason:+, $reason}"
  [ "$result" = PASS ]
}

# Run the matrix, and judge each run as it ends
start=$(date +%s)
for test in "${tests[@]}"; do
  for late in "${cases[@]}"; do
    throttle
    { simulate "$SKEW_WORK/$test/$(case_name "$late")" +test="$test" +sync_late="$late"
      judge "$test" "$late" > "$SKEW_WORK/$test/$(case_name "$late")/verdict"
      cat "$SKEW_WORK/$test/$(case_name "$late")/verdict"; } &
  done
done
wait

# Count the verdicts
runs=0
failed=()
for test in "${tests[@]}"; do
  for late in "${cases[@]}"; do
    runs=$((runs + 1))
    grep -q '^reset-skew: PASS' "$SKEW_WORK/$test/$(case_name "$late")/verdict" 2>/dev/null || failed+=("$test:$late")
  done
done
echo "reset-skew: $runs runs in $(($(date +%s) - start)) s, logs in $SKEW_WORK"
if [ "${#failed[@]}" -gt 0 ]; then
  fail "${#failed[@]} of $runs runs: ${failed[*]}"
fi
echo "CHECK reset-skew PASS ($runs runs)"
