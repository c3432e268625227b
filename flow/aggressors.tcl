# Bus wires on the reserved tracks

set aggressors_prefix aggressor_

proc plain {name} {
  string map {\\ ""} $name
}

# Fill every reserved track with one wire across the die, each on a net and
# port of its own. The extractor skips a net that has no terminal.
proc aggressors_add {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set names {}
  foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      error "$layer_name has no track grid"
    }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set half_width [expr {[$layer getWidth] / 2}]
    for {set k 0} {$k < [llength $tracks]} {incr k 5} {
      set track [lindex $tracks $k]
      foreach span [rules_die_spans $horizontal $track] {
        lassign $span low high
        set name $::aggressors_prefix${layer_name}_$k
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath $layer ROUTED
        if {$horizontal} {
          $encoder addPoint [expr {$low + $half_width}] $track
          $encoder addPoint [expr {$high - $half_width}] $track
          set pin_box [list $low [expr {$track - $half_width}] [expr {$low + 2 * $half_width}] [expr {$track + $half_width}]]
        } else {
          $encoder addPoint $track [expr {$low + $half_width}]
          $encoder addPoint $track [expr {$high - $half_width}]
          set pin_box [list [expr {$track - $half_width}] $low [expr {$track + $half_width}] [expr {$low + 2 * $half_width}]]
        }
        $encoder end
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setIoType INPUT
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$pin_box
        $bpin setPlacementStatus FIRM
        lappend names $name
      }
    }
  }
  return $names
}

# Rewrite the extracted SPEF for the timer. Couplings between the design's own
# nets are grounded at their full value, as in sign-off, and only those to an
# aggressor stay couplings, so that the reader's coupling factor acts on them
# alone. The aggressors' own nets are left out. Returns each victim's coupling
# to the aggressors of each layer, in fF.
proc aggressors_split {source target {kept ""}} {
  set in [open $source r]
  set out [open $target w]
  set aggressors {}
  set victims {}
  set section header
  set skip 0
  while {[gets $in line] >= 0} {
    set first [string index $line 0]
    if {$first eq "*"} {
      set word [lindex [split $line] 0]
      switch -- $word {
        *NAME_MAP - *PORTS - *CONN - *CAP - *RES {
          set section $word
        }
        *I - *P {
          dict set own [lindex [split $line] 1] 1
        }
        *D_NET {
          set net_id [lindex $line 1]
          set skip [dict exists $aggressors $net_id]
          set section *D_NET
          set own [dict create]
          set coupled {M6 0.0 M7 0.0}
        }
        *END {
          if {!$skip && [dict get $coupled M6] + [dict get $coupled M7] > 0.0} {
            dict set victims $net_name $coupled
          }
          if {$skip} {
            set skip 0
            continue
          }
        }
        default {
          if {$section eq "*NAME_MAP"} {
            set id [lindex $line 0]
            set name [lindex [split $line] 1]
            if {[string match $::aggressors_prefix* $name]} {
              set layer [lindex [split [string range $name [string length $::aggressors_prefix] end] _] 0]
              dict set aggressors $id $layer
              dict set aggressors $name $layer
            }
            set names($id) $name
          }
        }
      }
      if {$word eq "*D_NET" && !$skip} {
        set net_name [plain $names($net_id)]
      }
    } elseif {$section eq "*PORTS" && [string match $::aggressors_prefix* $line]} {
      continue
    } elseif {$section eq "*CAP" && !$skip} {
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] == 4} {
        lassign $fields index first_node second_node value
        if {[string match "$net_id:*" $first_node] || [dict exists $own $first_node]} {
          set near $first_node
          set far $second_node
        } else {
          set near $second_node
          set far $first_node
        }
        set far_net [lindex [split $far :] 0]
        if {[dict exists $aggressors $far_net]} {
          set layer [dict get $aggressors $far_net]
          dict set coupled $layer [expr {[dict get $coupled $layer] + $value * 1000.0}]
          if {$kept ne "" && ![dict exists $kept $net_name]} continue
        } else {
          set line "$index $near $value"
        }
      }
    }
    if {!$skip} {
      puts $out $line
    }
  }
  close $in
  close $out
  return $victims
}

# Take the aggressor wires and their ports off again
proc aggressors_remove {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      odb::dbBTerm_destroy $bterm
    }
    odb::dbNet_destroy $net
  }
}
