#!/usr/bin/env bash
# ECO 2 lockstep: release 1.4's RTL against the patched RTL, both under the patched testbench
set -uo pipefail

: "${LOCKSTEP_DIR:?}" "${LOCKSTEP_RELEASE:?}" "${LOCKSTEP_SIM:?}" "${LOCKSTEP_DESIGN:?}"
LOCKSTEP_JOBS=${LOCKSTEP_JOBS:-8}
# A run list to take in place of the design's (while working); the check needs all twelve
LOCKSTEP_RUNS=${LOCKSTEP_RUNS:-}
# The release side fails the bench's new checks, so neither side stops at the bench's error limit
ERROR_LIMIT=+error_limit=1000000

fail() {
  echo "CHECK eco2-lockstep FAIL $*"
  exit 1
}

throttle() {
  while [ "$(jobs -rp | wc -l)" -ge "$LOCKSTEP_JOBS" ]; do
    wait -n
  done
}

rm -rf "$LOCKSTEP_DIR"
mkdir -p "$LOCKSTEP_DIR/release/source" "$LOCKSTEP_DIR/eco"

# Release 1.4's RTL from git, which must be the checkout's frozen rtl/
git archive "$LOCKSTEP_RELEASE" rtl | tar -x -C "$LOCKSTEP_DIR/release/source" \
  || fail "no RTL of $LOCKSTEP_RELEASE in git"
if diff -r -q "$LOCKSTEP_DIR/release/source/rtl" rtl > /dev/null; then
  echo "lockstep: release $(git rev-parse --short "$LOCKSTEP_RELEASE") RTL, equal to this checkout's rtl/, against the patched RTL of $LOCKSTEP_DESIGN"
else
  fail "the RTL of $LOCKSTEP_RELEASE differs from this checkout's rtl/, which the ECO keeps frozen"
fi

# Each side's file list: the design's RTL (the release side's from the release), the
# patched testbench on both sides, and the trace module
# $1 side, $2 folder that replaces the patched copy's rtl/, or nothing
write_file_list() {
  python3 - "$LOCKSTEP_DESIGN" "${2:-}" > "$LOCKSTEP_DIR/$1/files.f" <<'EOF'
import json
import os
import sys

design_path, release_rtl = sys.argv[1:]
design = json.load(open(design_path))
for name in design["files"]:
    if release_rtl:
        name = os.path.join(release_rtl, os.path.basename(name))
    print(os.path.abspath(name))
for name in design["bench"]["files"]:
    print(os.path.abspath(name))
print(os.path.abspath("scripts/lockstep_trace.sv"))
EOF
  while read -r file; do
    [ -s "$file" ] || fail "$1: missing $file"
  done < "$LOCKSTEP_DIR/$1/files.f"
}

write_file_list release "$LOCKSTEP_DIR/release/source/rtl" || fail "no file list of the release"
write_file_list eco || fail "no file list of the patched RTL"
grep -q 'build/eco2/src/tb/rsp_tb.sv$' "$LOCKSTEP_DIR/release/files.f" || fail "the release side does not take the patched testbench"

if [ -n "$LOCKSTEP_RUNS" ]; then
  mapfile -t runs < <(echo "$LOCKSTEP_RUNS" | tr ',' '\n')
else
  mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$LOCKSTEP_DESIGN")
fi
period=$(python3 -c 'import json, sys; print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk_core"))' "$LOCKSTEP_DESIGN")
[ "${#runs[@]}" -gt 0 ] || fail "no bench runs"
echo "lockstep: ${#runs[@]} runs at a clk_core period of $period ns, $LOCKSTEP_JOBS at a time"

run_name() {
  echo "$1" | sed -e 's/^+test=//' -e 's/ +/_/g' -e 's/=//g'
}

simulate() {
  local side=$1 run=$2
  shift 2
  "$LOCKSTEP_SIM" "$LOCKSTEP_DIR/$side/$run" "$LOCKSTEP_DIR/$side/files.f" "$@"
  local verdict
  verdict=$(grep -m 1 -o '^BENCH \(PASS\|FAIL\)' "$LOCKSTEP_DIR/$side/$run/sim.log" || echo "no verdict")
  echo "lockstep: $side $run: $verdict in $(cat "$LOCKSTEP_DIR/$side/$run/seconds") s"
}

for plusargs in "${runs[@]}"; do
  for side in release eco; do
    throttle
    # shellcheck disable=SC2086
    simulate "$side" "$(run_name "$plusargs")" $plusargs $ERROR_LIMIT +period_ns="$period" &
  done
done
wait

# The patched RTL must pass every run. The release must reach the end of each run, and
# may fail only the ring's checks, which the change of release 1.4.1 moves.
ring_error='ERROR at [0-9.]* ns: (ring (read|write) of hop|ring answer of status|write to hop|the reset sweep)'
scopes=(rsp_top bank0 bank1 bank2 bank3)
failed=()
for plusargs in "${runs[@]}"; do
  run=$(run_name "$plusargs")
  for side in release eco; do
    folder="$LOCKSTEP_DIR/$side/$run"
    if ! grep -q '^finish' "$folder/status" 2>/dev/null || ! grep -q '^BENCH \(PASS\|FAIL\)' "$folder/sim.log"; then
      echo "lockstep: $side $run: did not reach its end (exit $(cat "$folder/exit" 2>/dev/null), $folder/sim.log)"
      failed+=("$side:$run")
    elif [ "$side" = eco ] && { [ "$(cat "$folder/exit")" != 0 ] || ! grep -q '^BENCH PASS' "$folder/sim.log"; }; then
      echo "lockstep: eco $run: the patched RTL fails the run"
      grep -m 3 '^ERROR' "$folder/sim.log" | sed 's/^/    /'
      failed+=("eco:$run")
    elif [ "$side" = release ] && grep '^ERROR' "$folder/sim.log" | grep -qvE "$ring_error"; then
      echo "lockstep: release $run: an error outside the ring's checks"
      grep '^ERROR' "$folder/sim.log" | grep -vE "$ring_error" | head -3 | sed 's/^/    /'
      failed+=("release:$run")
    fi
    for scope in "${scopes[@]}"; do
      if [ ! -s "$folder/$scope.evcd" ]; then
        echo "lockstep: $side $run: no trace of $scope"
        failed+=("$side:$run:$scope")
      fi
    done
  done
done

for plusargs in "${runs[@]}"; do
  run=$(run_name "$plusargs")
  throttle
  {
    python3 scripts/eco2_lockstep_compare.py --run "$run" "$LOCKSTEP_DIR/release/$run" "$LOCKSTEP_DIR/eco/$run" \
      > "$LOCKSTEP_DIR/eco/$run/compare" 2>&1
    echo $? >> "$LOCKSTEP_DIR/eco/$run/compare"
  } &
done
wait

printf '%-22s %-10s %-10s %-15s %-16s %s\n' run "release s" "eco s" "release errors" "answers changed" result
for plusargs in "${runs[@]}"; do
  run=$(run_name "$plusargs")
  report="$LOCKSTEP_DIR/eco/$run/compare"
  result=same
  if [ "$(tail -1 "$report" 2>/dev/null)" != 0 ]; then
    result=different
    head -n -1 "$report" | grep -v ': same at all' | sed 's/^/  /'
    failed+=("$run")
  fi
  answers=$(sed -n 's/.*: \([0-9]*\) answers differ at ring_out.*/\1/p' "$report" 2>/dev/null)
  printf '%-22s %-10s %-10s %-15s %-16s %s\n' "$run" "$(cat "$LOCKSTEP_DIR/release/$run/seconds" 2>/dev/null)" \
    "$(cat "$LOCKSTEP_DIR/eco/$run/seconds" 2>/dev/null)" "$(grep -c '^ERROR' "$LOCKSTEP_DIR/release/$run/sim.log" 2>/dev/null)" \
    "${answers:-?}" "$result"
done

if [ "${#failed[@]}" -gt 0 ]; then
  fail "${#failed[@]} failures: ${failed[*]}"
fi
echo "CHECK eco2-lockstep PASS"
