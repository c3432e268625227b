# Place-and-route hooks

# Build the clock trees with a skew bound
proc flow_build_clock_tree {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

# Repair slew, load and fanout, nets of ports held by case analysis included
proc flow_repair_design_with_case_ports {args} {
  repair_design {*}$args -case_ports
}

# Repair hold only at ends that miss the margin
proc flow_repair_hold_missed {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Hold a net to a range of routing layers
proc flow_hold_net_layers {net layers} {
  set_net_routing -layers $layers $net
}

# Route in detail with some nets ahead of the rest
proc flow_route_nets_first {seed nets} {
  detailed_route -or_seed $seed -verbose 1 -first_nets $nets
}

# Name the extraction rules for later extractions
proc flow_set_extraction_rules {file} {
  set_extraction_rules_file $file
}

# Extract the routed wires for timing alone
proc flow_extract_for_timing {rules_file} {
  extract_parasitics -for_timing -ext_model_file $rules_file
}

# Extract with every coupling capacitance kept, pair by pair
proc flow_extract_with_couplings {rules_file} {
  extract_parasitics -ext_model_file $rules_file -pairs -coupling_threshold 0
}

# Write the failing paths as a table
proc flow_report_failing_paths {file slack_max max_count} {
  report_failing_paths -format tsv -slack_max $slack_max -max_count $max_count -file $file
}

# Check the signal wiring by metal and return the fault count
proc flow_check_wiring {} {
  check_wiring
}

# Run a body for each shape of a wire, with the shape in a variable
proc flow_foreach_wire_shape {shape_name wire body} {
  upvar 1 $shape_name shape
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set code [catch {uplevel 1 $body} result options]
    if {$code == 3} {
      break
    }
    if {$code != 0 && $code != 4} {
      dict incr options -level
      return -options $options $result
    }
  }
}
