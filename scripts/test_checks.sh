#!/bin/sh
# Rule and floorplan check tests

cd "$(dirname "$0")/.." || exit 2
work=${1:-build/place/checks}
cases=tests/cases
failures=0
mkdir -p "$work" || exit 2

# Run one case: name, expected exit status, expected failing line (empty for none), command
expect() {
  name=$1
  status=$2
  pattern=$3
  shift 3
  "$@" > "$work/$name.log" 2>&1
  actual=$?
  missed=$(grep -c ' MISS ' "$work/$name.log")
  if [ "$actual" -ne "$status" ]; then
    result="FAIL (exit $actual, wanted $status)"
  elif [ -n "$pattern" ] && ! grep -qE "$pattern" "$work/$name.log"; then
    result="FAIL (no line matches '$pattern')"
  elif [ "$status" -eq 1 ] && [ "$missed" -ne 1 ]; then
    result="FAIL ($missed checks missed, wanted one)"
  else
    result=ok
  fi
  printf '  %-36s %s\n' "$name" "$result"
  [ "$result" = ok ] || failures=$((failures + 1))
}

# Derive a bad DEF from the good one by one substitution
mutate() {
  sed "$2" "$cases/rules_good.def" > "$work/$1.def"
}

echo "rule_check cases"
rules() {
  python3 scripts/rule_check.py "$@"
}
expect rules_good 0 'rule_check: PASS' rules "$cases/rules_good.def"

mutate trunk_off_layer 's/+ ROUTED M4 ( 5700 135 )/+ ROUTED M3 ( 7000 2000 ) ( 7000 3000 ) NEW M4 ( 5700 135 )/'
expect trunk_off_layer 1 'clock trunk wire off M5/M6 beyond pin access +1 +MISS' rules "$work/trunk_off_layer.def"

mutate padding 's/- ff_b SDFHx1_ASAP7_75t_L + PLACED ( 2484 270 )/- ff_b SDFHx1_ASAP7_75t_L + PLACED ( 2430 270 )/'
expect padding 1 'padded cells missing one site against a neighbour +2 +MISS' rules "$work/padding.def"

mutate signal_m6 's/( 2000 528 ) ( 3024 528 ) VIA67/( 2000 656 ) ( 3024 656 ) VIA67/; s/NEW M7 ( 3024 528 )/NEW M7 ( 3024 656 )/'
expect signal_m6 1 'signal or clock metal on reserved M6/M7 tracks +[1-9]' rules "$work/signal_m6.def"

mutate signal_m7 's/( 2000 528 ) ( 3024 528 ) VIA67/( 2000 528 ) ( 2896 528 ) VIA67/; s/NEW M7 ( 3024 528 ) ( 3024 2000 )/NEW M7 ( 2896 528 ) ( 2896 2000 )/'
expect signal_m7 1 'signal or clock metal on reserved M6/M7 tracks +[1-9]' rules "$work/signal_m7.def"

mutate power_m6 's/( 4000 1168 ) ( 4400 1168 )/( 4000 1296 ) ( 4400 1296 )/'
expect power_m6 1 'power metal on reserved M6/M7 tracks +1 +MISS' rules "$work/power_m6.def"

mutate notch 's/NEW M7 ( 3024 528 ) ( 3024 2000 )/NEW M7 ( 3024 528 ) ( 3024 2000 ) NEW M4 ( 13000 8000 ) ( 14000 8000 )/'
expect notch 1 'routing in the notch +1 +MISS' rules "$work/notch.def"

mutate trunk_beside_reserved 's/ 848 )/ 1360 )/g'
expect trunk_beside_reserved 1 'clock trunk on M6 tracks beside reserved ones +1 +MISS' rules "$work/trunk_beside_reserved.def"

mutate no_supply_section '/^SPECIALNETS/,/^END SPECIALNETS/d'
expect no_supply_section 2 'missing section.*SPECIALNETS' rules "$work/no_supply_section.def"

mutate broken_point 's/( 588 1200 ) ( 588 464 )/( 588 1200 ) ( x 464 )/'
expect broken_point 2 'cannot check' rules "$work/broken_point.def"

expect missing_def 2 'cannot check' rules "$work/none.def"

echo "floorplan_check cases"
floorplan() {
  folder="$work/placed_$1"
  python3 "$cases/placed_case.py" "$folder" "$1" || return 2
  python3 scripts/floorplan_check.py "$folder/placed.def" --scan-report "$folder/scan_chains.txt" --flow "$folder/flow"
}
expect placed_good 0 'floorplan_check: PASS' floorplan good
expect placed_outline 1 '^  outline +MISS' floorplan outline
expect placed_utilization 1 '^  utilization over the L +MISS' floorplan utilization
expect placed_notch_cell 1 '^  notch keep-out +MISS' floorplan notch_cell
expect placed_notch_row 1 '^  notch keep-out +MISS' floorplan notch_row
expect placed_pin_side 1 '^  pin sides +MISS' floorplan pin_side
expect placed_pin_layer 1 '^  pin sides +MISS' floorplan pin_layer
expect placed_macro_orient 1 '^  macros +MISS' floorplan macro_orient
expect placed_macro_count 1 '^  macros +MISS' floorplan macro_count
expect placed_chain_balance 1 '^  scan chains +MISS' floorplan chain_balance
expect placed_chain_count 1 '^  scan chains +MISS' floorplan chain_count
expect placed_chain_end 1 '^  scan chains +MISS' floorplan chain_end
expect placed_lockup 1 '^  scan chains +MISS' floorplan lockup
expect placed_chain_report 1 '^  scan chains +MISS' floorplan chain_report
expect placed_layer_setting 1 '^  routing layers +MISS' floorplan layer_setting
expect placed_trunk_setting 1 '^  routing layers +MISS' floorplan trunk_setting
expect placed_supply_strap 1 '^  routing layers +MISS' floorplan supply_strap

# A layout's settings file that moves the clock nets onto the reserved layers must fail
python3 "$cases/placed_case.py" "$work/placed_leaf_knob" good
sed -i 's/^set_routing_layers -clock M2-M5$/set_routing_layers -clock [flow_setting clock_leaf_layers M2-M5]/' \
  "$work/placed_leaf_knob/flow/settings.tcl"
echo 'dict set flow_settings clock_leaf_layers M6-M7' > "$work/placed_leaf_knob/layout_settings.tcl"
expect placed_leaf_knob 1 '^  routing layers +MISS' python3 scripts/floorplan_check.py "$work/placed_leaf_knob/placed.def" \
  --scan-report "$work/placed_leaf_knob/scan_chains.txt" --flow "$work/placed_leaf_knob/flow" \
  --settings "$work/placed_leaf_knob/layout_settings.tcl"

# The same knob read through a settings file that sources the one that sets it must fail too, and a
# settings file that sources itself must stop the check
mkdir -p "$work/placed_leaf_knob/sourcing"
echo "source $work/placed_leaf_knob/layout_settings.tcl" > "$work/placed_leaf_knob/sourcing/settings.tcl"
expect placed_leaf_knob_sourced 1 '^  routing layers +MISS' python3 scripts/floorplan_check.py "$work/placed_leaf_knob/placed.def" \
  --scan-report "$work/placed_leaf_knob/scan_chains.txt" --flow "$work/placed_leaf_knob/flow" \
  --settings "$work/placed_leaf_knob/sourcing/settings.tcl"
echo "source $work/placed_leaf_knob/sourcing/looping_settings.tcl" > "$work/placed_leaf_knob/sourcing/looping_settings.tcl"
expect placed_settings_loop 2 'cannot check' python3 scripts/floorplan_check.py "$work/placed_leaf_knob/placed.def" \
  --scan-report "$work/placed_leaf_knob/scan_chains.txt" --flow "$work/placed_leaf_knob/flow" \
  --settings "$work/placed_leaf_knob/sourcing/looping_settings.tcl"

# A missing scan report must fail, not pass
python3 "$cases/placed_case.py" "$work/placed_no_report" good && rm -f "$work/placed_no_report/scan_chains.txt"
expect placed_no_report 2 'cannot check' python3 scripts/floorplan_check.py "$work/placed_no_report/placed.def" \
  --scan-report "$work/placed_no_report/scan_chains.txt" --flow "$work/placed_no_report/flow"

echo "abstract_check cases"
abstract() {
  python3 "$cases/abstract_case.py" "$work/abstract_$1.lef" "$1" || return 2
  python3 scripts/abstract_check.py "$work/abstract_$1.lef"
}
expect abstract_good 0 'abstract_check: PASS' abstract good
expect abstract_reserved_blocked 1 '^  reserved tracks open +MISS' abstract reserved_blocked
expect abstract_no_rule_width 1 '^  reserved tracks open +MISS' abstract no_rule_width
expect abstract_open_track 1 '^  M6/M7 obstructed elsewhere +MISS' abstract open_track
expect abstract_notch_obstruction 1 '^  notch free +MISS' abstract notch_obstruction
expect abstract_pin_north 1 '^  pin sides +MISS' abstract pin_north
expect abstract_pin_layer 1 '^  pin sides +MISS' abstract pin_layer
expect abstract_supply_layer 1 '^  supply pins +MISS' abstract supply_layer
expect abstract_no_outline 2 'cannot check.*no OVERLAP outline' abstract no_outline
expect abstract_truncated 2 'cannot check' abstract truncated
expect abstract_missing 2 'cannot check' python3 scripts/abstract_check.py "$work/none.lef"

echo "spare_check cases"
spares() {
  spare_case=$1
  shift
  python3 "$cases/spare_case.py" "$work/spare_$spare_case.def" "$spare_case" || return 2
  python3 scripts/spare_check.py "$work/spare_$spare_case.def" "$@"
}
expect spare_good 0 'spare_check: PASS' spares good
expect spare_missing_role 1 '^  count by kind +FAIL MISS' spares missing_role
expect spare_out_of_reach 1 '^  reach +FAIL MISS' spares out_of_reach
expect spare_untied_input 1 '^  tie-offs +FAIL MISS' spares untied_input
expect spare_output_connected 1 '^  open outputs +FAIL MISS' spares output_connected
expect spare_used 0 '^  used +PASS' spares used --expect-used 1
expect spare_used_count 1 '^  used +FAIL MISS' spares used --expect-used 2
expect spare_no_nets 2 'cannot check.*missing section.*NETS' spares no_nets
expect spare_missing_def 2 'cannot check' python3 scripts/spare_check.py "$work/none.def"

if [ "$failures" -ne 0 ]; then
  echo "test_checks: $failures case(s) failed, logs in $work"
  exit 1
fi
echo "test_checks: all cases passed"
