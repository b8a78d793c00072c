#!/usr/bin/env bash
# Scan shift through every chain of the bank and the top
set -uo pipefail

fail() {
  echo "CHECK scan-shift FAIL $*"
  exit 1
}

for file in "$SIM_BANK/rsp_bank.v" "$SIM_BANK/chains.txt" "$SIM_TOP/rsp_top.v" "$SIM_TOP/chains.txt" \
  "$SIM_TOP/scan_chains.txt"; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$SIM_WORK"
echo "scan-shift: bank from $(cat "$SIM_BANK/source.txt")"
echo "scan-shift: top from $(cat "$SIM_TOP/source.txt")"

# Read the bank's chains. A lockup latch holds its bit for half a cycle, so a
# chain's length in cycles is its flop count.
declare -A bank_flops bank_inverted
bank_args=()
chains=0
while read -r chain flops latches inverted through; do
  [[ "$chain" =~ ^[0-9]+$ && "$flops" =~ ^[0-9]+$ ]] || fail "unreadable line in $SIM_BANK/chains.txt"
  bank_flops[$chain]=$flops
  bank_inverted[$chain]=$inverted
  bank_args+=("+length$chain=$flops" "+inverted$chain=$inverted")
  echo "scan-shift: rsp_bank chain $chain: $flops flops, $latches lockup latches, $flops cycles"
  chains=$((chains + 1))
done < "$SIM_BANK/chains.txt"
[ "$chains" -eq 4 ] || fail "rsp_bank has $chains chains, not 4"

# Read the top's chains, each of which must pass through bank b's chain i and match the flow's record
top_args=()
chains=0
while read -r chain flops latches inverted through; do
  [[ "$chain" =~ ^[0-9]+$ && "$flops" =~ ^[0-9]+$ ]] || fail "unreadable line in $SIM_TOP/chains.txt"
  bank=$((chain / 4))
  index=$((chain % 4))
  pattern="^g_bank\\\\?\\[$bank\\\\?\\]\\.u_bank:$index:[0-9]+\$"
  [[ "$through" =~ $pattern ]] || fail "top chain $chain runs through '$through', not bank $bank chain $index"
  recorded=$(awk -v chain="$chain" '$1 == chain' "$SIM_TOP/scan_chains.txt" | wc -l)
  [ "$recorded" -eq $((flops + latches + 1)) ] \
    || fail "top chain $chain has $((flops + latches + 1)) elements in the netlist and $recorded in the flow's record"
  length=$((flops + bank_flops[$index]))
  top_args+=("+length$chain=$length" "+inverted$chain=$(((inverted + bank_inverted[$index]) % 2))")
  echo "scan-shift: rsp_top chain $chain: $flops top flops, $latches lockup latches, bank $bank chain $index, $length cycles"
  chains=$((chains + 1))
done < "$SIM_TOP/chains.txt"
[ "$chains" -eq 16 ] || fail "rsp_top has $chains chains, not 16"

# Shift each level's chains from their netlists with the kit's cell models
run_level() {
  local level=$1 chain_count=$2
  shift 2
  local log="$SIM_WORK/$level.log"
  echo "scan-shift: simulating $level"
  timeout 900 "$POPPY" sim $SIM_MODELS "$@" tools/sim/scan_shift_tb.sv --top scan_shift_tb -G CHAINS="$chain_count" \
    -nospecify --threads "$SIM_THREADS" --status "$SIM_WORK/$level.status" --status-ended > "$log" 2>&1
  local result=$?
  grep '^scan-shift:' "$log" | sed "s/^scan-shift: /scan-shift: $level /"
  if [ "$result" -ne 0 ] || ! grep -q '^scan-shift: every chain passed' "$log"; then
    [ "$result" -eq 124 ] && echo "scan-shift: $level: no result within 900 s"
    grep -m 5 -iE 'error|fatal' "$log"
    return 1
  fi
}

failed=()
run_level rsp_bank 4 "$SIM_BANK/rsp_bank.v" "${bank_args[@]}" || failed+=(rsp_bank)
run_level rsp_top 16 "$SIM_BANK/rsp_bank.v" "$SIM_TOP/rsp_top.v" "${top_args[@]}" || failed+=(rsp_top)

if [ "${#failed[@]}" -gt 0 ]; then
  fail "chains broken in ${failed[*]}"
fi
echo "CHECK scan-shift PASS"
