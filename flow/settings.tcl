# Settings of an implementation
# The stages read their constraint files and their knobs here. Without FUNC_SDC, SHIFT_SDC and
# FLOW_SETTINGS they get the block's own. A speed grade names its constraint files in FUNC_SDC and
# SHIFT_SDC, and its settings file in FLOW_SETTINGS, which sets entries of flow_settings and may
# define procedures flow_step_NAME that the stages call at fixed points.

set flow_settings [dict create]
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  if {![file isfile $::env(FLOW_SETTINGS)]} {
    error "settings: no settings file $::env(FLOW_SETTINGS)"
  }
  source $::env(FLOW_SETTINGS)
}

# A knob's value, or the block's own where the settings give none
proc flow_setting {name default} {
  if {[dict exists $::flow_settings $name]} {
    return [dict get $::flow_settings $name]
  }
  return $default
}

# The constraint file of a mode, func or shift
proc flow_sdc {mode} {
  set variable [string toupper $mode]_SDC
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return constraints/$mode.sdc
}

# Run a step that the settings define, at global level; without one, do nothing
proc flow_step {name} {
  if {[llength [info procs ::flow_step_$name]]} {
    puts "settings: step $name"
    uplevel #0 ::flow_step_$name
  }
}
