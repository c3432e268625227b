# Layout picture

if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}

set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/ocana_cmp"}]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "$results/reports"}]
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_pdn"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$reports/floorplan.png"}]
file mkdir [file dirname $picture]

# Read the abstracts and the stage's layout
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef} {
  read_lef $platform_dir/lef/$lef
}
read_def $results/$stage.def

# Save the picture without the dense M1, M2 and M8 supply lines
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
save_image -width $width -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Layers/M8 false} $picture
puts "Picture: $picture from $results/$stage.def"
