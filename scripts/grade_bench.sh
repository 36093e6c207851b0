#!/usr/bin/env bash
# Tests of the grade's mends of the LDPC drain. Each new test must fail on the
# ECO's copy of the RTL, which lacks the mends, on the check that it was
# written for, and every run of the grade's design.json must pass on the
# grade's copy.
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/flow}
GRADE_BUILD=${GRADE_BUILD:-build/g1100}
SOURCES=$GRADE_BUILD/src
BENCH_BUILD=$GRADE_BUILD/bench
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

# SOURCES
make --no-print-directory grade-sources BUILD="$BUILD" GRADE_BUILD="$GRADE_BUILD" > "$BENCH_BUILD/sources.log" 2>&1
record "grade sources in $SOURCES (log: $BENCH_BUILD/sources.log)" $?

design_list() {
  python3 -c 'import functools, json, sys
print("\n".join(functools.reduce(lambda value, key: value[key], sys.argv[2:], json.load(open(sys.argv[1])))))' "$@"
}
# UNMENDED_RTL can point the runs that must fail at other RTL.
UNMENDED_RTL=${UNMENDED_RTL:-build/eco/src/rtl}
mapfile -t grade_rtl < <(design_list design_1100.json files | sed "s|^build/g1100/|$GRADE_BUILD/|")
mapfile -t unmended_rtl < <(design_list design_1100.json files | sed "s|^build/g1100/src/rtl/|$UNMENDED_RTL/|")
mapfile -t bench < <(design_list design_1100.json bench files | sed "s|^build/g1100/|$GRADE_BUILD/|")
mapfile -t runs < <(design_list design_1100.json bench plusargs)
if [ "${#grade_rtl[@]}" -eq 0 ] || [ "${#bench[@]}" -eq 0 ] || [ "${#runs[@]}" -eq 0 ]; then
  record "file lists and runs read from design_1100.json" 1
fi
for path in "${grade_rtl[@]}" "${unmended_rtl[@]}" "${bench[@]}"; do
  [ -f "$path" ] || record "source $path exists" 1
done

# COMPILE AND RUN
# The ECO's bench script builds in the same way.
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

# Runs from the grade's copy, so that the bench reads its cases. The plusargs
# carry the grade's period. The verdict is the last bench line.
simulate() {
  local name=$1 plusargs=$2
  local log=$BENCH_BUILD/$name/$(echo "${plusargs#+}" | sed 's/ +/,/g; s/=/_/g').log
  local binary
  binary=$(realpath "$BENCH_BUILD/$name/obj/bench")
  # shellcheck disable=SC2086
  (cd "$SOURCES" && timeout 300 "$binary" $plusargs) > "$log.raw" 2>&1
  local status=$?
  grep -v '^- ' "$log.raw" > "$log"
  echo "$status $log"
}

passed_run() {
  [ "$1" -eq 0 ] && ! grep -q '^BENCH FAIL' "$2" && [ "$(tail -1 "$2")" = "BENCH PASS" ]
}

# must_fail NAME PLUSARGS PATTERN: the run fails, and its first failure, after
# the step in brackets, matches the glob pattern
must_fail() {
  local plusargs=$2 pattern=$3
  local status log verdict
  read -r status log < <(simulate unmended "$plusargs")
  verdict=$(grep '^BENCH FAIL' "$log" | head -1)
  # shellcheck disable=SC2053
  if [ "$status" -eq 0 ] && [[ $verdict == *"first: ["*"] "$pattern* ]]; then
    record "unmended RTL, $plusargs fails on $1 (${verdict#*first: })" 0
  elif passed_run "$status" "$log"; then
    record "unmended RTL, $plusargs passes where $1 must fail (log: $log)" 1
  else
    record "unmended RTL, $plusargs fails but not on $1: $(tail -1 "$log") (log: $log)" 1
  fi
}

# UNMENDED RTL
if compile unmended tb/scan/scan_cells.v "${unmended_rtl[@]}"; then
  must_fail "the drain's length at the commit's edge" "+test=drain_take +period_ns=0.909" \
    "drain_take_up phase 0 delay *: request taken * neither the first drain"
  # The sweep with the smaller new NCB must fail in the same way.
  log=$BENCH_BUILD/unmended/test_drain_take,period_ns_0.909.log
  grep -Eq '^CHECK FAIL .*\] drain_take_down phase [0-9]+ delay [0-9]+: request taken .* neither the first drain' "$log"
  record "unmended RTL, +test=drain_take also fails where the new NCB is smaller (log: $log)" $?
  must_fail "a filler position" "+test=drain_mask +period_ns=0.909" \
    "drain_mask ldpc ctx 0 line * beat 2: expected "
else
  record "unmended RTL builds (log: $BENCH_BUILD/unmended/compile.log)" 1
fi

# MENDED RTL
if compile grade tb/scan/scan_cells.v "${grade_rtl[@]}"; then
  for plusargs in "${runs[@]}" "+test=drain_take +period_ns=0.909" "+test=drain_mask +period_ns=0.909"; do
    read -r status log < <(simulate grade "$plusargs")
    passed_run "$status" "$log"
    record "grade RTL, $plusargs (log: $log)" $?
  done
else
  record "grade RTL builds (log: $BENCH_BUILD/grade/compile.log)" 1
fi

if [ "$failed" -eq 0 ]; then
  echo PASS
else
  echo FAIL
fi
exit "$failed"
