#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
BUILD=${BUILD:-build/flow}
ECO_BUILD=${ECO_BUILD:-build/eco}
SOURCES=$ECO_BUILD/src
BENCH_BUILD=$ECO_BUILD/bench
mkdir -p "$BENCH_BUILD"

failed=0
record() {
  if [ "$2" -eq 0 ]; then
    echo "PASS $1"
  else
    echo "FAIL $1"
    failed=1
  fi
}

# PATCHED SOURCES
make --no-print-directory eco-sources BUILD="$BUILD" ECO_BUILD="$ECO_BUILD" > "$BENCH_BUILD/sources.log" 2>&1
record "patched sources in $SOURCES (log: $BENCH_BUILD/sources.log)" $?

# The ECO's design.json names the copy under build/eco, which moves with
# ECO_BUILD. FROZEN_RTL can point the run that must fail at other RTL.
design_list() {
  python3 -c 'import functools, json, sys
print("\n".join(functools.reduce(lambda value, key: value[key], sys.argv[2:], json.load(open(sys.argv[1])))))' "$@"
}
FROZEN_RTL=${FROZEN_RTL:-rtl}
mapfile -t frozen_rtl < <(design_list design.json files | sed "s|^rtl/|$FROZEN_RTL/|")
mapfile -t eco_rtl < <(design_list eco/design.json files | sed "s|^build/eco/|$ECO_BUILD/|")
mapfile -t bench < <(design_list eco/design.json bench files | sed "s|^build/eco/|$ECO_BUILD/|")
# Every run of the frozen bench, and the ECO's own. Sign-off takes at most
# twelve, so the ECO's design.json leaves out the second backpressure seed.
mapfile -t runs < <({ design_list design.json bench plusargs; design_list eco/design.json bench plusargs; } | awk '!seen[$0]++')
if [ "${#eco_rtl[@]}" -eq 0 ] || [ "${#bench[@]}" -eq 0 ] || [ "${#runs[@]}" -eq 0 ]; then
  record "file lists and runs read from design.json and eco/design.json" 1
fi
for path in "${frozen_rtl[@]}" "${eco_rtl[@]}" "${bench[@]}"; do
  [ -f "$path" ] || record "source $path exists" 1
done

# COMPILE AND RUN
# The same Verilator build as the latency table, so that the netlist is
# simulated with the kit's cell models in the same way.
compile() {
  local name=$1
  shift
  local folder=$BENCH_BUILD/$name
  rm -rf "$folder/obj"
  mkdir -p "$folder"
  verilator --binary --timing --timescale 1ns/1ps --top-module kaunas_rcb_tb \
    --Mdir "$folder/obj" -o bench -j 2 --build-jobs 2 -CFLAGS -O1 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    -Wno-MODDUP -Wno-ZERODLY --x-initial unique --x-assign unique \
    "$@" "${bench[@]}" > "$folder/compile.log" 2>&1
}

# Runs from the patched copy, so that the bench reads its cases. Verilator's
# report after $finish is dropped, and the verdict is the last bench line.
simulate() {
  local name=$1 plusargs=$2
  local log=$BENCH_BUILD/$name/$(echo "${plusargs#+}" | sed 's/ +/,/g; s/=/_/g').log
  local binary
  binary=$(realpath "$BENCH_BUILD/$name/obj/bench")
  # shellcheck disable=SC2086
  (cd "$SOURCES" && timeout 300 "$binary" $plusargs +period_ns=1) > "$log.raw" 2>&1
  local status=$?
  grep -v '^- ' "$log.raw" > "$log"
  echo "$status $log"
}

passed_run() {
  [ "$1" -eq 0 ] && ! grep -q '^BENCH FAIL' "$2" && [ "$(tail -1 "$2")" = "BENCH PASS" ]
}

# FROZEN RTL
# The patched bench must fail the frozen RTL on a STATUS sample of the busy run.
if compile frozen tb/scan/scan_cells.v "${frozen_rtl[@]}"; then
  read -r status log < <(simulate frozen "+test=busy")
  verdict=$(grep '^BENCH FAIL' "$log" | head -1)
  if [ "$status" -eq 0 ] && [[ $verdict == *"first: [busy "*"] STATUS sample"* ]]; then
    record "frozen RTL, +test=busy fails on the busy check (${verdict#*first: })" 0
  elif passed_run "$status" "$log"; then
    record "frozen RTL, +test=busy passes where the busy check must fail (log: $log)" 1
  else
    record "frozen RTL, +test=busy fails but not on the busy check: $(tail -1 "$log") (log: $log)" 1
  fi
else
  record "frozen RTL builds (log: $BENCH_BUILD/frozen/compile.log)" 1
fi

# PATCHED RTL
if compile eco tb/scan/scan_cells.v "${eco_rtl[@]}"; then
  for plusargs in "${runs[@]}"; do
    read -r status log < <(simulate eco "$plusargs")
    passed_run "$status" "$log"
    record "ECO RTL, $plusargs (log: $log)" $?
  done
else
  record "ECO RTL builds (log: $BENCH_BUILD/eco/compile.log)" 1
fi

# NETLIST
# The hand-off netlist of the ECO database, when one is given. The kit has
# behavioural models of its RVT cells only, and the LVT and SLVT cells are the
# same functions, so the copy names the RVT ones.
NETLIST=${1:-}
if [ -z "$NETLIST" ]; then
  echo "NOT RUN netlist, +test=busy: no netlist given"
elif [ ! -f "$NETLIST" ]; then
  record "netlist $NETLIST exists" 1
else
  mkdir -p "$BENCH_BUILD/netlist"
  copy=$BENCH_BUILD/netlist/netlist.v
  sed -E 's/_ASAP7_75t_(L|SL)([[:space:](])/_ASAP7_75t_R\2/g' "$NETLIST" > "$copy"
  stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
  models=("$stdcell/asap7sc7p5t_AO_RVT_TT_201020.v" "$stdcell/asap7sc7p5t_OA_RVT_TT_201020.v"
    "$stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    tb/scan/scan_cells.v tb/netlist_flops.v)
  missing=""
  for path in "${models[@]}"; do
    [ -f "$path" ] || missing+="$path "
  done
  if [ -z "$missing" ]; then
    missing=$(comm -23 \
      <(grep -oE '^\s*\w+_ASAP7_75t_R\s' "$copy" | awk '{print $1}' | sort -u) \
      <(cat "${models[@]}" | grep -oE '^\s*module\s+\w+' | awk '{print $2}' | sort -u) | tr '\n' ' ')
  fi
  if [ -n "$missing" ]; then
    record "netlist cells and their models (missing: ${missing:0:200})" 1
  elif compile netlist "${models[@]}" "$copy"; then
    read -r status log < <(simulate netlist "+test=busy")
    passed_run "$status" "$log"
    record "netlist $NETLIST, +test=busy (log: $log)" $?
  else
    record "netlist builds (log: $BENCH_BUILD/netlist/compile.log)" 1
  fi
fi

if [ "$failed" -eq 0 ]; then
  echo PASS
else
  echo FAIL
fi
exit "$failed"
