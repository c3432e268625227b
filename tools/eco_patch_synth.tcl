# Synthesis of an ECO's patch logic

set platform_dir $::env(PLATFORM_DIR)
lassign $argv patch_rtl patch_sdc netlist
file mkdir [file dirname $netlist]

set_thread_count $::env(THREADS)

# Read the libraries and cell views of the frozen synthesis
set lib_dir $platform_dir/lib/NLDM
read_liberty [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
read_liberty [list \
  $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz]
read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef -library [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
flow_source $platform_dir/setRC.tcl

# Restrict the cell choice as the frozen synthesis does
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
  DHL* DLL*
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# Synthesize the patch on its own
read_rtl -top raw_limit_patch $patch_rtl
read_sdc $patch_sdc
synthesize -effort medium
write_netlist $netlist
report_cell_usage > [file rootname $netlist]_cells.txt
puts [format "patch synthesis: %d cells, worst slack %.1f ps" [llength [get_cells *]] [worst_slack -max]]
