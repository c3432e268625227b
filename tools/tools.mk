# Tool commands

THREADS := 8

# Synthesis
SYNTH = gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl
ECO_PATCH_SYNTH_RUN = $(SYNTH) tools/eco_patch_synth.tcl

# Place and route, one stage script at a time, with the hooks that the
# layout scripts call for the tool's own commands
PNR_HOOKS = tools/pnr_hooks.tcl
PNR_THREADS = -threads $(THREADS)
PNR = FLOW_HOOKS=$(PNR_HOOKS) laypnr -no_init -no_splash $(PNR_THREADS) -exit

# The routing ECO's check of the wiring
export ECO_HOOKS := tools/eco_hooks.tcl

# GDS merge and layout pictures, by open tools
KLAYOUT = klayout
gds_merge = $(KLAYOUT) -zz -rd def=$(1) -rd gds=$(2) -rd platform_dir=$(PLATFORM_DIR) -r scripts/def2gds.py
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# Simulator
# $(1) top, $(2) sources, $(3) include folders, $(4) defines, $(5) timescale, $(6) plusargs
SIM = poppy sim --threads $(THREADS)
sim_run = $(SIM) --top $(1) $(addprefix -I,$(3)) $(addprefix -D,$(4)) $(if $(5),--timescale $(5)) $(2) $(6)

# Equivalence
EQ_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQ_LIBERTY = \
  $(EQ_LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $(EQ_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(EQ_LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $(EQ_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(EQ_LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $(EQ_LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $(EQ_LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
  $(EQ_LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
  $(EQ_LIB_DIR)/fakeram_256x128.lib
EQ_BUDGET_S = 3600
layout_netlist = LAYOUT_DB=$(1) LAYOUT_NETLIST=$(2) $(PNR) tools/layout_netlist.tcl
eq_reference = $(SYNTH) ref --top ocana_cmp $(addprefix --lib ,$(EQ_LIBERTY)) $(if $(filter layout,$(1)),--remove-port scan_out)
eq_job = tclsh tools/eqcheck_job.tcl $(1) $(2) $(3) $(4) $(THREADS) $(EQ_BUDGET_S) $(EQ_LIBERTY)
EQUIV_RUN = eqcheck --config

# Sign-off
SIGNOFF = signoff
