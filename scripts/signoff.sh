#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/flow}
JOBS=${JOBS:-8}
GRADE_RELEASE="1.4 speed grade 1100 MHz, level kaunas_rcb_1100"
LOGS=build/signoff-logs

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

# check NAME LOG PASS_LINE COMMAND...: runs the command on the level's final
# database and passes when it exits 0 and prints PASS_LINE
check() {
  local name=$1 log=$2 pass_line=$3
  shift 3
  if [ ! -f "$FINAL" ]; then
    echo "no final database at $FINAL" > "$LEVEL_LOGS/$log"
    record "$LEVEL: $name" 1 "$LEVEL_LOGS/$log"
    return
  fi
  "$@" > "$LEVEL_LOGS/$log" 2>&1
  local status=$?
  grep -Eq "$pass_line" "$LEVEL_LOGS/$log" || status=1
  record "$LEVEL: $name" $status "$LEVEL_LOGS/$log"
}

# setup NAME VARIANT VIEWS RELEASE: the level's folders and view settings
setup() {
  LEVEL=$1
  RESULTS=$BUILD/results/asap7/kaunas_rcb/$2
  FINAL=$RESULTS/6_final.odb
  LEVEL_LOGS=$LOGS/$LEVEL
  VIEWS_DIR=$3
  VIEW_ARGS=(BUILD="$BUILD" VIEWS="$3" VIEWS_RELEASE="$4" VIEWS_ODB="$FINAL" VIEWS_GDS="$RESULTS/6_final.gds")
  CLOCK_ARGS=()
  mkdir -p "$LEVEL_LOGS"
}

# judge CONFIG DESIGN: the sign-off command on the level, then the project's
# own checks on its final layout and views
judge() {
  local config=$1 design=$2

  # SIGN-OFF
  # The run record is written however many checks fail. Its last line is
  # the verdict, and only SIGNOFF PASS signs the level off.
  signoff run "$config" -j "$JOBS" ${SIGNOFF_ARGS:-} > "$LEVEL_LOGS/signoff.log" 2>&1
  tail -1 "$LEVEL_LOGS/signoff.log" | grep -q '^SIGNOFF PASS'
  record "$LEVEL: signoff run" $? "$LEVEL_LOGS/signoff.log"

  # OWN CHECKS
  check "scan shift through every chain" scan.log '^PASS$' \
    python3 scripts/scan_shift.py "$RESULTS/6_final.v" --build "build/scan/$LEVEL"
  check "SLVT share of the final cells" vt.log '^PASS$' \
    openroad -python -exit scripts/check_vt.py "$FINAL"
  check "pins in the pin-order file and scan targets" floorplan.log '^0 failed$' \
    openroad -python -exit scripts/check_floorplan.py "$FINAL" flow/kaunas_rcb.pins flow/config.mk
  check "clock insertion, skew and utilisation at every corner" clock.log '^CLOCK REPORT PASS$' \
    python3 scripts/clock_report.py "$FINAL" --spef "$RESULTS/6_final.spef" --work "build/clock/$LEVEL" \
    "${CLOCK_ARGS[@]}"
  check "hand-off views present and readable" views.log '^PASS$' \
    python3 scripts/check_views.py "$VIEWS_DIR"
  check "LEF abstract against the database and the pin order" lef.log '^PASS$' \
    python3 scripts/check_lef_pins.py --lef "$VIEWS_DIR/kaunas_rcb.lef" --odb "$FINAL" \
    --netlist "$VIEWS_DIR/kaunas_rcb.v" --dump "$VIEWS_DIR/check/database.tsv"
  check "timing models against flat timing at SS, TT and FF" liberty.log '^PASS$' \
    make views-timing "${VIEW_ARGS[@]}" ${MAKE_ARGS:-}
  check "write latency of every bank and drain latency, RTL and netlist" latency.log '^PASS$' \
    make views-latency "${VIEW_ARGS[@]}" LATENCY_DESIGN="$design" ${MAKE_ARGS:-}

  XCHECK_DESIGN=$design XCHECK_BUILD=build/xcheck/$LEVEL bash scripts/xcheck.sh \
    > "$LEVEL_LOGS/xcheck.log" 2>&1
  record "$LEVEL: no control output unknown after reset (Icarus)" $? "$LEVEL_LOGS/xcheck.log"
}

# RELEASE 1.1
# The ECO starts from the release 1.1 database, so both are built and both
# are signed off. MAKE_ARGS can hold make options, such as -o for a final
# database that is to be judged as it stands.
# LEVELS=eco judges the ECO alone, on a release database built before, and
# LEVELS=grade the 1100 MHz grade alone.
LEVELS=${LEVELS:-base eco grade}
setup base base build/views-1.1 1.1
BASE_FINAL=$FINAL
if [[ " $LEVELS " == *" base "* ]]; then
  make final views "${VIEW_ARGS[@]}" ${MAKE_ARGS:-} > "$LEVEL_LOGS/flow.log" 2>&1
  record "base: flow to GDS and hand-off views" $? "$LEVEL_LOGS/flow.log"
fi

# FUNCTIONAL ECO OF 1.2
# Built before either level is judged, so that its route has the machine to
# itself. The release database is taken as built.
if [[ " $LEVELS " == *" eco "* ]]; then
  mkdir -p "$LOGS/eco"
  make eco-final BUILD="$BUILD" -o "$BASE_FINAL" ${MAKE_ARGS:-} > "$LOGS/eco/eco.log" 2>&1
  eco_status=$?
fi

if [[ " $LEVELS " == *" base "* ]]; then
  judge signoff/kaunas_rcb.toml design.json
fi

if [[ " $LEVELS " == *" eco "* ]]; then
  setup eco eco build/views "$(cat VERSION)"
  if [ "$eco_status" -eq 0 ]; then
    make views "${VIEW_ARGS[@]}" ${MAKE_ARGS:-} > "$LEVEL_LOGS/flow.log" 2>&1
    eco_status=$?
  else
    cp "$LEVEL_LOGS/eco.log" "$LEVEL_LOGS/flow.log"
  fi
  record "eco: ECO to GDS and hand-off views" $eco_status "$LEVEL_LOGS/flow.log"
  judge signoff/kaunas_rcb_eco.toml eco/design.json

  bash scripts/eco_bench.sh build/views/kaunas_rcb.v > "$LOGS/eco_bench.log" 2>&1
  record "busy-bit test fails on the frozen RTL and passes on the patched RTL and the ECO netlist" \
    $? "$LOGS/eco_bench.log"
fi

# SPEED GRADE 1100 MHZ
# Built from the patched RTL in the flow variant g1100, with its own views
# and constraints.
if [[ " $LEVELS " == *" grade "* ]]; then
  setup grade g1100 build/views-1100 "$GRADE_RELEASE"
  VIEW_ARGS+=(ORFS="$(make --no-print-directory -s print-GRADE_ORFS)")
  CLOCK_ARGS=(--sdc flow/constraints/kaunas_rcb_1100.sdc --config flow/config_1100.mk)
  make grade-final grade-views BUILD="$BUILD" ${MAKE_ARGS:-} > "$LEVEL_LOGS/flow.log" 2>&1
  record "grade: flow to GDS and hand-off views" $? "$LEVEL_LOGS/flow.log"
  judge signoff/kaunas_rcb_1100.toml design_1100.json
  check "LEF size and pins equal to release 1.2's" lef_release.log '^PASS$' \
    python3 scripts/compare_lef_pins.py runs/grade/release_1.2.lef "$VIEWS_DIR/kaunas_rcb.lef"
fi

for name in $LEVELS; do
  echo "--- signoff, $name"
  grep -E '^(PASS|FAIL|N/A) |^SIGNOFF|^figures' "$LOGS/$name/signoff.log"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
