# Timing scenes

# Read the fast corner and time both modes at both corners
proc read_scenes {} {
  global lib_dir slow_libraries fast_libraries scenes
  set slow_libraries {}
  set fast_libraries {}
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend slow_libraries [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
      set fast [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*]
      read_liberty $fast
      lappend fast_libraries $fast
    }
  }
  lappend slow_libraries $lib_dir/fakeram_256x128.lib
  lappend fast_libraries $lib_dir/fakeram_256x128.lib

  set ::clock_tree_built 1
  foreach mode {func shift} {
    set_mode $mode
    read_sdc [flow_sdc $mode]
  }
  set_mode func
  define_scene func_slow -mode func -liberty $slow_libraries
  define_scene func_fast -mode func -liberty $fast_libraries
  define_scene shift_slow -mode shift -liberty $slow_libraries
  define_scene shift_fast -mode shift -liberty $fast_libraries
  set scenes {func_slow func_fast shift_slow shift_fast}
  set_scene func_slow
}

# Worst slack, total negative slack and failing ends of a scene
proc scene_slack {scene side} {
  set worst ""
  foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set tns 0.0
  set failing [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  list $worst $tns [llength $failing]
}
