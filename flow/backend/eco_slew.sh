#!/usr/bin/env bash
# Runs the slew ECO of eco_slew.tcl in passes. Each pass repairs the slew that the extraction of
# the database before it reads, and routes every net again; the next pass extracts that route.
# A pass that finds nothing to repair ends the loop. After SLEW_PASSES repair passes, a last
# session only counts what is left ("violations left" in its log), and sign-off reads the rest.
# Each session's log is logs/5_3_slew_PASS.log, each extraction's logs/extract_5_3_slew_PASS.log,
# and the last pass's database is copied to 5_3_slew.odb.
set -euo pipefail
pnr=$BUILD/pnr
passes=${SLEW_PASSES:-3}
input=5_3_eco
openroad=${OPENROAD:-openroad}
for pass in $(seq 1 $((passes + 1))); do
  output=5_3_slew_$pass
  repair=1
  if [ "$pass" -gt "$passes" ]; then
    repair=0
  fi
  if [ "$pass" -gt 1 ]; then
    EXTRACT_INPUT=$input $openroad -no_init -exit flow/backend/extract.tcl > "$pnr/logs/extract_$input.log" 2>&1 || {
      tail -n 30 "$pnr/logs/extract_$input.log"
      echo "eco_slew: extraction of $input failed"
      exit 1
    }
  fi
  SLEW_INPUT=$input SLEW_OUTPUT=$output SLEW_REPAIR=$repair $openroad -no_init -exit flow/backend/eco_slew.tcl \
    > "$pnr/logs/5_3_slew_$pass.log" 2>&1 || {
    tail -n 30 "$pnr/logs/5_3_slew_$pass.log"
    echo "eco_slew: pass $pass failed"
    exit 1
  }
  echo "pass $pass:"
  grep -E "^(slew eco|signal wire rc|func mode)" "$pnr/logs/5_3_slew_$pass.log" || true
  input=$output
  if grep -q "^slew eco: nothing to repair" "$pnr/logs/5_3_slew_$pass.log"; then
    break
  fi
done
cp "$pnr/$output.odb" "$pnr/5_3_slew.odb"
