#!/usr/bin/env bash
# RTL lockstep against release 1.2
set -uo pipefail

: "${LOCKSTEP_DIR:?}" "${LOCKSTEP_RELEASE:?}" "${LOCKSTEP_SIM:?}"
LOCKSTEP_JOBS=${LOCKSTEP_JOBS:-8}
LOCKSTEP_RTL=${LOCKSTEP_RTL:-rtl}

fail() {
  echo "CHECK rtl-lockstep FAIL $*"
  exit 1
}

# Run at most LOCKSTEP_JOBS commands at once
throttle() {
  while [ "$(jobs -rp | wc -l)" -ge "$LOCKSTEP_JOBS" ]; do
    wait -n
  done
}

rm -rf "$LOCKSTEP_DIR"
mkdir -p "$LOCKSTEP_DIR/release/source"

# Take the release's RTL and file list from git. With LOCKSTEP_BENCH, both sides take
# this checkout's RTL, and the release side takes that commit's testbench instead.
LOCKSTEP_BENCH=${LOCKSTEP_BENCH:-}
if [ -n "$LOCKSTEP_BENCH" ]; then
  git archive "$LOCKSTEP_BENCH" tb | tar -x -C "$LOCKSTEP_DIR/release/source" \
    || fail "no testbench of $LOCKSTEP_BENCH in git"
  cp design.json "$LOCKSTEP_DIR/release/source/design.json"
  mkdir -p "$LOCKSTEP_DIR/release/source/rtl"
  cp "$LOCKSTEP_RTL"/* "$LOCKSTEP_DIR/release/source/rtl/"
  echo "lockstep: testbench of $(git rev-parse --short "$LOCKSTEP_BENCH") against this checkout's, both on the RTL in $LOCKSTEP_RTL"
else
  git archive "$LOCKSTEP_RELEASE" rtl design.json | tar -x -C "$LOCKSTEP_DIR/release/source" \
    || fail "no RTL of $LOCKSTEP_RELEASE in git"
  echo "lockstep: release $(git rev-parse --short "$LOCKSTEP_RELEASE") against the RTL in $LOCKSTEP_RTL"
fi

# Write each side's file list, with the trace module
# $1 side, $2 design.json, $3 folder that holds rtl/, $4 folder that holds tb/
write_file_list() {
  python3 - "$2" "$3" "$LOCKSTEP_RTL" "$4" > "$LOCKSTEP_DIR/$1/files.f" <<'EOF'
import json
import os
import sys

design_path, root, rtl, bench_root = sys.argv[1:]
design = json.load(open(design_path))
checkout = json.load(open("design.json"))
for name in design["files"]:
    if root == "." and name.startswith("rtl/"):
        name = os.path.join(rtl, name[len("rtl/"):])
    print(os.path.abspath(os.path.join(root, name)))
for name in checkout["bench"]["files"]:
    print(os.path.abspath(os.path.join(bench_root, name)))
print(os.path.abspath("scripts/lockstep_trace.sv"))
EOF
  while read -r file; do
    [ -s "$file" ] || fail "$1: missing $file"
  done < "$LOCKSTEP_DIR/$1/files.f"
}

mkdir -p "$LOCKSTEP_DIR/checkout"
release_bench=.
[ -n "$LOCKSTEP_BENCH" ] && release_bench="$LOCKSTEP_DIR/release/source"
write_file_list release "$LOCKSTEP_DIR/release/source/design.json" "$LOCKSTEP_DIR/release/source" "$release_bench" \
  || fail "no file list of the release"
write_file_list checkout design.json . . || fail "no file list of the checkout"

# Read the sign-off bench's runs and the clk_core period from design.json
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
period=$(python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk_core"))')
[ "${#runs[@]}" -gt 0 ] || fail "no bench runs in design.json"
echo "lockstep: ${#runs[@]} runs at a clk_core period of $period ns, $LOCKSTEP_JOBS at a time"

# Name each run after its plusargs
run_name() {
  echo "$1" | sed -e 's/^+test=//' -e 's/ +/_/g' -e 's/=//g'
}

# Simulate every run on both sides
simulate() {
  local side=$1 run=$2
  shift 2
  "$LOCKSTEP_SIM" "$LOCKSTEP_DIR/$side/$run" "$LOCKSTEP_DIR/$side/files.f" "$@"
  local verdict
  verdict=$(grep -m 1 -o '^BENCH \(PASS\|FAIL\)' "$LOCKSTEP_DIR/$side/$run/sim.log" || echo "no verdict")
  echo "lockstep: $side $run: $verdict in $(cat "$LOCKSTEP_DIR/$side/$run/seconds") s"
}

for plusargs in "${runs[@]}"; do
  for side in release checkout; do
    throttle
    # shellcheck disable=SC2086
    simulate "$side" "$(run_name "$plusargs")" $plusargs +period_ns="$period" &
  done
done
wait

# Check that each run reached its end and left every trace
scopes=(rsp_top bank0 bank1 bank2 bank3)
failed=()
for plusargs in "${runs[@]}"; do
  run=$(run_name "$plusargs")
  for side in release checkout; do
    folder="$LOCKSTEP_DIR/$side/$run"
    if [ "$(cat "$folder/exit" 2>/dev/null)" != 0 ] || ! grep -q '^BENCH PASS' "$folder/sim.log" \
      || ! grep -q '^finish' "$folder/status" 2>/dev/null; then
      echo "lockstep: $side $run: did not reach its end (exit $(cat "$folder/exit" 2>/dev/null), $folder/sim.log)"
      grep -m 3 -iE 'error|fatal|watchdog' "$folder/sim.log" | sed 's/^/    /'
      failed+=("$side:$run")
    fi
    for scope in "${scopes[@]}"; do
      if [ ! -s "$folder/$scope.evcd" ]; then
        echo "lockstep: $side $run: no trace of $scope"
        failed+=("$side:$run:$scope")
      fi
    done
  done
done

# Compare every level's trace of every run
compare() {
  local run=$1 scope=$2
  python3 scripts/lockstep_compare.py --run "$run" --scope "$scope" ${LOCKSTEP_BENCH:+--prefix} \
    "$LOCKSTEP_DIR/release/$run/$scope.evcd" "$LOCKSTEP_DIR/checkout/$run/$scope.evcd" \
    > "$LOCKSTEP_DIR/checkout/$run/$scope.compare" 2>&1
  echo $? >> "$LOCKSTEP_DIR/checkout/$run/$scope.compare"
}

for plusargs in "${runs[@]}"; do
  run=$(run_name "$plusargs")
  for scope in "${scopes[@]}"; do
    throttle
    compare "$run" "$scope" &
  done
done
wait

# Report each run
printf '%-22s %-12s %-12s %s\n' run "release s" "checkout s" result
for plusargs in "${runs[@]}"; do
  run=$(run_name "$plusargs")
  result=same
  for scope in "${scopes[@]}"; do
    report="$LOCKSTEP_DIR/checkout/$run/$scope.compare"
    if [ "$(tail -1 "$report" 2>/dev/null)" != 0 ]; then
      result=different
      head -n -1 "$report" | sed 's/^/  /'
      failed+=("$run:$scope")
    elif [ "$result" = same ] && grep -q 'more after its end' "$report"; then
      result="same, then longer"
    fi
  done
  printf '%-22s %-12s %-12s %s\n' "$run" "$(cat "$LOCKSTEP_DIR/release/$run/seconds" 2>/dev/null)" \
    "$(cat "$LOCKSTEP_DIR/checkout/$run/seconds" 2>/dev/null)" "$result"
done

if [ "${#failed[@]}" -gt 0 ]; then
  fail "${#failed[@]} failures: ${failed[*]}"
fi
echo "CHECK rtl-lockstep PASS"
