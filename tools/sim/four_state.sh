#!/usr/bin/env bash
# Control outputs and gated clocks of rsp_top after each reset, in four states from X
set -uo pipefail

fail() {
  echo "CHECK four-state FAIL $*"
  exit 1
}

for file in $SIM_RTL "$SIM_BANK/rsp_bank.v" "$SIM_TOP/rsp_top.v"; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$SIM_WORK"

# Run the bench on one form of the design and keep its report
run_design() {
  local design=$1
  shift
  local log="$SIM_WORK/$design.log"
  echo "four-state: simulating the $design"
  timeout 600 "$POPPY" sim $SIM_MODELS "$@" tools/sim/four_state_tb.sv --top four_state_tb -nospecify \
    --threads "$SIM_THREADS" --status "$SIM_WORK/$design.status" --status-ended > "$log" 2>&1
  local result=$?
  grep '^four-state:' "$log" | sed "s/^four-state: /four-state: $design: /"
  if [ "$result" -ne 0 ] || ! grep -q '^four-state: every output known in time' "$log" \
    || ! grep -q '^four-state: every gated clock known in time' "$log"; then
    [ "$result" -eq 124 ] && echo "four-state: $design: no result within 600 s"
    grep -m 5 -iE 'error|fatal' "$log"
    return 1
  fi
}

failed=()
run_design RTL $SIM_RTL || failed+=(RTL)
echo "four-state: netlists from $(cat "$SIM_BANK/source.txt") and $(cat "$SIM_TOP/source.txt")"
run_design netlist -DGATE_LEVEL "$SIM_BANK/rsp_bank.v" "$SIM_TOP/rsp_top.v" || failed+=(netlist)

if [ "${#failed[@]}" -gt 0 ]; then
  fail "outputs or gated clocks unknown after a reset in the ${failed[*]}"
fi

# Compare the gate counts, since a netlist gate of another cell would go unwatched
gates() {
  sed -n 's/^four-state: \([0-9]*\) clock gates watched.*/\1/p' "$SIM_WORK/$1.log"
}
rtl_gates=$(gates RTL)
netlist_gates=$(gates netlist)
if [ -z "$rtl_gates" ] || [ -z "$netlist_gates" ] || [ "$netlist_gates" -lt "$rtl_gates" ]; then
  fail "the netlist watches ${netlist_gates:-no} clock gates against ${rtl_gates:-no} in the RTL"
fi
echo "CHECK four-state PASS"
