#!/bin/sh
# Own check tests

cd "$(dirname "$0")/.." || exit 2
work=${1:-build/own/test}
cases=tests/cases
failures=0
mkdir -p "$work" || exit 2

# Run one case through make: name, line that the log must hold, make arguments
# Every case must fail, and on the check itself rather than on a missing input
# unless the case is about the missing input.
expect_fail() {
  name=$1
  pattern=$2
  shift 2
  started=$(date +%s)
  make --no-print-directory "$@" OWN="$work/$name" > "$work/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - started ))
  if [ "$status" -eq 0 ]; then
    result="FAIL (passed)"
  elif ! grep -qE "$pattern" "$work/$name.log"; then
    result="FAIL (no line matches '$pattern')"
  elif [ "$name" = "${name#missing_}" ] && grep -q "cannot check" "$work/$name.log"; then
    result="FAIL (could not run, see $work/$name.log)"
  else
    result=ok
  fi
  printf '  %-28s %-8s %4d s\n' "$name" "$result" "$seconds"
  [ "$result" = ok ] || failures=$((failures + 1))
}

echo "scan shift simulation"
expect_fail scan_swapped 'scan_shift_sim: FAIL chains 3 do not shift' scan-shift \
  SCAN_SHIFT_OPTIONS="--break-chain swap --chain 3"
expect_fail scan_open 'scan_shift_sim: FAIL chains 5 do not shift' scan-shift \
  SCAN_SHIFT_OPTIONS="--break-chain open --chain 5"
expect_fail missing_scan_report 'scan_shift_sim: FAIL \(the simulation could not run\)' scan-shift \
  SCAN_CHAINS="$work/none.txt"

echo "four-state simulation"
expect_fail fourstate_unknown_irq 'fourstate_sim: FAIL [1-9][0-9]* unknown control outputs' fourstate \
  FOURSTATE_OPTIONS="--design fourstate_unknown_irq --case $cases/fourstate_unknown_irq.sv"
expect_fail missing_fourstate_source 'fourstate_sim: FAIL \(the simulation could not run\)' fourstate \
  FOURSTATE_OPTIONS="--case $work/none.sv"

echo "port register and page buffer skew"
expect_fail port_skew_late_macro 'port_skew: FAIL fast corner: 1 of 8 page buffers' port-skew \
  PORT_SKEW_CORNERS=fast PORT_SKEW_CASE="$cases/port_skew_late_macro.tcl"
expect_fail missing_layout 'port_skew: FAIL \(the timing could not run\)' port-skew \
  PORT_SKEW_CORNERS=fast PORT_SKEW_LAYOUT="$work/none.odb"

echo "threshold voltage mix"
expect_fail vt_mix_slvt_heavy 'vt_mix: FAIL SLVT 3 of 7 standard cells' vt-mix \
  VT_MIX_INPUT="$cases/vt_mix_slvt_heavy.v"
expect_fail missing_netlist 'vt_mix: FAIL \(could not count\)' vt-mix VT_MIX_INPUT="$work/none.v"

echo "routed cell count"
expect_fail cell_count_over 'cell_count: FAIL 11 routed standard cells' cell-count \
  CELL_COUNT_INPUT="$cases/cell_count_over.def" CELL_COUNT_OPTIONS="--planned 10"
expect_fail missing_def 'cell_count: FAIL \(could not count\)' cell-count CELL_COUNT_INPUT="$work/none.def"
# Spares counted apart must stay out of the planned count: 1,610 functional cells against 1,609 planned
python3 tests/cases/spare_case.py "$work/spare_good.def" good > /dev/null
expect_fail cell_count_apart 'cell_count: FAIL 1610 routed standard cells.*39 more counted apart' cell-count \
  CELL_COUNT_INPUT="$work/spare_good.def" CELL_COUNT_OPTIONS="--planned 1609 --apart spare_*"
expect_fail via0_buried 'via0_check: FAIL 1 of 2 V0s' via0-check VIA0_CHECK_INPUT="$cases/via0_buried.txt"

echo "hold buffers by path class"
expect_fail hold_buffers_few 'hold_buffers: FAIL 2 hold buffers, fewer than the 5 expected' hold-buffers \
  HOLD_BUFFERS_INPUT="$cases/hold_buffers_case.def" HOLD_BUFFERS_OPTIONS="--expect-min 5"
expect_fail hold_buffers_many 'hold_buffers: FAIL 2 hold buffers, more than the 1 allowed' hold-buffers \
  HOLD_BUFFERS_INPUT="$cases/hold_buffers_case.def" HOLD_BUFFERS_OPTIONS="--expect-max 1"

echo "power breakdown"
# Copy a sign-off run with its power table cut off in the middle of a line
power_run=${POWER_RUN:-build/signoff/ocana_cmp_raw_limit}
truncated_run="$work/missing_power_rows/run"
mkdir -p "$truncated_run/power"
for item in report.json activity layout power/power.tcl; do
  ln -sfn "$(realpath -m "$power_run/$item")" "$truncated_run/$item"
done
head -c 2000000 "$power_run/power/instances.tsv" > "$truncated_run/power/instances.tsv" 2>/dev/null
expect_fail missing_power_rows 'power_breakdown: FAIL .*instances\.tsv' power-breakdown \
  POWER_RUN="$truncated_run" POWER_REPORT="$work/missing_power_rows/power_breakdown.rpt"

echo "timing with the reserved tracks filled"
expect_fail aggressor_strong_buses 'aggressor_timing: FAIL negative slack in func_slow setup' aggressor-timing \
  AGGRESSOR_CASE="$cases/aggressor_strong_buses.tcl" AGGRESSOR_WORK="$work/aggressor_strong_buses"
expect_fail missing_routed_layout 'aggressor_timing: FAIL \(the timing could not run\)' aggressor-timing \
  AGGRESSOR_LAYOUT="$work/none.odb" AGGRESSOR_WORK="$work/missing_routed_layout"

echo "integration check of the hand-off views"
expect_fail integration_typical_as_fast 'integration_check: model miss: FF s_axis inputs setup' integration-check \
  INTEGRATION_CASE="$cases/integration_typical_as_fast.tcl" INTEGRATION_WORK="$work/integration_typical_as_fast"
# Bad copies of the hand-off GDS: the page buffer cell with its abstract's pins, one page buffer moved,
# one left out
for case in pins moved missing; do
  mkdir -p "$work/integration_gds_$case"
  ${PYTHON_EXE:-python3} "$cases/integration_gds_case.py" build/handoff/ocana_cmp.gds \
    "$work/integration_gds_$case/ocana_cmp.gds" "$case" > "$work/integration_gds_${case}_case.log" 2>&1
done
expect_fail integration_gds_pins 'integration_gds: FAIL 1 of 2 checks missed \(page buffer cell empty\)' integration-check \
  INTEGRATION_GDS="$work/integration_gds_pins/ocana_cmp.gds" INTEGRATION_WORK="$work/integration_gds_pins"
expect_fail integration_gds_moved 'u_lane0.u_ibuf0.u_macro at \(58.962, 80.784\) N missing' integration-check \
  INTEGRATION_GDS="$work/integration_gds_moved/ocana_cmp.gds" INTEGRATION_WORK="$work/integration_gds_moved"
expect_fail integration_gds_missing 'u_lane1.u_obuf1.u_macro at \(246.960, 0.000\) N missing' integration-check \
  INTEGRATION_GDS="$work/integration_gds_missing/ocana_cmp.gds" INTEGRATION_WORK="$work/integration_gds_missing"

if [ "$failures" -ne 0 ]; then
  echo "test_own_checks: $failures case(s) failed, logs in $work"
  exit 1
fi
echo "test_own_checks: every case failed as it should"
