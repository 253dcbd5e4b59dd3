#!/usr/bin/env bash
# Runs the threshold swaps of vt_swap.tcl, one session a step: the slew and setup step at SS, then
# one hold step for each sign-off mode and corner, fast corners first, the setup recheck at SS,
# then the write. At the top the clock pin slew step of clock_balance.tcl comes first, which undoes
# the global-route stage's clock swaps that break the slew limit at TT, and with CLOCK_BALANCE=1
# the core clock balance comes ahead of it, so that the hold steps mend what its swaps cost. Each session's log is
# logs/vt_swap_STEP.log. Stops at the first session that fails.
set -euo pipefail
pnr=$BUILD/pnr
mkdir -p "$pnr/logs" "$pnr/reports"
rm -f "$pnr/reports/vt_swaps.txt" "$pnr/reports/vt_swap_setup.txt"
steps="setup func_FF shift_FF func_TT shift_TT func_SS shift_SS recheck write"
if [ "$LEVEL" = ptf_top ]; then
  steps="clock_TT $steps"
  if [ "${CLOCK_BALANCE:-0}" = 1 ]; then
    steps="clock $steps"
  fi
fi
for step in $steps; do
  script=flow/backend/vt_swap.tcl
  case $step in clock*) script=flow/backend/clock_balance.tcl ;; esac
  SWAP_STEP=$step ${OPENROAD:-openroad} -no_init -exit $script > "$pnr/logs/vt_swap_$step.log" 2>&1 || {
    tail -n 30 "$pnr/logs/vt_swap_$step.log"
    echo "vt_swap: step $step failed"
    exit 1
  }
  grep -E "^(clock|slew|hold|setup|func|shift|recheck|threshold)" "$pnr/logs/vt_swap_$step.log" | grep -v "left at" || true
done
