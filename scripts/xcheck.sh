#!/bin/bash
set -u
cd "$(dirname "$0")/.."

CELLS="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
OUT=build/tb/xcheck
mkdir -p "$OUT"

# TOOLS AND SOURCES
for tool in iverilog vvp python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "XCHECK FAIL: $tool is not installed"
    exit 1
  fi
done
if [ ! -d "$CELLS" ]; then
  echo "XCHECK FAIL: no cell models in $CELLS"
  exit 1
fi
RTL=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1

# The kit's models come in as libraries, so only the cells that the RTL uses are compiled.
LIBRARIES=()
for model in "$CELLS"/asap7sc7p5t_*.v; do
  LIBRARIES+=(-l "$model")
done

# BUILD
if ! iverilog -g2012 -o "$OUT/xcheck.vvp" -s ptf_xcheck_tb "${LIBRARIES[@]}" \
     tb/fakeram_256x128.sv tb/ptf_xcheck_tb.sv $RTL > "$OUT/build.log" 2>&1; then
  cat "$OUT/build.log"
  echo "XCHECK FAIL: the build failed"
  exit 1
fi

# RUN
timeout 1200 vvp -n "$OUT/xcheck.vvp" > "$OUT/run.log" 2>&1
status=$?
cat "$OUT/run.log"
if [ $status -ne 0 ] || ! grep -q "^XCHECK PASS" "$OUT/run.log" || grep -q "XCHECK FAIL" "$OUT/run.log"; then
  echo "XCHECK FAIL: see $OUT/run.log"
  exit 1
fi
