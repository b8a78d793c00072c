#!/usr/bin/env bash
# Idle over full-load power of the standard cells, for each level
set -uo pipefail

fail() {
  echo "CHECK idle-ratio FAIL $*"
  exit 1
}

for file in $BENCH_FILES "$SIM_BANK/rsp_bank.v" "$SIM_BANK/layout.def" "$SIM_TOP/rsp_top.v" "$SIM_TOP/layout.def" \
  $BANK_LIBS $TOP_LIBS $BANK_LEFS $TOP_LEFS "$BANK_SDC" "$TOP_SDC" "$RC_SCRIPT"; do
  [ -s "$file" ] || fail "missing $file"
done
rm -rf "$SIM_WORK"
mkdir -p "$SIM_WORK/scratch"
netlists=("$SIM_BANK/rsp_bank.v" "$SIM_TOP/rsp_top.v")
echo "idle-ratio: workload $BENCH_TOP $BENCH_ARGS from $BENCH_FILES"
echo "idle-ratio: netlists from $(cat "$SIM_BANK/source.txt") and $(cat "$SIM_TOP/source.txt")"

# Flops start from a fixed random state, as in silicon, because an unknown flop
# that reaches a clock gate's enable makes its whole branch toggle between 0 and X.
start_state="-initreg random:1"
echo "idle-ratio: flops start from a random state (${start_state#* })"

# Run the whole workload once on the netlists for its windows
echo "idle-ratio: running the workload on the netlists"
timeout 3600 "$POPPY" sim $SIM_MODELS "${netlists[@]}" $BENCH_FILES --top "$BENCH_TOP" $BENCH_ARGS -nospecify $start_state \
  --threads "$SIM_THREADS" --status "$SIM_WORK/workload.status" --status-ended > "$SIM_WORK/workload.log" 2>&1
result=$?
grep -E '^(FIGURE|BENCH)' "$SIM_WORK/workload.log" | sed 's/^/idle-ratio: workload: /'
if [ "$result" -ne 0 ] || grep -q '^BENCH FAIL' "$SIM_WORK/workload.log" || ! grep -q '^finish' "$SIM_WORK/workload.status"; then
  [ "$result" -eq 124 ] && echo "idle-ratio: the workload gave no result within 3600 s"
  grep -m 5 -E 'ERROR|error|fatal' "$SIM_WORK/workload.log"
  fail "the workload did not run to its end on the netlists (see $SIM_WORK/workload.log)"
fi

figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name {value = $3} END {if (value != "") print value}' "$SIM_WORK/workload.log"
}
load_start=$(figure load_start_ns)
load_end=$(figure load_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
for value in "$load_start" "$load_end" "$idle_start" "$idle_end"; do
  [[ "$value" =~ ^[0-9]+$ ]] || fail "the workload printed no load and idle windows"
done
if [ "$load_end" -le "$load_start" ] || [ "$idle_end" -le "$idle_start" ]; then
  fail "empty window: load $load_start to $load_end ns, idle $idle_start to $idle_end ns"
fi
if [ "$idle_start" -lt "$load_end" ] && [ "$load_start" -lt "$idle_end" ]; then
  fail "the idle window $idle_start to $idle_end ns overlaps the load window $load_start to $load_end ns"
fi
echo "idle-ratio: load window $load_start to $load_end ns, idle window $idle_start to $idle_end ns"

# Dump each window's switching activity, then count its times from the window's start.
# The simulator's dump stays off until the window opens, and the run stops at its close.
dump_window() {
  local window=$1 from=$2 to=$3
  timeout 3600 "$POPPY" sim $SIM_MODELS "${netlists[@]}" $BENCH_FILES tools/sim/activity_window.sv --top "$BENCH_TOP" \
    --top activity_window $BENCH_ARGS +window_from_ns="$from" -nospecify $start_state --threads 1 -timeout "${to}000" \
    -vcd "$SIM_WORK/$window.raw.vcd" --status "$SIM_WORK/$window.status" --status-ended > "$SIM_WORK/$window.log" 2>&1
  # A run that stops at its time limit has reached the window's close; one that finishes must end there
  local how ended
  read -r how ended < <(sed -n 2p "$SIM_WORK/$window.status")
  case "$how" in
    timeout) ;;
    finish) [[ "$ended" =~ ^[0-9]+$ ]] && [ "$ended" -ge $(((to - 1) * 1000)) ] || return 1 ;;
    *) return 1 ;;
  esac
  # Real-valued variables of the models are dropped, since the power tool cannot read them
  awk -v from="${from}000" -v to="${to}000" '
    header && $1 == "$var" && $2 == "real" { next }
    header { print; if ($1 == "$enddefinitions") header = 0; next }
    /^r/ { next }
    /^#/ { time = substr($0, 2) + 0; skip = time < from; if (!skip) print "#" (time - from); next }
    skip { next }
    $1 == "$dumpon" { print "$dumpvars"; next }
    { print }
    END { print "#" (to - from) }' header=1 "$SIM_WORK/$window.raw.vcd" > "$SIM_WORK/$window.vcd" || return 1
  rm -f "$SIM_WORK/$window.raw.vcd"
}
echo "idle-ratio: dumping the activity of both windows"
dump_window load "$load_start" "$load_end" &
load_job=$!
dump_window idle "$idle_start" "$idle_end" &
idle_job=$!
wait "$load_job"
load_result=$?
wait "$idle_job"
idle_result=$?
[ "$load_result" -eq 0 ] || fail "the load window's run did not reach $load_end ns (see $SIM_WORK/load.log)"
[ "$idle_result" -eq 0 ] || fail "the idle window's run did not reach $idle_end ns (see $SIM_WORK/idle.log)"

# Measure the power of each level's standard cells in both windows
power_level() {
  local level=$1 def=$2 spef=$3 lefs=$4 libs=$5 sdc=$6 scopes=$7
  POWER_LEVEL=$level POWER_DEF=$def POWER_SPEF=$spef POWER_LEFS="$lefs" POWER_LIBS="$libs" POWER_SDC=$sdc \
    POWER_RC=$RC_SCRIPT POWER_SCOPES="$scopes" POWER_LOAD_VCD="$SIM_WORK/load.vcd" POWER_IDLE_VCD="$SIM_WORK/idle.vcd" \
    POWER_LIMIT_PCT=$LIMIT_PCT POWER_SCRATCH="$SIM_WORK/scratch" \
    timeout 1800 "$OPENROAD" -threads "$SIM_THREADS" -no_init -no_splash -exit scripts/idle_ratio.tcl > "$SIM_WORK/$level.log" 2>&1
  local result=$?
  grep '^idle-ratio:' "$SIM_WORK/$level.log"
  if [ "$result" -ne 0 ] || ! grep -q "^idle-ratio: $level worst ratio" "$SIM_WORK/$level.log"; then
    grep -m 5 -E '^\[ERROR|^Error' "$SIM_WORK/$level.log"
    return 1
  fi
}

bank_spef=""
[ -s "$SIM_BANK/layout.spef" ] && bank_spef=$SIM_BANK/layout.spef
top_spef=""
[ -s "$SIM_TOP/layout.spef" ] && top_spef=$SIM_TOP/layout.spef
bank_scopes=""
for bank in 0 1 2 3; do
  bank_scopes+=" $BENCH_TOP/dut/g_bank[$bank].u_bank"
done
failed=()
power_level rsp_bank "$SIM_BANK/layout.def" "$bank_spef" "$BANK_LEFS" "$BANK_LIBS" "$BANK_SDC" "$bank_scopes" \
  || failed+=(rsp_bank)
power_level rsp_top "$SIM_TOP/layout.def" "$top_spef" "$TOP_LEFS" "$TOP_LIBS" "$TOP_SDC" "$BENCH_TOP/dut" \
  || failed+=(rsp_top)

# State what the figures rest on
basis() {
  local source spef parasitics
  read -r source spef < "$1/source.txt"
  parasitics="placement estimates"
  [ -n "${spef:-}" ] && parasitics="extracted parasitics"
  echo "$(basename "$source") with $parasitics"
}
echo "idle-ratio: the figures rest on $BENCH_TOP $BENCH_ARGS, the bank's $(basis "$SIM_BANK")," \
  "the top's $(basis "$SIM_TOP"), typical corner"

if [ "${#failed[@]}" -gt 0 ]; then
  fail "ratio over ${LIMIT_PCT}% or not measured in ${failed[*]}"
fi
echo "CHECK idle-ratio PASS"
