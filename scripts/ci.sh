#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/flow}
PLACED=$BUILD/results/asap7/kaunas_rcb/base/3_place.odb
LOGS=build/ci
mkdir -p "$LOGS"

passed=0
failed=0
record() {
  if [ "$2" -eq 0 ]; then
    echo "PASS $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1 (log: $3)"
    failed=$((failed + 1))
  fi
}

# verdict LOG: 0 when signoff ended PARTIAL or PASS, else 1
verdict() {
  tail -1 "$1" | grep -Eq '^SIGNOFF (PASS|PARTIAL)'
}

# MODEL AND CASES
python3 tests/test_model.py > "$LOGS/model.log" 2>&1
record "model checks" $? "$LOGS/model.log"
python3 tests/gen_cases.py --check > "$LOGS/cases.log" 2>&1
record "cases match the generator" $? "$LOGS/cases.log"

# FOUR-STATE RESET CHECK
bash scripts/xcheck.sh > "$LOGS/xcheck.log" 2>&1
record "no control output unknown after reset (Icarus)" $? "$LOGS/xcheck.log"

# PROOFS
# The address lane against its freeze version, once as it is and once with
# one sign changed, which must fail.
bash tests/equiv/addr_lane.sh > "$LOGS/equiv_lane.log" 2>&1
record "address lane equal to its freeze version" $? "$LOGS/equiv_lane.log"
sed "s/14'(offset) + {1'b0, fill_len}/14'(offset) - {1'b0, fill_len}/" rtl/rcb_addr_lane.sv \
  > "$LOGS/bad_lane.sv"
bash tests/equiv/addr_lane.sh 319827d "$LOGS/bad_lane.sv" > "$LOGS/equiv_lane_bad.log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q '^EQUIV FAIL' "$LOGS/equiv_lane_bad.log"; then
  status=0
else
  status=1
fi
record "address lane proof fails on a changed sign" $status "$LOGS/equiv_lane_bad.log"

# Mutant 93: the held-open gate proves, the held-shut gate must not.
sby -f --prefix build/ci/uci_gate tb/formal/uci_gate_open.sby > "$LOGS/uci_gate.log" 2>&1
record "UCI bank gate held open changes no output (and held shut does)" $? "$LOGS/uci_gate.log"

# LATENCY TABLE SELF-TEST
python3 scripts/latency_table.py --self-test --build build/ci/latency > "$LOGS/latency.log" 2>&1
status=$?
grep -qx 'SELF-TEST PASS' "$LOGS/latency.log" || status=1
record "latency table fails on bad bench output" $status "$LOGS/latency.log"

# SIGN-OFF FUNCTION CHECKS, BESIDE THE FLOW
# Release 1.1's bench on the frozen RTL, then the ECO's bench, coverage and
# mutants on the patched copy, then the 1100 MHz grade's lock, bench at 909
# ps, coverage and mutants on its own copy, the ECO's with the grade's
# patches. Both copies are made first.
make --no-print-directory grade-sources > "$LOGS/sources.log" 2>&1
record "patched copies of the ECO and the grade" $? "$LOGS/sources.log"
{
  signoff run signoff/kaunas_rcb.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/function -j 4 > "$LOGS/function.log" 2>&1
  signoff run signoff/kaunas_rcb_eco.toml --only design,bench,coverage,mutants \
    --out build/signoff/eco_function -j 4 > "$LOGS/eco_function.log" 2>&1
  signoff run signoff/kaunas_rcb_1100.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/grade_function -j 4 > "$LOGS/grade_function.log" 2>&1
} &
function_job=$!

# BUSY-BIT TEST OF THE ECO
# It must fail on the frozen RTL and pass on the patched RTL, where every
# other run of the bench passes too.
bash scripts/eco_bench.sh > "$LOGS/eco_bench.log" 2>&1
status=$?
grep -qx 'PASS' "$LOGS/eco_bench.log" || status=1
record "busy-bit test: fails on the frozen RTL, passes with every run on the patched RTL" $status "$LOGS/eco_bench.log"

# TESTS OF THE GRADE'S MENDS OF THE LDPC DRAIN
# Each fails on the ECO's RTL and passes on the grade's, where every other run
# of the grade's bench passes too.
bash scripts/grade_bench.sh > "$LOGS/grade_bench.log" 2>&1
status=$?
grep -qx 'PASS' "$LOGS/grade_bench.log" || status=1
record "drain tests: fail on the ECO's RTL, pass with every run on the grade's RTL" $status "$LOGS/grade_bench.log"

# FLOW THROUGH PLACEMENT
make place BUILD="$BUILD" > "$LOGS/flow.log" 2>&1
record "flow through placement" $? "$LOGS/flow.log"

# FLOORPLAN AND SCAN TARGETS
if [ -f "$PLACED" ]; then
  openroad -python -exit scripts/check_floorplan.py "$PLACED" flow/kaunas_rcb.pins flow/config.mk \
    > "$LOGS/floorplan.log" 2>&1
  status=$?
  grep -q '^0 failed$' "$LOGS/floorplan.log" || status=1
else
  echo "no placed database at $PLACED" > "$LOGS/floorplan.log"
  status=1
fi
record "floorplan and scan targets" $status "$LOGS/floorplan.log"

# The same check must fail when two pins of the file trade places.
if [ -f "$PLACED" ]; then
  awk '/^south in_llr\[0:7\]$/ {held = $0; next} {print} held && /^south in_llr\[8:15\]$/ {print held; held = ""}' \
    flow/kaunas_rcb.pins > "$LOGS/swapped.pins"
  openroad -python -exit scripts/check_floorplan.py "$PLACED" "$LOGS/swapped.pins" flow/config.mk \
    > "$LOGS/floorplan_swapped.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -q 'is not after' "$LOGS/floorplan_swapped.log"; then
    status=0
  else
    status=1
  fi
else
  status=1
fi
record "floorplan check fails on a swapped pin order" $status "$LOGS/floorplan_swapped.log"

# SLVT SHARE
if [ -f "$PLACED" ]; then
  openroad -python -exit scripts/check_vt.py "$PLACED" > "$LOGS/vt.log" 2>&1
  status=$?
  grep -q '^PASS$' "$LOGS/vt.log" || status=1
else
  status=1
fi
record "SLVT share of the placed cells" $status "$LOGS/vt.log"

# SCAN SHIFT
# The normal run and the self-test, in which one flop of chain 7 is skipped,
# run side by side in build folders of their own.
if [ -f "$PLACED" ]; then
  python3 scripts/scan_shift.py "$PLACED" > "$LOGS/scan.log" 2>&1 &
  scan_job=$!
  python3 scripts/scan_shift.py "$PLACED" --break 7 > "$LOGS/scan_break.log" 2>&1
  break_status=$?
  wait $scan_job
  status=$?
  grep -qx 'PASS' "$LOGS/scan.log" || status=1
  record "scan shift through every chain" $status "$LOGS/scan.log"
  if [ "$break_status" -ne 0 ] && grep -Eq '^FAIL chain +7 .*it shifts as [0-9]+ flops' "$LOGS/scan_break.log"; then
    status=0
  else
    status=1
  fi
  record "scan shift fails on a chain that skips a flop" $status "$LOGS/scan_break.log"
else
  echo "no placed database at $PLACED" > "$LOGS/scan.log"
  record "scan shift through every chain" 1 "$LOGS/scan.log"
  record "scan shift fails on a chain that skips a flop" 1 "$LOGS/scan.log"
fi

# EARLY SIGN-OFF ON THE PLACED DATABASE
if [ -f "$PLACED" ]; then
  signoff run signoff/kaunas_rcb.toml --early "$PLACED" --out build/signoff/early -j 4 \
    > "$LOGS/early.log" 2>&1
  verdict "$LOGS/early.log"
  status=$?
else
  echo "no placed database at $PLACED" > "$LOGS/early.log"
  status=1
fi
record "early sign-off on the placed database" $status "$LOGS/early.log"

wait $function_job
verdict "$LOGS/function.log"
record "sign-off lock, design, bench, coverage and mutants" $? "$LOGS/function.log"
verdict "$LOGS/eco_function.log"
record "sign-off design, bench, coverage and mutants of the ECO" $? "$LOGS/eco_function.log"
verdict "$LOGS/grade_function.log"
record "sign-off lock, design, bench, coverage and mutants of the 1100 MHz grade" $? "$LOGS/grade_function.log"

for log in function eco_function grade_function early; do
  echo "--- $log"
  grep -E '^(PASS|FAIL|N/A) |^SIGNOFF|^figures' "$LOGS/$log.log"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
