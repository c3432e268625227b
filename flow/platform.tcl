# ASAP7 platform setup

# Load the hooks that wrap the router's own commands. A run without them
# stops here, because the stages call the hooks throughout.
if {![info exists ::env(FLOW_HOOKS)] || $::env(FLOW_HOOKS) eq ""} {
  error "platform: FLOW_HOOKS is not set"
}
if {![file isfile $::env(FLOW_HOOKS)]} {
  error "platform: no hooks file $::env(FLOW_HOOKS)"
}
source $::env(FLOW_HOOKS)
source flow/settings.tcl

if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set platform_dir $::env(PLATFORM_DIR)
} elseif {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM

# Read the technology, cell and SRAM abstracts
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x128.lef

# Read the slow corner, LVT first so that it sets the units
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib

# Set wire and via parasitics
source $platform_dir/setRC.tcl
set rcx_rules_file $platform_dir/rcx_patterns.rules

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
# and without which the power grid analysis stops.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Name the site, tap and filler cells
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set filler_masters {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

# Bar the fractional drives and the flop that has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set_dont_use $dont_use_cells
