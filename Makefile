# Ocana-CMP build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.ONESHELL:

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export RESULTS := build/ocana_cmp
export LOGS := $(RESULTS)/logs
export REPORTS := $(RESULTS)/reports

include tools/tools.mk
export THREADS

RTL := $(sort $(wildcard rtl/*.sv))

# Constraint files and layout settings
# The block's own by default. A speed grade's build names its own, and the stages read them through
# these variables (flow/settings.tcl). FLOW_SETTINGS_SOURCES lists the scripts that a settings file
# sources, so that a change to them runs the stages again.
export FUNC_SDC ?= constraints/func.sdc
export SHIFT_SDC ?= constraints/shift.sdc
export FLOW_SETTINGS ?=
FLOW_SETTINGS_SOURCES ?=
SDC := $(FUNC_SDC) $(SHIFT_SDC)
FLOW_COMMON := flow/platform.tcl flow/settings.tcl flow/rules.tcl flow/scan.tcl flow/scenes.tcl $(PNR_HOOKS) $(FLOW_SETTINGS) \
  $(FLOW_SETTINGS_SOURCES)
STAMPS := $(RESULTS)/stamps

.PHONY: all synth floorplan pdn place cts route eco final bench equivalence early checks ci clean FORCE

all: place

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
pdn: $(RESULTS)/3_pdn.odb
place: $(RESULTS)/4_place.odb
cts: $(RESULTS)/5_cts.odb
route: $(RESULTS)/6_route.odb
eco: $(RESULTS)/6_eco.odb
final: $(RESULTS)/final.odb

$(LOGS) $(REPORTS):
	mkdir -p $@

# Stage stamps
# A stamp holds the hashes of a stage's inputs and command, and is rewritten only when they change,
# so a stage runs again on new content and never on a new date alone. The thread count and the
# results folder are left out, because the stages give the same layout at any thread count.
# $(1) input files, $(2) command
define stamp_inputs
$(shell mkdir -p $(@D))$(file >$@.command,$(subst $(RESULTS)/,,$(subst $(PNR_THREADS),,$(2))))
sha256sum $(1) $@.command | sed 's| $(RESULTS)/| |' > $@.new
if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# $(1) stage script, $(2) log, $(3) output
define run_stage
$(PNR) $(1) 2>&1 | tee $(LOGS)/$(2).log
test -s $(3)
endef

# Synthesis
SYNTH_COMMAND = $(SYNTH_RUN) $(RTL)

$(STAMPS)/synth.sha: FORCE
	@$(call stamp_inputs,$(RTL) $(FUNC_SDC) tools/synth.tcl,$(SYNTH_COMMAND))

$(RESULTS)/1_synth.v: $(STAMPS)/synth.sha | $(LOGS) $(REPORTS)
	$(SYNTH_COMMAND) 2>&1 | tee $(LOGS)/1_synth.log
	test -s $@

# Floorplan, power grid and placement
$(STAMPS)/floorplan.sha: $(RESULTS)/1_synth.v FORCE
	@$(call stamp_inputs,$< flow/floorplan.tcl $(FLOW_COMMON) $(SDC),$(PNR) flow/floorplan.tcl)

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha | $(LOGS) $(REPORTS)
	$(call run_stage,flow/floorplan.tcl,2_floorplan,$@)

$(STAMPS)/pdn.sha: $(RESULTS)/2_floorplan.odb FORCE
	@$(call stamp_inputs,$< flow/pdn.tcl $(FLOW_COMMON),$(PNR) flow/pdn.tcl)

$(RESULTS)/3_pdn.odb: $(STAMPS)/pdn.sha | $(LOGS) $(REPORTS)
	$(call run_stage,flow/pdn.tcl,3_pdn,$@)

$(STAMPS)/place.sha: $(RESULTS)/3_pdn.odb FORCE
	@$(call stamp_inputs,$< flow/place.tcl $(FLOW_COMMON) $(SDC),$(PNR) flow/place.tcl)

$(RESULTS)/4_place.odb: $(STAMPS)/place.sha | $(LOGS) $(REPORTS)
	$(call run_stage,flow/place.tcl,4_place,$@)

$(RESULTS)/2_floorplan.def: $(RESULTS)/2_floorplan.odb ;
$(RESULTS)/3_pdn.def: $(RESULTS)/3_pdn.odb ;
$(RESULTS)/4_place.def: $(RESULTS)/4_place.odb ;

# Clock tree, routing, the routing ECO and the final layout
$(STAMPS)/cts.sha: $(RESULTS)/4_place.odb FORCE
	@$(call stamp_inputs,$< flow/cts.tcl $(FLOW_COMMON) $(SDC),$(PNR) flow/cts.tcl)

$(RESULTS)/5_cts.odb: $(STAMPS)/cts.sha | $(LOGS) $(REPORTS)
	$(call run_stage,flow/cts.tcl,5_cts,$@)

$(STAMPS)/route.sha: $(RESULTS)/5_cts.odb FORCE
	@$(call stamp_inputs,$< flow/route.tcl $(FLOW_COMMON) $(SDC),$(PNR) flow/route.tcl)

$(RESULTS)/6_route.odb: $(STAMPS)/route.sha | $(LOGS) $(REPORTS)
	$(call run_stage,flow/route.tcl,6_route,$@)

# The ECO stage fails on a rule that its layout breaks, and appends the rule check to its report.
ECO_RULE_CHECK = python3 scripts/rule_check.py $(RESULTS)/6_eco.def

# V0s that the routing buries in M1, which the ECO routes again. The check reads the merged GDS,
# since the V0s lie inside the cells.
PYTHON_EXE ?= python3
VIA0_POSITIONS := $(RESULTS)/6_route_via0.txt

$(VIA0_POSITIONS): $(RESULTS)/6_route.def scripts/via0_check.py scripts/def2gds.py | $(LOGS)
	$(call gds_merge,$(RESULTS)/6_route.def,$(RESULTS)/6_route.gds) 2>&1 | tee $(LOGS)/6_route_gds.log
	status=0
	$(PYTHON_EXE) scripts/via0_check.py $(RESULTS)/6_route.gds --positions $@.new 2>&1 | tee $(LOGS)/6_route_via0.log || status=$$?
	test $$status -le 1
	mv $@.new $@

$(STAMPS)/eco.sha: $(RESULTS)/6_route.odb $(VIA0_POSITIONS) FORCE
	@$(call stamp_inputs,$< $(VIA0_POSITIONS) flow/eco.tcl flow/via0.tcl flow/wiring.tcl scripts/via0_check.py scripts/def2gds.py flow/aggressors.tcl $(ECO_HOOKS) scripts/rule_check.py $(FLOW_COMMON) $(SDC),$(PNR) flow/eco.tcl $(ECO_RULE_CHECK))

$(RESULTS)/6_eco.odb: $(STAMPS)/eco.sha | $(LOGS) $(REPORTS)
	$(call run_stage,flow/eco.tcl,6_eco,$@)
	echo >> $(REPORTS)/6_eco.rpt
	$(ECO_RULE_CHECK) 2>&1 | tee -a $(REPORTS)/6_eco.rpt

$(STAMPS)/final.sha: $(RESULTS)/6_eco.odb FORCE
	@$(call stamp_inputs,$< flow/finish.tcl flow/picture.tcl scripts/def2gds.py $(FLOW_COMMON),$(PNR) flow/finish.tcl $(call gds_merge,$(RESULTS)/final.def,$(RESULTS)/final.gds) $(PICTURE_RUN))

$(RESULTS)/final.odb: $(STAMPS)/final.sha | $(LOGS) $(REPORTS)
	$(call run_stage,flow/finish.tcl,7_final,$@)
	$(call gds_merge,$(RESULTS)/final.def,$(RESULTS)/final.gds) 2>&1 | tee $(LOGS)/7_gds.log
	test -s $(RESULTS)/final.gds
	PICTURE_STAGE=final PICTURE=$(REPORTS)/final.png PICTURE_WIDTH=800 $(PICTURE_RUN) flow/picture.tcl 2>&1 | tee $(LOGS)/7_picture.log

$(RESULTS)/5_cts.def: $(RESULTS)/5_cts.odb ;
$(RESULTS)/6_route.def: $(RESULTS)/6_route.odb ;
$(RESULTS)/6_eco.def: $(RESULTS)/6_eco.odb ;
$(RESULTS)/final.def $(RESULTS)/final.v $(RESULTS)/final.gds: $(RESULTS)/final.odb ;

# Testbench, every run that the design file lists
# The models of the clock gate cell and the page buffer stand in for the kit's, as in sign-off.
DESIGN_JSON := design.json
BENCH_DIR := build/bench
SIM_MODELS := model/ICGx1_ASAP7_75t_L.sv model/fakeram_256x128.sv
json_field = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; from functools import reduce; value = reduce(lambda node, key: (node or {}).get(key), sys.argv[2:], json.load(open(sys.argv[1]))); print(" ".join(value) if isinstance(value, list) else ("" if value is None else value))' $(DESIGN_JSON) $(1)))

bench:
	@test -f $(DESIGN_JSON)
	mkdir -p $(BENCH_DIR)
	failed=0
	period="$$(python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')"
	while read -r plusargs; do
	  name="$$(echo "$$plusargs" | tr -d + | tr ' ' ,)"
	  echo "bench: $$name"
	  if $(call sim_run,$(call json_field,bench top),$(SIM_MODELS) $(call json_field,files) $(call json_field,bench files),$(call json_field,inc) $(call json_field,bench inc),$(call json_field,defines) $(call json_field,bench defines),$(call json_field,bench timescale),$$plusargs +period_ns=$$period) > $(BENCH_DIR)/$$name.log 2>&1 \
	     && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log \
	     && [ "$$(tail -n 1 $(BENCH_DIR)/$$name.log)" = "BENCH PASS" ]; then
	    echo "bench: $$name passed"
	  else
	    echo "bench: $$name FAILED, see $(BENCH_DIR)/$$name.log"
	    failed=1
	  fi
	done < <(python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')
	exit $$failed

# Equivalence of a netlist with the RTL
# The synthesized netlist is checked by default, and NETLIST=build/ocana_cmp/4_place.v checks the
# netlist written from the placed database.
NETLIST ?= $(RESULTS)/1_synth.v
EQ_STAGE := $(if $(filter $(RESULTS)/1_synth.v,$(NETLIST)),synthesis,layout)
EQ_CHECK := equivalence/$(basename $(notdir $(NETLIST)))

$(RESULTS)/%.v: $(RESULTS)/%.odb
	$(call layout_netlist,$<,$@)

equivalence: $(NETLIST) $(RESULTS)/1_synth.v
	rm -rf $(RESULTS)/$(EQ_CHECK)
	mkdir -p $(RESULTS)/$(EQ_CHECK)
	$(call eq_reference,$(EQ_STAGE)) -o $(RESULTS)/$(EQ_CHECK)/ref.v $(RTL)
	$(call eq_job,$(EQ_STAGE),$(NETLIST),$(RESULTS),$(EQ_CHECK))
	cd "$$(realpath $(RESULTS))" && $(EQUIV_RUN) $(EQ_CHECK)/job.yaml

# Early sign-off of the placed design
early: $(RESULTS)/4_place.def
	$(SIGNOFF) run signoff/ocana_cmp.toml --early $<

clean:
	rm -rf $(RESULTS) build/synth $(BENCH_DIR)

# Layout checks of the placed design
checks: $(RESULTS)/4_place.def
	python3 scripts/rule_check.py $<
	python3 scripts/floorplan_check.py $<

# Continuous integration
# The function checks of release 1.1, of the raw-limit ECO's patched copy, of the 1 GHz grade's copy
# and of the low-power layout's copy run beside the flow. The 1 GHz low-power layout's function is
# the low-power layout's copy, so only its locked limits and design file are checked.
# The flow stops on an illegal macro, an unconnected supply or a failed placement check, and the early
# sign-off on an unconstrained endpoint or a constraint that matches nothing.
CI_DIR := build/ci

ci:
	mkdir -p $(CI_DIR)
	sh scripts/test_checks.sh
	$(SIGNOFF) run signoff/ocana_cmp.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_DIR)/function > $(CI_DIR)/function.log 2>&1 &
	function_job=$$!
	$(MAKE) --no-print-directory eco-source
	$(SIGNOFF) run signoff/ocana_cmp_raw_limit.toml --only lock,design,bench -j 2 --out $(CI_DIR)/eco_function > $(CI_DIR)/eco_function.log 2>&1 &
	eco_function_job=$$!
	$(MAKE) --no-print-directory grade-source
	$(SIGNOFF) run signoff/ocana_cmp_$(GRADE).toml --only lock,design,bench -j 2 --out $(CI_DIR)/grade_function > $(CI_DIR)/grade_function.log 2>&1 &
	grade_function_job=$$!
	$(MAKE) --no-print-directory low-power-source
	$(SIGNOFF) run signoff/ocana_cmp_low_power.toml --only lock,design,bench -j 2 --out $(CI_DIR)/low_power_function > $(CI_DIR)/low_power_function.log 2>&1 &
	low_power_function_job=$$!
	$(MAKE) --no-print-directory grade-low-power-source
	$(SIGNOFF) run signoff/ocana_cmp_$(GRADE)_low_power.toml --only lock,design -j 2 --out $(CI_DIR)/grade_low_power_design \
	  > $(CI_DIR)/grade_low_power_design.log 2>&1 &
	grade_low_power_design_job=$$!
	$(MAKE) --no-print-directory spares-source
	$(SIGNOFF) run signoff/ocana_cmp_spares.toml --only lock,design -j 2 --out $(CI_DIR)/spares_design > $(CI_DIR)/spares_design.log 2>&1 &
	spares_design_job=$$!
	$(MAKE) --no-print-directory irq-test-source
	$(SIGNOFF) run signoff/ocana_cmp_irq_test.toml --only lock,design,bench -j 2 --out $(CI_DIR)/irq_test_function \
	  > $(CI_DIR)/irq_test_function.log 2>&1 &
	irq_test_function_job=$$!
	$(MAKE) --no-print-directory crossing-source
	$(SIGNOFF) run signoff/ocana_cmp_crossing.toml --only lock,design,bench -j 2 --out $(CI_DIR)/crossing_function \
	  > $(CI_DIR)/crossing_function.log 2>&1 &
	crossing_function_job=$$!
	$(MAKE) --no-print-directory grade-crossing-source
	$(SIGNOFF) run signoff/ocana_cmp_$(GRADE)_crossing.toml --only lock,design,bench -j 2 --out $(CI_DIR)/grade_crossing_function \
	  > $(CI_DIR)/grade_crossing_function.log 2>&1 &
	grade_crossing_function_job=$$!
	$(MAKE) place
	$(MAKE) checks
	$(MAKE) equivalence NETLIST=$(RESULTS)/4_place.v
	$(SIGNOFF) run signoff/ocana_cmp.toml --early $(RESULTS)/4_place.def -j 8 --out $(CI_DIR)/early | tee $(CI_DIR)/early.log
	grep -q '^SIGNOFF PARTIAL' $(CI_DIR)/early.log
	status=0
	wait $$function_job || status=$$?
	cat $(CI_DIR)/function.log
	grep -q '^SIGNOFF PARTIAL' $(CI_DIR)/function.log && [ $$status -eq 0 ]
	wait $$eco_function_job || status=$$?
	cat $(CI_DIR)/eco_function.log
	grep -q '^SIGNOFF PARTIAL' $(CI_DIR)/eco_function.log && [ $$status -eq 0 ]
	wait $$grade_function_job || status=$$?
	cat $(CI_DIR)/grade_function.log
	grep -q '^SIGNOFF PARTIAL' $(CI_DIR)/grade_function.log && [ $$status -eq 0 ]
	wait $$low_power_function_job || status=$$?
	cat $(CI_DIR)/low_power_function.log
	grep -q '^SIGNOFF PARTIAL' $(CI_DIR)/low_power_function.log && [ $$status -eq 0 ]
	wait $$grade_low_power_design_job || status=$$?
	cat $(CI_DIR)/grade_low_power_design.log
	grep -q '^SIGNOFF PARTIAL' $(CI_DIR)/grade_low_power_design.log && [ $$status -eq 0 ]
	wait $$spares_design_job || status=$$?
	cat $(CI_DIR)/spares_design.log
	grep -q '^SIGNOFF PARTIAL' $(CI_DIR)/spares_design.log && [ $$status -eq 0 ]
	wait $$irq_test_function_job || status=$$?
	cat $(CI_DIR)/irq_test_function.log
	grep -q '^SIGNOFF PARTIAL' $(CI_DIR)/irq_test_function.log && [ $$status -eq 0 ]
	wait $$crossing_function_job || status=$$?
	cat $(CI_DIR)/crossing_function.log
	grep -q '^SIGNOFF PARTIAL' $(CI_DIR)/crossing_function.log && [ $$status -eq 0 ]
	wait $$grade_crossing_function_job || status=$$?
	cat $(CI_DIR)/grade_crossing_function.log
	grep -q '^SIGNOFF PARTIAL' $(CI_DIR)/grade_crossing_function.log && [ $$status -eq 0 ]

# Own checks of the routed design
# Run these after 'make final'. They read the layout as it stands and never rebuild it.
OWN := build/own
CELL_FUNCTIONS = $(sort $(foreach vt,LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*)))
SCAN_NETLIST ?= $(RESULTS)/final.v
SCAN_CHAINS ?= $(REPORTS)/scan_chains.txt
SCAN_SHIFT_OPTIONS ?=
FOURSTATE_OPTIONS ?=
PORT_SKEW_LAYOUT ?= $(RESULTS)/final.odb
PORT_SKEW_CORNERS ?= slow fast
PORT_SKEW_CASE ?=
PORT_SKEW_LEAD_PS ?= 50.0
VT_MIX_INPUT ?= $(RESULTS)/final.v
CELL_COUNT_INPUT ?= $(RESULTS)/final.def
CELL_COUNT_OPTIONS ?=
HOLD_BUFFERS_INPUT ?= $(RESULTS)/final.def
HOLD_BUFFERS_OPTIONS ?= --before $(RESULTS)/6_route.def --expect-min 1 --report $(REPORTS)/hold_buffers.rpt
VIA0_CHECK_INPUT ?= $(RESULTS)/final.gds
OWN_CHECKS := scan-shift fourstate port-skew vt-mix cell-count hold-buffers via0-check

.PHONY: own-checks $(OWN_CHECKS) test-own-checks

own-checks:
	failed=""
	for check in $(OWN_CHECKS); do
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"
	done
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi
	echo "own-checks: PASS $(OWN_CHECKS)"

scan-shift:
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --liberty $(CELL_FUNCTIONS) --model model/fakeram_256x128.sv --work $(OWN)/scan \
	  --simulator '$(call sim_run,{top},{sources},,,1ns/1ps,)' $(SCAN_SHIFT_OPTIONS)

FOURSTATE_MODEL ?= model/cmp_model_pkg.sv

fourstate:
	python3 scripts/fourstate_sim.py --sources $(SIM_MODELS) $(FOURSTATE_MODEL) $(call json_field,files) \
	  --work $(OWN)/fourstate --simulator '$(call sim_run,{top},{sources},,,1ns/1ps,)' $(FOURSTATE_OPTIONS)

port-skew:
	mkdir -p $(OWN)
	failed=0
	for corner in $(PORT_SKEW_CORNERS); do
	  CORNER=$$corner LAYOUT=$(PORT_SKEW_LAYOUT) PORT_SKEW_CASE='$(PORT_SKEW_CASE)' PORT_SKEW_LEAD_PS=$(PORT_SKEW_LEAD_PS) \
	    $(PNR) scripts/port_skew.tcl \
	    2>&1 | tee $(OWN)/port_skew_$$corner.log || failed=1
	done
	exit $$failed

vt-mix:
	python3 scripts/vt_mix.py $(VT_MIX_INPUT)

cell-count:
	python3 scripts/cell_count.py $(CELL_COUNT_INPUT) $(CELL_COUNT_OPTIONS)

hold-buffers:
	python3 scripts/hold_buffers.py $(HOLD_BUFFERS_INPUT) $(HOLD_BUFFERS_OPTIONS)

via0-check:
	mkdir -p $(OWN)
	$(PYTHON_EXE) scripts/via0_check.py $(VIA0_CHECK_INPUT) --positions $(OWN)/via0_positions.txt

# Worst setup paths by class of one stage's layout, 4_place to final
PATH_GROUPS_STAGE ?= final

.PHONY: path-groups

path-groups:
	LAYOUT=$(RESULTS)/$(PATH_GROUPS_STAGE).odb REPORT=$(REPORTS)/path_groups_$(PATH_GROUPS_STAGE).rpt \
	  PARASITICS=$(if $(filter 4_place 5_cts,$(PATH_GROUPS_STAGE)),placement,extracted) \
	  $(PNR) scripts/path_groups.tcl 2>&1 | tee $(LOGS)/path_groups_$(PATH_GROUPS_STAGE).log
	cat $(REPORTS)/path_groups_$(PATH_GROUPS_STAGE).rpt

# The routing ECO's wiring repair on a copy of a routed layout in memory: the check must find a net
# whose wire is taken off, and the repair must route it again
WIRING_LAYOUT ?= $(RESULTS)/final.odb

.PHONY: wiring-repair-test

wiring-repair-test:
	mkdir -p $(OWN)
	WIRING_LAYOUT=$(WIRING_LAYOUT) $(PNR) scripts/wiring_repair_test.tcl 2>&1 | tee $(OWN)/wiring_repair_test.log

# Each own check failing once on a bad input
test-own-checks:
	sh scripts/test_own_checks.sh $(OWN)/test

# Power by group and by unit of a sign-off run
# POWER_BEFORE names an earlier run folder to set side by side with POWER_RUN.
POWER_RUN ?= build/signoff/ocana_cmp_raw_limit
POWER_REPORT ?= $(POWER_RUN)/power_breakdown.rpt
POWER_BEFORE ?=
POWER_OPTIONS ?=

.PHONY: power-breakdown

power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_RUN) --report $(POWER_REPORT) \
	  $(if $(POWER_BEFORE),--before $(POWER_BEFORE)) $(POWER_OPTIONS)

# Timing with the reserved tracks filled
# The routed layout is read as it stands. A copy with a wire on every reserved M6 and M7 track is
# written, extracted and timed under AGGRESSOR_WORK, and AGGRESSOR_CASE names a Tcl file that is
# sourced on that copy before extraction.
AGGRESSOR_LAYOUT ?= $(RESULTS)/final.odb
AGGRESSOR_WORK ?= build/aggressor
AGGRESSOR_CASE ?=

.PHONY: aggressor-timing

aggressor-timing: THREADS := 4
aggressor-timing:
	mkdir -p $(AGGRESSOR_WORK)
	LAYOUT=$(AGGRESSOR_LAYOUT) AGGRESSOR_WORK=$(AGGRESSOR_WORK) AGGRESSOR_CASE='$(AGGRESSOR_CASE)' \
	  $(PNR) scripts/aggressor_timing.tcl 2>&1 | tee $(AGGRESSOR_WORK)/aggressor_timing.log

# Hand-off views
# Each corner's timing model is written in a session of its own, because with several corners
# loaded every model takes the slow corner's clock-to-output. The slow session also writes the
# views that have no corner. The rule check of the final layout is handed off as a report, and
# the integration check then reads the views as the chip will.
HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_CORNERS := slow typical fast
HANDOFF_CORNER_FREE := $(addprefix $(HANDOFF)/ocana_cmp,.lef .v _func.sdc _shift.sdc)
HANDOFF_RULE_REPORT := $(HANDOFF)/ocana_cmp_rule_check.rpt
HANDOFF_VIEWS := $(HANDOFF)/ocana_cmp.gds $(HANDOFF_CORNER_FREE) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ocana_cmp_$(corner).lib $(HANDOFF)/ocana_cmp_$(corner).spef) \
  $(HANDOFF_RULE_REPORT)
HANDOFF_INPUTS := $(HANDOFF_RESULTS)/final.odb flow/handoff.tcl flow/rules.tcl $(SDC)

# $(1) corner, $(2) files that the session writes
define handoff_session
mkdir -p $(HANDOFF) $(HANDOFF_WORK)
RESULTS=$(HANDOFF_RESULTS) CORNER=$(1) HANDOFF=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) $(PNR) flow/handoff.tcl 2>&1 | tee $(HANDOFF_WORK)/handoff_$(1).log
for view in $(2); do test -s $$view; done
endef

.PHONY: handoff abstract-check integration-check

handoff: $(HANDOFF_VIEWS)
	ls -l $(HANDOFF_VIEWS)
	status=0
	$(MAKE) --no-print-directory integration-check || status=1
	if ! grep -q '^rule_check: PASS' $(HANDOFF_RULE_REPORT); then
	  echo "handoff: the rule check of the final layout did not pass, see $(HANDOFF_RULE_REPORT)"
	  status=1
	fi
	exit $$status

$(HANDOFF)/ocana_cmp_slow.lib $(HANDOFF)/ocana_cmp_slow.spef $(HANDOFF_CORNER_FREE) &: $(HANDOFF_INPUTS)
	$(call handoff_session,slow,$(HANDOFF)/ocana_cmp_slow.lib $(HANDOFF)/ocana_cmp_slow.spef $(HANDOFF_CORNER_FREE))

$(HANDOFF)/ocana_cmp_typical.lib $(HANDOFF)/ocana_cmp_typical.spef &: $(HANDOFF_INPUTS)
	$(call handoff_session,typical,$(HANDOFF)/ocana_cmp_typical.lib $(HANDOFF)/ocana_cmp_typical.spef)

$(HANDOFF)/ocana_cmp_fast.lib $(HANDOFF)/ocana_cmp_fast.spef &: $(HANDOFF_INPUTS)
	$(call handoff_session,fast,$(HANDOFF)/ocana_cmp_fast.lib $(HANDOFF)/ocana_cmp_fast.spef)

$(HANDOFF)/ocana_cmp.gds: $(HANDOFF_RESULTS)/final.gds
	mkdir -p $(@D)
	cp $< $@

# The report is kept when the check finds a miss, and make handoff fails on it at the end. A check
# that could not run fails here.
$(HANDOFF_RULE_REPORT): $(HANDOFF_RESULTS)/final.def scripts/rule_check.py
	mkdir -p $(@D)
	status=0
	python3 scripts/rule_check.py $< > $@.new 2>&1 || status=$$?
	cat $@.new
	test $$status -le 1
	mv $@.new $@

# Integration check of the views
# The block's own timing is read at each corner from the netlist and parasitics, in a session of
# its own, and a top level then reads the technology, the abstract and the models. It reads the
# views as they stand and never rebuilds them. INTEGRATION_CASE names a Tcl file that is sourced
# in the top level before it reads the views. The GDS must carry each page buffer as an empty cell,
# placed as in the layout, for the chip to merge the SRAM's own layout into.
INTEGRATION_WORK ?= $(HANDOFF_WORK)/integration
INTEGRATION_GDS ?= $(HANDOFF)/ocana_cmp.gds
INTEGRATION_CORNERS ?= $(HANDOFF_CORNERS)
INTEGRATION_CASE ?=

integration-check:
	mkdir -p $(INTEGRATION_WORK)
	rm -f $(INTEGRATION_WORK)/block_*.tcl
	status=0
	$(PYTHON_EXE) scripts/integration_gds.py $(INTEGRATION_GDS) $(HANDOFF_RESULTS)/final.def 2>&1 \
	  | tee $(INTEGRATION_WORK)/integration_gds.log || status=1
	for corner in $(INTEGRATION_CORNERS); do
	  INTEGRATION_STEP=block CORNER=$$corner HANDOFF=$(HANDOFF) INTEGRATION_WORK=$(INTEGRATION_WORK) \
	    $(PNR) scripts/integration_check.tcl 2>&1 | tee $(INTEGRATION_WORK)/block_$$corner.log
	done
	INTEGRATION_STEP=top INTEGRATION_CORNERS='$(INTEGRATION_CORNERS)' INTEGRATION_CASE='$(INTEGRATION_CASE)' \
	  HANDOFF=$(HANDOFF) INTEGRATION_WORK=$(INTEGRATION_WORK) \
	  $(PNR) scripts/integration_check.tcl 2>&1 | tee $(INTEGRATION_WORK)/integration_check.log || status=1
	if [ $$status -ne 0 ]; then
	  echo "integration-check: FAIL, see $(INTEGRATION_WORK)/integration_gds.log and integration_check.log"
	fi
	exit $$status

# Abstract against the outline, pin sides and reserved tracks, with the pin table of the
# integration notes
abstract-check: $(HANDOFF)/ocana_cmp.lef
	mkdir -p $(HANDOFF_WORK)
	python3 scripts/abstract_check.py --pin-table $(HANDOFF_WORK)/ocana_cmp_pins.rst $<

.PHONY: signoff

# Sign-off of the whole design from its sources, then the project's own checks
# SIGNOFF_OPTIONS passes --record or --release to the sign-off run.
SIGNOFF_OPTIONS ?=

signoff: final handoff
	status=0
	$(SIGNOFF) run signoff/ocana_cmp.toml -j $(THREADS) $(SIGNOFF_OPTIONS) | tee build/signoff.log || status=1
	python3 scripts/rule_check.py $(RESULTS)/final.def || status=1
	python3 scripts/floorplan_check.py $(RESULTS)/final.def || status=1
	for check in own-checks abstract-check aggressor-timing; do
	  $(MAKE) --no-print-directory $$check || status=1
	done
	exit $$status

# Pictures
# The placement and the clock trunks are drawn from the final layout, the congestion from a global
# route of the clock tree stage's layout. Like the own checks, this reads the layout as it stands and
# never rebuilds it. Each picture stays at full size in the reports, and a copy 960 pixels wide goes
# to runs/.
PICTURES := placement clock congestion
PICTURE_THREADS := 2
IMAGEMAGICK := magick

.PHONY: pictures

pictures:
	for stage in 5_cts final; do
	  test -s $(RESULTS)/$$stage.def || { echo "pictures: no $(RESULTS)/$$stage.def, run make final first"; exit 1; }
	done
	mkdir -p $(LOGS) $(REPORTS) runs
	for picture in $(PICTURES); do
	  echo "pictures: $$picture"
	  rm -f $(REPORTS)/$$picture.png $(REPORTS)/$${picture}_detail.png
	  PICTURE=$$picture $(PICTURE_RUN) -threads $(PICTURE_THREADS) -gui flow/pictures.tcl 2>&1 | tee $(LOGS)/pictures_$$picture.log
	  test -s $(REPORTS)/$$picture.png
	done
	# Set the clock detail into the notch, at the top right of the 1600-pixel picture
	$(IMAGEMAGICK) $(REPORTS)/clock.png \( $(REPORTS)/clock_detail.png -bordercolor white -border 2 \) \
	  -gravity northeast -geometry +48+48 -composite $(REPORTS)/clock.png
	for picture in $(PICTURES); do
	  $(IMAGEMAGICK) $(REPORTS)/$$picture.png -resize 960x -dither None -colors 256 PNG8:runs/$$picture.png
	done
	ls -l $(addprefix runs/,$(addsuffix .png,$(PICTURES)))

# Proofs of surviving mutants
# Mutants 95 and 104 of the sign-off draw change no output, which an induction on a miter of the
# original and each mutant proves. Mutant 99 delays a counter snapshot, and its task must find the
# read of STATUS that differs. The copies take the files that DESIGN_JSON lists, so
# low-power-mutant-proofs runs the same proofs on release 1.4's patched copy.
PROOF_DIR ?= build/proofs

.PHONY: mutant-proofs

mutant-proofs:
	rm -rf $(PROOF_DIR)
	tclsh tests/proofs/mutate.tcl -design $(DESIGN_JSON) 0 $(PROOF_DIR)/original proof
	for number in 95 104 99; do
	  tclsh tests/proofs/mutate.tcl -design $(DESIGN_JSON) $$number $(PROOF_DIR)/mutant$$number proof
	done
	PROOF_DIR=$(PROOF_DIR) sby -f -j 3 --prefix $(PROOF_DIR)/run tests/proofs/mutants.sby

# Release 1.2: the raw limit, an ECO on release 1.1's layout
# The frozen sources stay as they are. The ECO's patches are applied to a copy of rtl/, model/ and
# tb/ under ECO_RESULTS, which its synthesis, bench and sign-off read.
ECO := raw_limit
ECO_DIR := eco/$(ECO)
ECO_RESULTS := build/$(ECO)
ECO_REPORTS := $(ECO_RESULTS)/reports
ECO_LOGS := $(ECO_RESULTS)/logs
ECO_STAMPS := $(ECO_RESULTS)/stamps
ECO_SOURCE := $(ECO_RESULTS)/src
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_FROZEN := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(RTL))
ECO_DESIGN_JSON := $(ECO_DIR)/design.json

.PHONY: eco-source eco-synth eco-bench

eco-source: $(ECO_STAMPS)/source.sha

# A patched copy of rtl/, model/ and tb/, made again when a frozen source or a patch changes
# $(1) folder of the copy, $(2) patches in the order applied
define patched_copy
@mkdir -p $(@D)
sha256sum $(ECO_FROZEN) $(2) > $@.new
if cmp -s $@.new $@ && test -d $(1); then rm $@.new; exit 0; fi
rm -rf $(1)
mkdir -p $(1)
cp -r rtl model tb $(1)/
for patch in $(2); do
  echo "$(notdir $(1)): $$patch"
  patch -p1 -s --no-backup-if-mismatch -d $(1) < $$patch
done
mv $@.new $@
endef

$(ECO_STAMPS)/source.sha: FORCE
	$(call patched_copy,$(ECO_SOURCE),$(ECO_PATCHES))

$(ECO_RTL): $(ECO_STAMPS)/source.sha ;

# Synthesis of the patched copy with the frozen script
eco-synth: $(ECO_RESULTS)/1_synth.v

$(ECO_STAMPS)/synth.sha: $(ECO_STAMPS)/source.sha FORCE
	@$(call stamp_inputs,$(ECO_RTL) constraints/func.sdc tools/synth.tcl,$(SYNTH_RUN) $(ECO_RTL))

$(ECO_RESULTS)/1_synth.v: $(ECO_STAMPS)/synth.sha
	mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) FUNC_SDC=constraints/func.sdc $(SYNTH_RUN) $(ECO_RTL) 2>&1 | tee $(ECO_LOGS)/1_synth.log
	test -s $@

# Testbench of the patched copy, every run that its design file lists
eco-bench: eco-source
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(ECO_DESIGN_JSON) BENCH_DIR=$(ECO_RESULTS)/bench

# Patch logic of the ECO, synthesized on its own, and its netlist change
# The change names each new cell and net and the objects of the start layout that they connect to.
ECO_PATCH_NETLIST := $(ECO_RESULTS)/patch.v
ECO_CHANGE := $(ECO_RESULTS)/change.txt

$(ECO_STAMPS)/patch.sha: FORCE
	@$(call stamp_inputs,$(ECO_DIR)/patch.sv $(ECO_DIR)/patch.sdc tools/eco_patch_synth.tcl,$(ECO_PATCH_SYNTH_RUN))

$(ECO_PATCH_NETLIST): $(ECO_STAMPS)/patch.sha
	mkdir -p $(ECO_LOGS)
	$(ECO_PATCH_SYNTH_RUN) $(ECO_DIR)/patch.sv $(ECO_DIR)/patch.sdc $@ 2>&1 | tee $(ECO_LOGS)/patch_synth.log
	test -s $@

$(ECO_CHANGE): $(ECO_PATCH_NETLIST) $(ECO_DIR)/bindings.tsv $(ECO_RESULTS)/1_synth.v scripts/eco_change.py
	python3 scripts/eco_change.py $(ECO_PATCH_NETLIST) $(ECO_DIR)/bindings.tsv $(ECO_RESULTS)/1_synth.v \
	  --prefix eco_$(ECO)_ --output $@

# The ECO stage on release 1.1's final database
# It saves a database after each step (netlist, placement, scan and clock, routing, repair, hold with the
# reserved tracks filled) and writes the final layout, its DEF and netlist.
ECO_START := $(RESULTS)/final.odb
ECO_CHAINS := $(REPORTS)/scan_chains.txt
ECO_STAGE := flow/eco_raw_limit.tcl

.PHONY: eco eco-final

eco: $(ECO_RESULTS)/final.gds

$(ECO_STAMPS)/eco.sha: $(ECO_START) $(ECO_CHANGE) FORCE
	@$(call stamp_inputs,$(ECO_START) $(ECO_CHANGE) $(ECO_CHAINS) $(ECO_STAGE) flow/aggressors.tcl $(FLOW_COMMON) $(SDC),$(PNR) $(ECO_STAGE))

# The stage is pinned to four threads, at which its layout repeats exactly.
$(ECO_RESULTS)/final.odb: THREADS := 4
$(ECO_RESULTS)/final.odb: $(ECO_STAMPS)/eco.sha
	mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	ECO_START=$(ECO_START) ECO_CHANGE=$(ECO_CHANGE) ECO_CHAINS=$(ECO_CHAINS) ECO_RESULTS=$(ECO_RESULTS) \
	  ECO_REPORTS=$(ECO_REPORTS) $(PNR) $(ECO_STAGE) 2>&1 | tee $(ECO_LOGS)/eco.log
	test -s $@

$(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.v: $(ECO_RESULTS)/final.odb ;

$(ECO_RESULTS)/final.gds: $(ECO_RESULTS)/final.def scripts/def2gds.py
	$(call gds_merge,$(ECO_RESULTS)/final.def,$@) 2>&1 | tee $(ECO_LOGS)/gds.log
	test -s $@
	PICTURE_STAGE=final RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) PICTURE=$(ECO_REPORTS)/final.png PICTURE_WIDTH=800 \
	  $(PICTURE_RUN) flow/picture.tcl 2>&1 | tee $(ECO_LOGS)/picture.log

# Own checks of the ECO layout
# The checks of release 1.1 run on the ECO's layout, netlist, chains and patched sources. Hold
# buffers are split into those of release 1.1 and those that the ECO added.
ECO_OWN := $(ECO_RESULTS)/own
ECO_CHECK_VARIABLES = OWN=$(ECO_OWN) DESIGN_JSON=$(ECO_DESIGN_JSON) FOURSTATE_MODEL=$(ECO_SOURCE)/model/cmp_model_pkg.sv \
  SCAN_NETLIST=$(ECO_RESULTS)/final.v SCAN_CHAINS=$(ECO_REPORTS)/scan_chains.txt \
  PORT_SKEW_LAYOUT=$(ECO_RESULTS)/final.odb VT_MIX_INPUT=$(ECO_RESULTS)/final.v CELL_COUNT_INPUT=$(ECO_RESULTS)/final.def \
  HOLD_BUFFERS_INPUT=$(ECO_RESULTS)/final.def \
  HOLD_BUFFERS_OPTIONS='--before $(RESULTS)/final.def --expect-min 1 --report $(ECO_REPORTS)/hold_buffers.rpt' \
  VIA0_CHECK_INPUT=$(ECO_RESULTS)/final.gds AGGRESSOR_LAYOUT=$(ECO_RESULTS)/final.odb AGGRESSOR_WORK=$(ECO_RESULTS)/aggressor

.PHONY: eco-checks eco-handoff eco-signoff eco-picture

eco-checks: eco-source
	status=0
	python3 scripts/rule_check.py $(ECO_RESULTS)/final.def || status=1
	python3 scripts/floorplan_check.py $(ECO_RESULTS)/final.def --scan-report $(ECO_REPORTS)/scan_chains.txt || status=1
	for check in own-checks aggressor-timing; do
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARIABLES) || status=1
	done
	if [ $$status -ne 0 ]; then echo "eco-checks: FAIL"; exit 1; fi
	echo "eco-checks: PASS"

# Hand-off views of the ECO layout, with the integration check
eco-handoff: eco
	$(MAKE) --no-print-directory handoff HANDOFF_RESULTS=$(ECO_RESULTS) HANDOFF=$(ECO_RESULTS)/handoff \
	  HANDOFF_WORK=$(ECO_RESULTS)/handoff_work

# Sign-off of the ECO from its sources, then the project's own checks of its layout
eco-signoff: eco eco-source eco-handoff
	status=0
	$(SIGNOFF) run signoff/ocana_cmp_raw_limit.toml -j $(THREADS) $(SIGNOFF_OPTIONS) | tee build/signoff_raw_limit.log || status=1
	$(MAKE) --no-print-directory eco-checks || status=1
	exit $$status

# Picture of the cells that the ECO added, at full size in the reports and 960 pixels wide in runs/
eco-picture: $(ECO_RESULTS)/final.def
	mkdir -p runs
	ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) PICTURE=$(ECO_REPORTS)/eco_cells.png \
	  $(PICTURE_RUN) -threads $(PICTURE_THREADS) -gui flow/eco_picture.tcl 2>&1 | tee $(ECO_LOGS)/eco_picture.log
	$(IMAGEMAGICK) $(ECO_REPORTS)/eco_cells.png -resize 960x -dither None -colors 256 PNG8:runs/raw_limit_cells.png
	ls -l runs/raw_limit_cells.png

# Release 1.3: the 1 GHz grade of release 1.2, a second implementation beside the released one
# Its source is release 1.2's patched copy, with the grade's own patches after the raw limit's. Its
# stages are the block's, run in a make of their own on the grade's constraints, settings and build
# folder, and pinned to GRADE_THREADS threads.
GRADE := 1ghz
GRADE_DIR := grade/$(GRADE)
GRADE_RESULTS := build/ocana_cmp_$(GRADE)
GRADE_REPORTS := $(GRADE_RESULTS)/reports
GRADE_SOURCE := $(GRADE_RESULTS)/src
GRADE_PATCHES := $(ECO_PATCHES) $(sort $(wildcard $(GRADE_DIR)/*.patch))
GRADE_DESIGN_JSON := $(GRADE_DIR)/design.json
GRADE_THREADS := 8
GRADE_VARIABLES = RESULTS=$(GRADE_RESULTS) RTL='$(addprefix $(GRADE_SOURCE)/,$(RTL))' \
  FUNC_SDC=$(GRADE_DIR)/func.sdc SHIFT_SDC=$(GRADE_DIR)/shift.sdc FLOW_SETTINGS=$(GRADE_DIR)/settings.tcl \
  THREADS=$(GRADE_THREADS) DESIGN_JSON=$(GRADE_DESIGN_JSON) BENCH_DIR=$(GRADE_RESULTS)/bench \
  OWN=$(GRADE_RESULTS)/own FOURSTATE_MODEL=$(GRADE_SOURCE)/model/cmp_model_pkg.sv \
  HANDOFF=$(GRADE_RESULTS)/handoff HANDOFF_WORK=$(GRADE_RESULTS)/handoff_work \
  AGGRESSOR_WORK=$(GRADE_RESULTS)/aggressor PROOF_DIR=$(GRADE_RESULTS)/proofs
GRADE_STAGES := synth floorplan pdn place cts route eco final bench equivalence handoff own-checks \
  abstract-check aggressor-timing pictures path-groups
GRADE_TARGETS := $(addprefix grade-,$(GRADE_STAGES))

.PHONY: grade-source grade grade-checks grade-signoff $(GRADE_TARGETS)

grade-source: $(GRADE_RESULTS)/stamps/source.sha

$(GRADE_RESULTS)/stamps/source.sha: FORCE
	$(call patched_copy,$(GRADE_SOURCE),$(GRADE_PATCHES))

# Each block target on the grade, such as grade-place or grade-handoff
$(GRADE_TARGETS): grade-%: grade-source
	$(MAKE) --no-print-directory $* $(GRADE_VARIABLES)

grade: grade-final

# Layout checks of the grade's final layout, as the block's sign-off runs them
grade-checks: grade-source
	status=0
	python3 scripts/rule_check.py $(GRADE_RESULTS)/final.def || status=1
	python3 scripts/floorplan_check.py $(GRADE_RESULTS)/final.def --scan-report $(GRADE_REPORTS)/scan_chains.txt || status=1
	for check in own-checks abstract-check aggressor-timing; do
	  $(MAKE) --no-print-directory $$check $(GRADE_VARIABLES) || status=1
	done
	if [ $$status -ne 0 ]; then echo "grade-checks: FAIL"; exit 1; fi
	echo "grade-checks: PASS"

# Sign-off of the grade from its sources, then the project's own checks of its layout
grade-signoff: grade-final grade-handoff
	status=0
	$(SIGNOFF) run signoff/ocana_cmp_$(GRADE).toml -j $(GRADE_THREADS) $(SIGNOFF_OPTIONS) | tee build/signoff_$(GRADE).log || status=1
	$(MAKE) --no-print-directory grade-checks || status=1
	exit $$status

# Release 1.4: the low-power layout of release 1.2, a new implementation beside the released ones
# Its source is release 1.2's patched copy with the page buffer clock gates patched in after the
# raw limit. Its stages are the block's, run in a make of their own on release 1.2's constraints,
# with its own settings and build folder, and pinned to LOW_POWER_THREADS threads. Its own checks
# hold it to its targets: at most 1,500 hold buffers, fewer routed standard cells than release
# 1.2's 38,202, and a page buffer lead at FF of at least 51 ps, more than release 1.2's 0.5 ps of
# margin over the macro's 50 ps.
LOW_POWER_DIR := low_power
LOW_POWER_RESULTS := build/ocana_cmp_low_power
LOW_POWER_REPORTS := $(LOW_POWER_RESULTS)/reports
LOW_POWER_SOURCE := $(LOW_POWER_RESULTS)/src
LOW_POWER_PATCHES := $(ECO_PATCHES) $(sort $(wildcard $(LOW_POWER_DIR)/*.patch))
LOW_POWER_DESIGN_JSON := $(LOW_POWER_DIR)/design.json
LOW_POWER_THREADS := 8
LOW_POWER_SOURCES := flow/scan_tree.tcl flow/gate_order.tcl
LOW_POWER_VARIABLES = RESULTS=$(LOW_POWER_RESULTS) RTL='$(addprefix $(LOW_POWER_SOURCE)/,$(RTL))' \
  FUNC_SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc FLOW_SETTINGS=$(LOW_POWER_DIR)/settings.tcl \
  FLOW_SETTINGS_SOURCES='$(LOW_POWER_SOURCES)' \
  THREADS=$(LOW_POWER_THREADS) DESIGN_JSON=$(LOW_POWER_DESIGN_JSON) BENCH_DIR=$(LOW_POWER_RESULTS)/bench \
  OWN=$(LOW_POWER_RESULTS)/own FOURSTATE_MODEL=$(LOW_POWER_SOURCE)/model/cmp_model_pkg.sv \
  HANDOFF=$(LOW_POWER_RESULTS)/handoff HANDOFF_WORK=$(LOW_POWER_RESULTS)/handoff_work \
  AGGRESSOR_WORK=$(LOW_POWER_RESULTS)/aggressor PROOF_DIR=$(LOW_POWER_RESULTS)/proofs \
  HOLD_BUFFERS_OPTIONS='--before $(LOW_POWER_RESULTS)/6_route.def --expect-min 1 --expect-max 1500 --report $(LOW_POWER_REPORTS)/hold_buffers.rpt' \
  CELL_COUNT_OPTIONS='--planned 38201' PORT_SKEW_LEAD_PS=51.0
LOW_POWER_STAGES := synth floorplan pdn place cts route eco final bench equivalence handoff own-checks \
  abstract-check aggressor-timing pictures path-groups mutant-proofs
LOW_POWER_TARGETS := $(addprefix low-power-,$(LOW_POWER_STAGES))

.PHONY: low-power-source low-power low-power-checks low-power-signoff $(LOW_POWER_TARGETS)

low-power-source: $(LOW_POWER_RESULTS)/stamps/source.sha

$(LOW_POWER_RESULTS)/stamps/source.sha: FORCE
	$(call patched_copy,$(LOW_POWER_SOURCE),$(LOW_POWER_PATCHES))

# Each block target on the low-power layout, such as low-power-place or low-power-handoff
$(LOW_POWER_TARGETS): low-power-%: low-power-source
	$(MAKE) --no-print-directory $* $(LOW_POWER_VARIABLES)

low-power: low-power-final

# Layout checks of the low-power layout, as the block's sign-off runs them
low-power-checks: low-power-source
	status=0
	python3 scripts/rule_check.py $(LOW_POWER_RESULTS)/final.def || status=1
	python3 scripts/floorplan_check.py $(LOW_POWER_RESULTS)/final.def --scan-report $(LOW_POWER_REPORTS)/scan_chains.txt \
	  --settings $(LOW_POWER_DIR)/settings.tcl || status=1
	for check in own-checks abstract-check aggressor-timing; do
	  $(MAKE) --no-print-directory $$check $(LOW_POWER_VARIABLES) || status=1
	done
	if [ $$status -ne 0 ]; then echo "low-power-checks: FAIL"; exit 1; fi
	echo "low-power-checks: PASS"

# Sign-off of the low-power layout from its sources, then the project's own checks of its layout
low-power-signoff: low-power-final low-power-handoff
	status=0
	$(SIGNOFF) run signoff/ocana_cmp_low_power.toml -j $(LOW_POWER_THREADS) $(SIGNOFF_OPTIONS) | tee build/signoff_low_power.log || status=1
	$(MAKE) --no-print-directory low-power-checks || status=1
	exit $$status

# Release 1.5: the 1 GHz grade of the low-power layout, a new implementation beside the released ones
# Its source is release 1.4's, release 1.2's patched copy with the page buffer clock gates, and its
# constraints are the 1 GHz grade's. Its settings source release 1.3's and release 1.4's, so their
# files are inputs of its stages too. Its own checks hold it to its targets: at most 3,000 hold
# buffers, fewer routed standard cells than release 1.3's 39,766, and a page buffer lead at FF of at
# least 51 ps.
GRADE_LOW_POWER_DIR := grade/$(GRADE)_low_power
GRADE_LOW_POWER_RESULTS := build/ocana_cmp_$(GRADE)_low_power
GRADE_LOW_POWER_REPORTS := $(GRADE_LOW_POWER_RESULTS)/reports
GRADE_LOW_POWER_SOURCE := $(GRADE_LOW_POWER_RESULTS)/src
GRADE_LOW_POWER_PATCHES := $(LOW_POWER_PATCHES) $(sort $(wildcard $(GRADE_LOW_POWER_DIR)/*.patch))
GRADE_LOW_POWER_DESIGN_JSON := $(GRADE_LOW_POWER_DIR)/design.json
GRADE_LOW_POWER_THREADS := 8
GRADE_LOW_POWER_SOURCES := $(GRADE_DIR)/settings.tcl $(LOW_POWER_DIR)/settings.tcl $(LOW_POWER_SOURCES)
GRADE_LOW_POWER_VARIABLES = RESULTS=$(GRADE_LOW_POWER_RESULTS) RTL='$(addprefix $(GRADE_LOW_POWER_SOURCE)/,$(RTL))' \
  FUNC_SDC=$(GRADE_DIR)/func.sdc SHIFT_SDC=$(GRADE_DIR)/shift.sdc FLOW_SETTINGS=$(GRADE_LOW_POWER_DIR)/settings.tcl \
  FLOW_SETTINGS_SOURCES='$(GRADE_LOW_POWER_SOURCES)' \
  THREADS=$(GRADE_LOW_POWER_THREADS) DESIGN_JSON=$(GRADE_LOW_POWER_DESIGN_JSON) BENCH_DIR=$(GRADE_LOW_POWER_RESULTS)/bench \
  OWN=$(GRADE_LOW_POWER_RESULTS)/own FOURSTATE_MODEL=$(GRADE_LOW_POWER_SOURCE)/model/cmp_model_pkg.sv \
  HANDOFF=$(GRADE_LOW_POWER_RESULTS)/handoff HANDOFF_WORK=$(GRADE_LOW_POWER_RESULTS)/handoff_work \
  AGGRESSOR_WORK=$(GRADE_LOW_POWER_RESULTS)/aggressor PROOF_DIR=$(GRADE_LOW_POWER_RESULTS)/proofs \
  HOLD_BUFFERS_OPTIONS='--before $(GRADE_LOW_POWER_RESULTS)/6_route.def --expect-min 1 --expect-max 3000 --report $(GRADE_LOW_POWER_REPORTS)/hold_buffers.rpt' \
  CELL_COUNT_OPTIONS='--planned 39765' PORT_SKEW_LEAD_PS=51.0
GRADE_LOW_POWER_STAGES := $(LOW_POWER_STAGES) $(OWN_CHECKS)
GRADE_LOW_POWER_TARGETS := $(addprefix grade-low-power-,$(GRADE_LOW_POWER_STAGES))

.PHONY: grade-low-power-source grade-low-power grade-low-power-checks grade-low-power-signoff $(GRADE_LOW_POWER_TARGETS)

grade-low-power-source: $(GRADE_LOW_POWER_RESULTS)/stamps/source.sha

$(GRADE_LOW_POWER_RESULTS)/stamps/source.sha: FORCE
	$(call patched_copy,$(GRADE_LOW_POWER_SOURCE),$(GRADE_LOW_POWER_PATCHES))

# Each block target on this layout, such as grade-low-power-place or grade-low-power-handoff
$(GRADE_LOW_POWER_TARGETS): grade-low-power-%: grade-low-power-source
	$(MAKE) --no-print-directory $* $(GRADE_LOW_POWER_VARIABLES)

grade-low-power: grade-low-power-final

# Layout checks of this layout, as the block's sign-off runs them
grade-low-power-checks: grade-low-power-source
	status=0
	python3 scripts/rule_check.py $(GRADE_LOW_POWER_RESULTS)/final.def || status=1
	python3 scripts/floorplan_check.py $(GRADE_LOW_POWER_RESULTS)/final.def --scan-report $(GRADE_LOW_POWER_REPORTS)/scan_chains.txt \
	  --settings $(GRADE_LOW_POWER_DIR)/settings.tcl || status=1
	for check in own-checks abstract-check aggressor-timing; do
	  $(MAKE) --no-print-directory $$check $(GRADE_LOW_POWER_VARIABLES) || status=1
	done
	if [ $$status -ne 0 ]; then echo "grade-low-power-checks: FAIL"; exit 1; fi
	echo "grade-low-power-checks: PASS"

# Sign-off of this layout from its sources, then the project's own checks of its layout
grade-low-power-signoff: grade-low-power-final grade-low-power-handoff
	status=0
	$(SIGNOFF) run signoff/ocana_cmp_$(GRADE)_low_power.toml -j $(GRADE_LOW_POWER_THREADS) $(SIGNOFF_OPTIONS) \
	  | tee build/signoff_$(GRADE)_low_power.log || status=1
	$(MAKE) --no-print-directory grade-low-power-checks || status=1
	exit $$status

# Release 1.6: the ECO-ready layout with spare cells (ocana_cmp_spares), and the interrupt test bit
# made on it as a metal-only change (ocana_cmp_irq_test)
# The base has release 1.4's source and constraints, laid out anew with the spare cell stage
# (flow/spares.tcl), and its settings take release 1.4's by reference. Its own checks hold it to its
# targets: at most 2,459 hold buffers, at most release 1.4's 37,726 functional cells with the spares
# counted apart, and a page buffer lead at FF of at least 51 ps.
SPARES_DIR := spares
SPARES_RESULTS := build/ocana_cmp_spares
SPARES_REPORTS := $(SPARES_RESULTS)/reports
SPARES_SOURCE := $(SPARES_RESULTS)/src
SPARES_PATCHES := $(LOW_POWER_PATCHES)
SPARES_DESIGN_JSON := $(SPARES_DIR)/design.json
SPARES_THREADS := 8
SPARES_SOURCES := $(LOW_POWER_DIR)/settings.tcl $(LOW_POWER_SOURCES) flow/spares.tcl
SPARES_VARIABLES = RESULTS=$(SPARES_RESULTS) RTL='$(addprefix $(SPARES_SOURCE)/,$(RTL))' \
  FUNC_SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc FLOW_SETTINGS=$(SPARES_DIR)/settings.tcl \
  FLOW_SETTINGS_SOURCES='$(SPARES_SOURCES)' \
  THREADS=$(SPARES_THREADS) DESIGN_JSON=$(SPARES_DESIGN_JSON) BENCH_DIR=$(SPARES_RESULTS)/bench \
  OWN=$(SPARES_RESULTS)/own FOURSTATE_MODEL=$(SPARES_SOURCE)/model/cmp_model_pkg.sv \
  HANDOFF=$(SPARES_RESULTS)/handoff HANDOFF_WORK=$(SPARES_RESULTS)/handoff_work \
  AGGRESSOR_WORK=$(SPARES_RESULTS)/aggressor PROOF_DIR=$(SPARES_RESULTS)/proofs \
  HOLD_BUFFERS_OPTIONS='--before $(SPARES_RESULTS)/6_route.def --expect-min 1 --expect-max 2459 --report $(SPARES_REPORTS)/hold_buffers.rpt' \
  CELL_COUNT_OPTIONS='--planned 37726 --apart spare_*' PORT_SKEW_LEAD_PS=51.0 POWER_RUN=build/signoff/ocana_cmp_spares
SPARES_STAGES := $(LOW_POWER_STAGES) $(OWN_CHECKS) spare-check power-breakdown
SPARES_TARGETS := $(addprefix spares-,$(SPARES_STAGES))

.PHONY: spares-source spares spares-checks spares-signoff $(SPARES_TARGETS)

spares-source: $(SPARES_RESULTS)/stamps/source.sha

$(SPARES_RESULTS)/stamps/source.sha: FORCE
	$(call patched_copy,$(SPARES_SOURCE),$(SPARES_PATCHES))

# Each block target on the ECO-ready layout, such as spares-place or spares-handoff
$(SPARES_TARGETS): spares-%: spares-source
	$(MAKE) --no-print-directory $* $(SPARES_VARIABLES)

spares: spares-final

# Spare cells of a layout, by the project's own check
SPARE_CHECK_INPUT ?= $(RESULTS)/final.def
SPARE_CHECK_OPTIONS ?=

.PHONY: spare-check

spare-check:
	python3 scripts/spare_check.py $(SPARE_CHECK_INPUT) --report $(REPORTS)/spare_check.rpt $(SPARE_CHECK_OPTIONS)

# Layout checks of the ECO-ready layout, as the block's sign-off runs them
spares-checks: spares-source
	status=0
	python3 scripts/rule_check.py $(SPARES_RESULTS)/final.def || status=1
	python3 scripts/floorplan_check.py $(SPARES_RESULTS)/final.def --scan-report $(SPARES_REPORTS)/scan_chains.txt \
	  --settings $(SPARES_DIR)/settings.tcl || status=1
	for check in own-checks spare-check abstract-check aggressor-timing; do
	  $(MAKE) --no-print-directory $$check $(SPARES_VARIABLES) || status=1
	done
	if [ $$status -ne 0 ]; then echo "spares-checks: FAIL"; exit 1; fi
	echo "spares-checks: PASS"

# Sign-off of the ECO-ready layout from its sources, then the project's own checks of its layout
spares-signoff: spares-final spares-handoff
	status=0
	$(SIGNOFF) run signoff/ocana_cmp_spares.toml -j $(SPARES_THREADS) $(SIGNOFF_OPTIONS) | tee build/signoff_spares.log || status=1
	$(MAKE) --no-print-directory spares-checks || status=1
	exit $$status

# The metal-only change: its source is the base's with the interrupt test bit patched in after the
# clock gates. Its synthesis is the reference of equivalence, and its layout is made by the metal-only
# ECO stage on the base's final database.
IRQ_TEST_DIR := eco/irq_test
IRQ_TEST_RESULTS := build/ocana_cmp_irq_test
IRQ_TEST_REPORTS := $(IRQ_TEST_RESULTS)/reports
IRQ_TEST_SOURCE := $(IRQ_TEST_RESULTS)/src
IRQ_TEST_PATCHES := $(SPARES_PATCHES) $(sort $(wildcard $(IRQ_TEST_DIR)/*.patch))
IRQ_TEST_DESIGN_JSON := $(IRQ_TEST_DIR)/design.json
IRQ_TEST_THREADS := 8
IRQ_TEST_VARIABLES = RESULTS=$(IRQ_TEST_RESULTS) RTL='$(addprefix $(IRQ_TEST_SOURCE)/,$(RTL))' \
  FUNC_SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc FLOW_SETTINGS=$(SPARES_DIR)/settings.tcl \
  FLOW_SETTINGS_SOURCES='$(SPARES_SOURCES)' \
  THREADS=$(IRQ_TEST_THREADS) DESIGN_JSON=$(IRQ_TEST_DESIGN_JSON) BENCH_DIR=$(IRQ_TEST_RESULTS)/bench \
  OWN=$(IRQ_TEST_RESULTS)/own FOURSTATE_MODEL=$(IRQ_TEST_SOURCE)/model/cmp_model_pkg.sv \
  HANDOFF=$(IRQ_TEST_RESULTS)/handoff HANDOFF_WORK=$(IRQ_TEST_RESULTS)/handoff_work \
  AGGRESSOR_WORK=$(IRQ_TEST_RESULTS)/aggressor PROOF_DIR=$(IRQ_TEST_RESULTS)/proofs \
  HOLD_BUFFERS_OPTIONS='--before $(SPARES_RESULTS)/6_route.def --expect-min 1 --expect-max 2459 --report $(IRQ_TEST_REPORTS)/hold_buffers.rpt' \
  CELL_COUNT_OPTIONS='--planned 37726 --apart spare_*' PORT_SKEW_LEAD_PS=51.0 SCAN_CHAINS=$(SPARES_REPORTS)/scan_chains.txt \
  POWER_RUN=build/signoff/ocana_cmp_irq_test
IRQ_TEST_STAGES := synth bench equivalence handoff own-checks abstract-check aggressor-timing mutant-proofs $(OWN_CHECKS) \
  spare-check power-breakdown
IRQ_TEST_TARGETS := $(addprefix irq-test-,$(IRQ_TEST_STAGES))

.PHONY: irq-test-source irq-test irq-test-final irq-test-checks irq-test-signoff $(IRQ_TEST_TARGETS)

irq-test-source: $(IRQ_TEST_RESULTS)/stamps/source.sha

$(IRQ_TEST_RESULTS)/stamps/source.sha: FORCE
	$(call patched_copy,$(IRQ_TEST_SOURCE),$(IRQ_TEST_PATCHES))

# The layout is the metal-only ECO's, which irq-test-final makes, so these targets read it as it
# stands and never run the block's stages or the ECO stage in its folder. Their stamps are taken as
# old, so that a new layout still makes the views and reports that follow from it.
IRQ_TEST_LAYOUT := $(IRQ_TEST_RESULTS)/stamps/final.sha $(IRQ_TEST_RESULTS)/stamps/spare_eco.sha

$(IRQ_TEST_TARGETS): irq-test-%: irq-test-source
	$(MAKE) --no-print-directory $* $(IRQ_TEST_VARIABLES) $(addprefix -o ,$(IRQ_TEST_LAYOUT))

# Layout checks of the change's layout, as the block's sign-off runs them, with the spares that it used
IRQ_TEST_USED_SPARES := 9

irq-test-checks: irq-test-source
	status=0
	python3 scripts/rule_check.py $(IRQ_TEST_RESULTS)/final.def || status=1
	python3 scripts/floorplan_check.py $(IRQ_TEST_RESULTS)/final.def --scan-report $(SPARES_REPORTS)/scan_chains.txt \
	  --settings $(SPARES_DIR)/settings.tcl || status=1
	for check in own-checks abstract-check aggressor-timing; do
	  $(MAKE) --no-print-directory $$check $(IRQ_TEST_VARIABLES) $(addprefix -o ,$(IRQ_TEST_LAYOUT)) || status=1
	done
	$(MAKE) --no-print-directory spare-check $(IRQ_TEST_VARIABLES) SPARE_CHECK_OPTIONS='--expect-used $(IRQ_TEST_USED_SPARES)' \
	  $(addprefix -o ,$(IRQ_TEST_LAYOUT)) || status=1
	if [ $$status -ne 0 ]; then echo "irq-test-checks: FAIL"; exit 1; fi
	echo "irq-test-checks: PASS"

# Sign-off of the change from its sources, then the project's own checks of its layout
irq-test-signoff: irq-test-final irq-test-synth irq-test-handoff
	status=0
	$(SIGNOFF) run signoff/ocana_cmp_irq_test.toml -j $(IRQ_TEST_THREADS) $(SIGNOFF_OPTIONS) | tee build/signoff_irq_test.log || status=1
	$(MAKE) --no-print-directory irq-test-checks || status=1
	exit $$status

# The metal-only ECO stage on the base's final database
# Each gate of the change file takes the nearest free spare of its role, and only the touched nets
# are routed again. The stage fails when any instance differs from the base, and appends the rule
# check to its report.
IRQ_TEST_START := $(SPARES_RESULTS)/final.odb
IRQ_TEST_GATES := $(IRQ_TEST_DIR)/gates.tsv
IRQ_TEST_STAGE := flow/spare_eco.tcl
IRQ_TEST_LOGS := $(IRQ_TEST_RESULTS)/logs
IRQ_TEST_SETTINGS := FUNC_SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc FLOW_SETTINGS=$(SPARES_DIR)/settings.tcl
IRQ_TEST_STAGE_INPUTS := $(IRQ_TEST_START) $(IRQ_TEST_GATES) $(IRQ_TEST_STAGE) flow/via0.tcl flow/wiring.tcl $(ECO_HOOKS) \
  scripts/def2gds.py scripts/via0_check.py scripts/rule_check.py $(FLOW_COMMON) $(SPARES_DIR)/settings.tcl $(SPARES_SOURCES) $(SDC)

# The base is made or checked first, by its own make
irq-test-final: spares-final
	$(MAKE) --no-print-directory $(IRQ_TEST_RESULTS)/final.gds

$(IRQ_TEST_RESULTS)/stamps/spare_eco.sha: $(IRQ_TEST_START) FORCE
	@$(call stamp_inputs,$(IRQ_TEST_STAGE_INPUTS),$(IRQ_TEST_SETTINGS) $(PNR) $(IRQ_TEST_STAGE))

$(IRQ_TEST_RESULTS)/final.odb: THREADS := $(IRQ_TEST_THREADS)
$(IRQ_TEST_RESULTS)/final.odb: $(IRQ_TEST_RESULTS)/stamps/spare_eco.sha
	mkdir -p $(IRQ_TEST_LOGS) $(IRQ_TEST_REPORTS)
	$(IRQ_TEST_SETTINGS) ECO_START=$(IRQ_TEST_START) ECO_GATES=$(IRQ_TEST_GATES) ECO_RESULTS=$(IRQ_TEST_RESULTS) \
	  ECO_REPORTS=$(IRQ_TEST_REPORTS) $(PNR) $(IRQ_TEST_STAGE) 2>&1 | tee $(IRQ_TEST_LOGS)/spare_eco.log
	test -s $@
	echo >> $(IRQ_TEST_REPORTS)/spare_eco.rpt
	python3 scripts/rule_check.py $(IRQ_TEST_RESULTS)/final.def 2>&1 | tee -a $(IRQ_TEST_REPORTS)/spare_eco.rpt

$(IRQ_TEST_RESULTS)/final.def $(IRQ_TEST_RESULTS)/final.v: $(IRQ_TEST_RESULTS)/final.odb ;

$(IRQ_TEST_RESULTS)/final.gds: $(IRQ_TEST_RESULTS)/final.def scripts/def2gds.py
	$(call gds_merge,$(IRQ_TEST_RESULTS)/final.def,$@) 2>&1 | tee $(IRQ_TEST_LOGS)/gds.log
	test -s $@
	PICTURE_STAGE=final RESULTS=$(IRQ_TEST_RESULTS) REPORTS=$(IRQ_TEST_REPORTS) PICTURE=$(IRQ_TEST_REPORTS)/final.png PICTURE_WIDTH=800 \
	  $(PICTURE_RUN) flow/picture.tcl 2>&1 | tee $(IRQ_TEST_LOGS)/picture.log

# Word crossing repair at 850 MHz (ocana_cmp_crossing) and at 1 GHz (ocana_cmp_1ghz_crossing)
# Each copy is the source of the block that it repairs with the crossing's patches applied last: the
# interrupt test bit's copy at 850 MHz, and release 1.4's gated copy at 1 GHz.
CROSSING_DIR := eco/crossing
CROSSING_PATCHES := $(sort $(wildcard $(CROSSING_DIR)/*.patch))
CROSSING_RESULTS := build/ocana_cmp_crossing
CROSSING_REPORTS := $(CROSSING_RESULTS)/reports
CROSSING_SOURCE := $(CROSSING_RESULTS)/src
CROSSING_DESIGN_JSON := $(CROSSING_DIR)/design.json
CROSSING_THREADS := 8
CROSSING_VARIABLES = RESULTS=$(CROSSING_RESULTS) RTL='$(addprefix $(CROSSING_SOURCE)/,$(RTL))' \
  FUNC_SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc FLOW_SETTINGS=$(SPARES_DIR)/settings.tcl \
  FLOW_SETTINGS_SOURCES='$(SPARES_SOURCES)' \
  THREADS=$(CROSSING_THREADS) DESIGN_JSON=$(CROSSING_DESIGN_JSON) BENCH_DIR=$(CROSSING_RESULTS)/bench \
  OWN=$(CROSSING_RESULTS)/own FOURSTATE_MODEL=$(CROSSING_SOURCE)/model/cmp_model_pkg.sv \
  HANDOFF=$(CROSSING_RESULTS)/handoff HANDOFF_WORK=$(CROSSING_RESULTS)/handoff_work \
  AGGRESSOR_WORK=$(CROSSING_RESULTS)/aggressor PROOF_DIR=$(CROSSING_RESULTS)/proofs \
  HOLD_BUFFERS_OPTIONS='--before $(SPARES_RESULTS)/6_route.def --expect-min 1 --expect-max 2459 --report $(CROSSING_REPORTS)/hold_buffers.rpt' \
  CELL_COUNT_OPTIONS='--planned 37726 --apart spare_*' PORT_SKEW_LEAD_PS=51.0 SCAN_CHAINS=$(SPARES_REPORTS)/scan_chains.txt \
  POWER_RUN=build/signoff/ocana_cmp_crossing
CROSSING_STAGES := synth bench equivalence handoff own-checks abstract-check aggressor-timing mutant-proofs $(OWN_CHECKS) \
  spare-check power-breakdown
CROSSING_TARGETS := $(addprefix crossing-,$(CROSSING_STAGES))

GRADE_CROSSING_DIR := grade/$(GRADE)_crossing
GRADE_CROSSING_RESULTS := build/ocana_cmp_$(GRADE)_crossing
GRADE_CROSSING_REPORTS := $(GRADE_CROSSING_RESULTS)/reports
GRADE_CROSSING_SOURCE := $(GRADE_CROSSING_RESULTS)/src
GRADE_CROSSING_DESIGN_JSON := $(GRADE_CROSSING_DIR)/design.json
GRADE_CROSSING_THREADS := 8
GRADE_CROSSING_VARIABLES = RESULTS=$(GRADE_CROSSING_RESULTS) RTL='$(addprefix $(GRADE_CROSSING_SOURCE)/,$(RTL))' \
  FUNC_SDC=$(GRADE_DIR)/func.sdc SHIFT_SDC=$(GRADE_DIR)/shift.sdc FLOW_SETTINGS=$(GRADE_LOW_POWER_DIR)/settings.tcl \
  FLOW_SETTINGS_SOURCES='$(GRADE_LOW_POWER_SOURCES)' \
  THREADS=$(GRADE_CROSSING_THREADS) DESIGN_JSON=$(GRADE_CROSSING_DESIGN_JSON) BENCH_DIR=$(GRADE_CROSSING_RESULTS)/bench \
  OWN=$(GRADE_CROSSING_RESULTS)/own FOURSTATE_MODEL=$(GRADE_CROSSING_SOURCE)/model/cmp_model_pkg.sv \
  HANDOFF=$(GRADE_CROSSING_RESULTS)/handoff HANDOFF_WORK=$(GRADE_CROSSING_RESULTS)/handoff_work \
  AGGRESSOR_WORK=$(GRADE_CROSSING_RESULTS)/aggressor PROOF_DIR=$(GRADE_CROSSING_RESULTS)/proofs \
  HOLD_BUFFERS_OPTIONS='--before $(GRADE_LOW_POWER_RESULTS)/6_route.def --expect-min 1 --expect-max 3000 --report $(GRADE_CROSSING_REPORTS)/hold_buffers.rpt' \
  CELL_COUNT_OPTIONS='--planned 39765' PORT_SKEW_LEAD_PS=51.0 SCAN_CHAINS=$(GRADE_LOW_POWER_REPORTS)/scan_chains.txt \
  POWER_RUN=build/signoff/ocana_cmp_$(GRADE)_crossing
GRADE_CROSSING_STAGES := synth bench equivalence handoff own-checks abstract-check aggressor-timing mutant-proofs $(OWN_CHECKS) \
  power-breakdown
GRADE_CROSSING_TARGETS := $(addprefix grade-crossing-,$(GRADE_CROSSING_STAGES))

.PHONY: crossing-source grade-crossing-source $(CROSSING_TARGETS) $(GRADE_CROSSING_TARGETS)

crossing-source: $(CROSSING_RESULTS)/stamps/source.sha

$(CROSSING_RESULTS)/stamps/source.sha: FORCE
	$(call patched_copy,$(CROSSING_SOURCE),$(IRQ_TEST_PATCHES) $(CROSSING_PATCHES))

grade-crossing-source: $(GRADE_CROSSING_RESULTS)/stamps/source.sha

$(GRADE_CROSSING_RESULTS)/stamps/source.sha: FORCE
	$(call patched_copy,$(GRADE_CROSSING_SOURCE),$(GRADE_LOW_POWER_PATCHES) $(CROSSING_PATCHES))

# The layouts are the ECO stages', which crossing-final and grade-crossing-final make, so these
# targets read them as they stand, as the interrupt test bit's targets do.
CROSSING_LAYOUT := $(CROSSING_RESULTS)/stamps/final.sha $(CROSSING_RESULTS)/stamps/spare_eco.sha
GRADE_CROSSING_LAYOUT := $(GRADE_CROSSING_RESULTS)/stamps/final.sha $(GRADE_CROSSING_RESULTS)/stamps/spare_eco.sha

$(CROSSING_TARGETS): crossing-%: crossing-source
	$(MAKE) --no-print-directory $* $(CROSSING_VARIABLES) $(addprefix -o ,$(CROSSING_LAYOUT))

$(GRADE_CROSSING_TARGETS): grade-crossing-%: grade-crossing-source
	$(MAKE) --no-print-directory $* $(GRADE_CROSSING_VARIABLES) $(addprefix -o ,$(GRADE_CROSSING_LAYOUT))

# Layout checks of the crossing repair, as each block's sign-off runs them
# At 850 MHz the spare-cell check counts the interrupt test bit's nine spares and the repair's five.
CROSSING_USED_SPARES := 14

.PHONY: crossing-checks crossing-signoff grade-crossing-checks grade-crossing-signoff

crossing-checks: crossing-source
	status=0
	python3 scripts/rule_check.py $(CROSSING_RESULTS)/final.def || status=1
	python3 scripts/floorplan_check.py $(CROSSING_RESULTS)/final.def --scan-report $(SPARES_REPORTS)/scan_chains.txt \
	  --settings $(SPARES_DIR)/settings.tcl || status=1
	for check in own-checks abstract-check aggressor-timing; do
	  $(MAKE) --no-print-directory $$check $(CROSSING_VARIABLES) $(addprefix -o ,$(CROSSING_LAYOUT)) || status=1
	done
	$(MAKE) --no-print-directory spare-check $(CROSSING_VARIABLES) SPARE_CHECK_OPTIONS='--expect-used $(CROSSING_USED_SPARES)' \
	  $(addprefix -o ,$(CROSSING_LAYOUT)) || status=1
	if [ $$status -ne 0 ]; then echo "crossing-checks: FAIL"; exit 1; fi
	echo "crossing-checks: PASS"

crossing-signoff: crossing-final crossing-synth crossing-handoff
	status=0
	$(SIGNOFF) run signoff/ocana_cmp_crossing.toml -j $(CROSSING_THREADS) $(SIGNOFF_OPTIONS) | tee build/signoff_crossing.log || status=1
	$(MAKE) --no-print-directory crossing-checks || status=1
	exit $$status

grade-crossing-checks: grade-crossing-source
	status=0
	python3 scripts/rule_check.py $(GRADE_CROSSING_RESULTS)/final.def || status=1
	python3 scripts/floorplan_check.py $(GRADE_CROSSING_RESULTS)/final.def --scan-report $(GRADE_LOW_POWER_REPORTS)/scan_chains.txt \
	  --settings $(GRADE_LOW_POWER_DIR)/settings.tcl || status=1
	for check in own-checks abstract-check aggressor-timing; do
	  $(MAKE) --no-print-directory $$check $(GRADE_CROSSING_VARIABLES) $(addprefix -o ,$(GRADE_CROSSING_LAYOUT)) || status=1
	done
	if [ $$status -ne 0 ]; then echo "grade-crossing-checks: FAIL"; exit 1; fi
	echo "grade-crossing-checks: PASS"

grade-crossing-signoff: grade-crossing-final grade-crossing-synth grade-crossing-handoff
	status=0
	$(SIGNOFF) run signoff/ocana_cmp_$(GRADE)_crossing.toml -j $(GRADE_CROSSING_THREADS) $(SIGNOFF_OPTIONS) \
	  | tee build/signoff_$(GRADE)_crossing.log || status=1
	$(MAKE) --no-print-directory grade-crossing-checks || status=1
	exit $$status

# Layouts of the crossing repair
# At 850 MHz the repair is a metal-only change on the interrupt test bit's layout, made with its free
# spare cells. The 1 GHz layout has no spares, so its change adds new cells of the same roles on free
# sites near their nets, with every start cell left in place, and puts the fill back around them.
CROSSING_START := $(IRQ_TEST_RESULTS)/final.odb
CROSSING_GATES := $(CROSSING_DIR)/gates.tsv
CROSSING_LOGS := $(CROSSING_RESULTS)/logs
CROSSING_SETTINGS := $(IRQ_TEST_SETTINGS)
CROSSING_STAGE_INPUTS := $(CROSSING_START) $(CROSSING_GATES) $(IRQ_TEST_STAGE) flow/via0.tcl flow/wiring.tcl $(ECO_HOOKS) \
  scripts/def2gds.py scripts/via0_check.py scripts/rule_check.py $(FLOW_COMMON) $(SPARES_DIR)/settings.tcl $(SPARES_SOURCES) $(SDC)

GRADE_CROSSING_START := $(GRADE_LOW_POWER_RESULTS)/final.odb
GRADE_CROSSING_GATES := $(GRADE_CROSSING_DIR)/gates.tsv
GRADE_CROSSING_LOGS := $(GRADE_CROSSING_RESULTS)/logs
GRADE_CROSSING_SETTINGS := FUNC_SDC=$(GRADE_DIR)/func.sdc SHIFT_SDC=$(GRADE_DIR)/shift.sdc \
  FLOW_SETTINGS=$(GRADE_LOW_POWER_DIR)/settings.tcl ECO_NEW_CELLS=1 ECO_CELL_PREFIX=crossing_
GRADE_CROSSING_STAGE_INPUTS := $(GRADE_CROSSING_START) $(GRADE_CROSSING_GATES) $(IRQ_TEST_STAGE) flow/spares.tcl flow/via0.tcl \
  flow/wiring.tcl $(ECO_HOOKS) scripts/def2gds.py scripts/via0_check.py scripts/rule_check.py $(FLOW_COMMON) \
  $(GRADE_LOW_POWER_DIR)/settings.tcl $(GRADE_LOW_POWER_SOURCES) $(GRADE_DIR)/func.sdc $(GRADE_DIR)/shift.sdc

.PHONY: crossing-final grade-crossing-final

# Each start layout is made or checked first, by its own make
crossing-final: irq-test-final
	$(MAKE) --no-print-directory $(CROSSING_RESULTS)/final.gds

grade-crossing-final: grade-low-power-final
	$(MAKE) --no-print-directory $(GRADE_CROSSING_RESULTS)/final.gds

$(CROSSING_RESULTS)/stamps/spare_eco.sha: $(CROSSING_START) FORCE
	@$(call stamp_inputs,$(CROSSING_STAGE_INPUTS),$(CROSSING_SETTINGS) $(PNR) $(IRQ_TEST_STAGE))

$(GRADE_CROSSING_RESULTS)/stamps/spare_eco.sha: $(GRADE_CROSSING_START) FORCE
	@$(call stamp_inputs,$(GRADE_CROSSING_STAGE_INPUTS),$(GRADE_CROSSING_SETTINGS) $(PNR) $(IRQ_TEST_STAGE))

$(CROSSING_RESULTS)/final.odb: THREADS := $(CROSSING_THREADS)
$(CROSSING_RESULTS)/final.odb: $(CROSSING_RESULTS)/stamps/spare_eco.sha
	mkdir -p $(CROSSING_LOGS) $(CROSSING_REPORTS)
	$(CROSSING_SETTINGS) ECO_START=$(CROSSING_START) ECO_GATES=$(CROSSING_GATES) ECO_RESULTS=$(CROSSING_RESULTS) \
	  ECO_REPORTS=$(CROSSING_REPORTS) $(PNR) $(IRQ_TEST_STAGE) 2>&1 | tee $(CROSSING_LOGS)/spare_eco.log
	test -s $@
	echo >> $(CROSSING_REPORTS)/spare_eco.rpt
	python3 scripts/rule_check.py $(CROSSING_RESULTS)/final.def 2>&1 | tee -a $(CROSSING_REPORTS)/spare_eco.rpt

$(GRADE_CROSSING_RESULTS)/final.odb: THREADS := $(GRADE_CROSSING_THREADS)
$(GRADE_CROSSING_RESULTS)/final.odb: $(GRADE_CROSSING_RESULTS)/stamps/spare_eco.sha
	mkdir -p $(GRADE_CROSSING_LOGS) $(GRADE_CROSSING_REPORTS)
	$(GRADE_CROSSING_SETTINGS) ECO_START=$(GRADE_CROSSING_START) ECO_GATES=$(GRADE_CROSSING_GATES) \
	  ECO_RESULTS=$(GRADE_CROSSING_RESULTS) ECO_REPORTS=$(GRADE_CROSSING_REPORTS) $(PNR) $(IRQ_TEST_STAGE) 2>&1 \
	  | tee $(GRADE_CROSSING_LOGS)/spare_eco.log
	test -s $@
	echo >> $(GRADE_CROSSING_REPORTS)/spare_eco.rpt
	python3 scripts/rule_check.py $(GRADE_CROSSING_RESULTS)/final.def 2>&1 | tee -a $(GRADE_CROSSING_REPORTS)/spare_eco.rpt

$(CROSSING_RESULTS)/final.def $(CROSSING_RESULTS)/final.v: $(CROSSING_RESULTS)/final.odb ;
$(GRADE_CROSSING_RESULTS)/final.def $(GRADE_CROSSING_RESULTS)/final.v: $(GRADE_CROSSING_RESULTS)/final.odb ;

$(CROSSING_RESULTS)/final.gds $(GRADE_CROSSING_RESULTS)/final.gds: %/final.gds: %/final.def scripts/def2gds.py
	mkdir -p $*/logs $*/reports
	$(call gds_merge,$*/final.def,$@) 2>&1 | tee $*/logs/gds.log
	test -s $@
	PICTURE_STAGE=final RESULTS=$* REPORTS=$*/reports PICTURE=$*/reports/final.png PICTURE_WIDTH=800 \
	  $(PICTURE_RUN) flow/picture.tcl 2>&1 | tee $*/logs/picture.log

# Pictures of the crossing repair
# The change's cells and the nets that it routed again, over the die and in a corner of 60 um
.PHONY: crossing-picture grade-crossing-picture

crossing-picture grade-crossing-picture: %-picture:
	results=$(if $(filter grade-%,$@),$(GRADE_CROSSING_RESULTS),$(CROSSING_RESULTS))
	name=$(subst -,_,$*)
	title="$(if $(filter grade-%,$@),Crossing repair at 1 GHz on seven new cells of release 1.5's layout,Crossing repair at 850 MHz as a metal-only change on the spares of release 1.6)"
	for input in $$results/final.def $$results/reports/spare_eco.rpt; do
	  test -s $$input || { echo "$@: no $$input, run make $*-final first"; exit 1; }
	done
	mkdir -p runs
	work="$$(mktemp -d)"
	trap 'rm -rf "$$work"' EXIT
	SPARE_PICTURE=change SPARE_RESULTS=$$results SPARE_ECO_REPORT=$$results/reports/spare_eco.rpt SPARE_PICTURE_TITLE="$$title, without fill." \
	  PICTURE=$$work/nets.png PICTURE_CORNER=$$work/corner.png \
	  $(PICTURE_RUN) -threads $(PICTURE_THREADS) -gui flow/spare_picture.tcl
	for picture in nets corner; do
	  test -s $$work/$$picture.png
	  $(IMAGEMAGICK) $$work/$$picture.png -resize 960x -dither None -colors 256 PNG8:runs/$${name}_$$picture.png
	done
	ls -l runs/$${name}_nets.png runs/$${name}_corner.png

# Pictures of release 1.6
# The spares of the ECO-ready layout, then the spares that the interrupt test bit used with the nets
# that it routed again, over the whole die and in a corner of 60 um around them. Neither target makes
# a layout. The change's full-size pictures stay in a temporary folder, so its build folder keeps
# only what its ECO stage wrote.
.PHONY: spares-picture irq-test-picture

spares-picture:
	test -s $(SPARES_RESULTS)/final.def || { echo "spares-picture: no $(SPARES_RESULTS)/final.def, run make spares-final first"; exit 1; }
	mkdir -p runs
	rm -f $(SPARES_REPORTS)/spares_cells.png
	SPARE_PICTURE=base SPARE_RESULTS=$(SPARES_RESULTS) PICTURE=$(SPARES_REPORTS)/spares_cells.png \
	  $(PICTURE_RUN) -threads $(PICTURE_THREADS) -gui flow/spare_picture.tcl
	test -s $(SPARES_REPORTS)/spares_cells.png
	$(IMAGEMAGICK) $(SPARES_REPORTS)/spares_cells.png -resize 960x -dither None -colors 256 PNG8:runs/spares_cells.png
	ls -l runs/spares_cells.png

irq-test-picture:
	for input in $(IRQ_TEST_RESULTS)/final.def $(IRQ_TEST_REPORTS)/spare_eco.rpt; do
	  test -s $$input || { echo "irq-test-picture: no $$input, run make irq-test-final first"; exit 1; }
	done
	mkdir -p runs
	work="$$(mktemp -d)"
	trap 'rm -rf "$$work"' EXIT
	SPARE_PICTURE=change SPARE_RESULTS=$(IRQ_TEST_RESULTS) SPARE_ECO_REPORT=$(IRQ_TEST_REPORTS)/spare_eco.rpt \
	  PICTURE=$$work/irq_test_nets.png PICTURE_CORNER=$$work/irq_test_corner.png \
	  $(PICTURE_RUN) -threads $(PICTURE_THREADS) -gui flow/spare_picture.tcl
	for picture in irq_test_nets irq_test_corner; do
	  test -s $$work/$$picture.png
	  $(IMAGEMAGICK) $$work/$$picture.png -resize 960x -dither None -colors 256 PNG8:runs/$$picture.png
	done
	ls -l runs/irq_test_nets.png runs/irq_test_corner.png
