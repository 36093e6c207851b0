#!/usr/bin/env bash
# Usage: scripts/xcheck.sh
#   XCHECK_RTL=FILE  compile FILE in place of the rtl/ file of the same name
#   XCHECK_BUILD=DIR build folder (default build/xcheck)
#   XCHECK_DESIGN=FILE design description (default design.json)
set -euo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
BUILD=${XCHECK_BUILD:-build/xcheck}
mkdir -p "$BUILD"

# SOURCES
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "${XCHECK_DESIGN:-design.json}")

if [ -n "${XCHECK_RTL:-}" ]; then
  replaced=0
  for i in "${!rtl[@]}"; do
    if [ "$(basename "${rtl[$i]}")" = "$(basename "$XCHECK_RTL")" ]; then
      rtl[$i]=$XCHECK_RTL
      replaced=1
    fi
  done
  if [ "$replaced" -eq 0 ] || [ ! -f "$XCHECK_RTL" ]; then
    echo "XCHECK_RTL=$XCHECK_RTL matches no file of the design" >&2
    exit 1
  fi
  echo "compiling $XCHECK_RTL in place of rtl/$(basename "$XCHECK_RTL")"
fi

# The clock gate is the only kit cell in the RTL.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  echo "cell models not found: $cells" >&2
  exit 1
fi

# COMPILE
if ! iverilog -g2012 -Wno-timescale -s kaunas_rcb_xcheck_tb -o "$BUILD/xcheck.vvp" \
  "${rtl[@]}" tb/xcheck_models/fakeregfile_128x64.sv tb/xcheck_models/fakeregfile_64x64.sv \
  "$cells" tb/xcheck_tb.sv > "$BUILD/compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$BUILD/compile.log" >&2
  echo "XCHECK FAIL compile (log: $BUILD/compile.log)"
  exit 1
fi

# RUN
vvp -n "$BUILD/xcheck.vvp" > "$BUILD/xcheck.log" 2>&1 || true
grep '^XCHECK' "$BUILD/xcheck.log" || echo "XCHECK FAIL no verdict (log: $BUILD/xcheck.log)"
grep -qx 'XCHECK PASS' "$BUILD/xcheck.log"
