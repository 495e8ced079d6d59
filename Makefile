FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/rdu
RTL_DIR ?= rtl
CHILDREN ?= 32
# every stage runs at a fixed thread count, so that runs repeat; the detailed
# routes of the route and eco stages may take more
NUM_CORES = 8
ROUTE_CORES = $(NUM_CORES)

SHELL := /bin/bash
.DEFAULT_GOAL := all
ROOT := $(CURDIR)
RESULTS = $(BUILD)/results/asap7/rdu/base
STAMPS = $(BUILD)/stamps

# the platform sets its own list, so it is given here on the command line
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# synthesis maps to lvt only, and repair brings in slvt where setup needs it
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	WORK_HOME=$(abspath $(BUILD)) \
	FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(NUM_CORES) \
	RTL_DIR=$(abspath $(RTL_DIR)) \
	CHILDREN=$(CHILDREN)

# stage inputs
RTL = $(sort $(wildcard $(RTL_DIR)/*.sv))
SYNTH_INPUTS = $(RTL) constraints/rdu_flow.sdc flow/config.mk flow/synth.mk
FLOORPLAN_INPUTS = flow/floorplan.mk flow/rc.tcl flow/columns.tcl flow/checks.tcl \
	flow/pre_floorplan.tcl flow/post_floorplan.tcl flow/scan_swap.tcl flow/macros.tcl \
	flow/tapcell.tcl flow/pdn.tcl flow/post_pdn.tcl
PLACE_INPUTS = flow/place.mk flow/pins.tcl flow/post_global_place.tcl flow/drive_limits.tcl \
	flow/scan_chains.tcl flow/port_registers.tcl flow/select_trees.tcl flow/post_detail_place.tcl
CTS_INPUTS = flow/cts.mk flow/pre_cts.tcl flow/cts.tcl flow/clock_balance.tcl flow/port_registers.tcl \
	flow/hold_repair.tcl flow/scan_chains.tcl flow/margins.tcl
ROUTE_INPUTS = flow/route.mk flow/pre_global_route.tcl flow/post_global_route.tcl flow/hold_repair.tcl
FINAL_INPUTS = flow/final.mk flow/final_report.tcl

# a stage key is the sha256 of its inputs and of the key before it, so a
# stage reruns when content changes, whatever the file dates say
missing = $(filter-out $(wildcard $(1)),$(1))
hash = $(shell (echo '$(2)'; sha256sum /dev/null $(1)) | sha256sum | cut -c1-64)
key = $(if $(call missing,$(1)),$(error missing $(call missing,$(1))),$(call hash,$(1),$(2)))
synth_key := $(call key,$(SYNTH_INPUTS),children=$(CHILDREN) dont_use=$(SYNTH_DONT_USE))
floorplan_key := $(call key,$(FLOORPLAN_INPUTS),$(synth_key) dont_use=$(DONT_USE))
place_key := $(call key,$(PLACE_INPUTS),$(floorplan_key))
cts_key := $(call key,$(CTS_INPUTS),$(place_key))
route_key := $(call key,$(ROUTE_INPUTS),$(cts_key))
final_key := $(call key,$(FINAL_INPUTS),$(route_key))

# stage name, key, result, flow targets, cells not to use
stage = if [ -f $(RESULTS)/$(3) ] && [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$(2)" ]; then \
		echo "$(1) is up to date"; \
	else \
		rm -f $(STAMPS)/$(1) && \
		$(ORFS) DONT_USE_CELLS="$(5)" $(4) && \
		mkdir -p $(STAMPS) && echo $(2) > $(STAMPS)/$(1); \
	fi

.PHONY: all synth floorplan place cts route final gds eco handoff signoff clean
all: eco1

synth:
	@test -n "$(RTL)" || { echo "no rtl in $(RTL_DIR)"; exit 1; }
	@$(call stage,synth,$(synth_key),1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth,$(SYNTH_DONT_USE))

floorplan: synth
	@$(call stage,floorplan,$(floorplan_key),2_floorplan.odb,do-floorplan,$(DONT_USE))

place: floorplan
	@$(call stage,place,$(place_key),3_place.odb,do-place,$(DONT_USE))

cts: place
	@$(call stage,cts,$(cts_key),4_cts.odb,do-cts,$(DONT_USE))

route: cts
	@$(call stage,route,$(route_key),5_route.odb,NUM_CORES=$(ROUTE_CORES) do-route,$(DONT_USE))

final: route
	@$(call stage,final,$(final_key),6_final.odb,do-final,$(DONT_USE))

# the stream-out merges the cell layouts, and the buffer macro stays a black box
gds: final
	@$(call stage,gds,$(final_key),6_final.gds,do-gds,$(DONT_USE))

# the clock trim and timing repair on the routed database, then the final
# report and the stream-out again on the repaired database, which the
# hand-off views and sign-off take
ECO_INPUTS = flow/eco.tcl flow/eco_trim.tcl flow/clock_trim.tcl flow/step_route.tcl
eco_key := $(call key,$(ECO_INPUTS),$(final_key))
ECO_RESULTS = $(BUILD)/results/asap7/rdu/eco

eco: gds
	@if [ -f $(ECO_RESULTS)/6_final.gds ] && [ "$$(cat $(STAMPS)/eco 2>/dev/null)" = "$(eco_key)" ]; then \
		echo "eco is up to date"; \
	else \
		rm -f $(STAMPS)/eco && rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) && \
		$(ORFS) NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS="$(DONT_USE)" ECO_DIR=$(abspath $(ECO_RESULTS)) \
			RUN_SCRIPT=$(ROOT)/flow/eco_trim.tcl RUN_LOG_NAME_STEM=7_trim run && \
		$(ORFS) NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS="$(DONT_USE)" ECO_DIR=$(abspath $(ECO_RESULTS)) \
			RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco run && \
		$(ORFS) DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=eco do-6_report do-gds && \
		echo $(eco_key) > $(STAMPS)/eco; \
	fi

# views for chip integration from eco 1's database, each timing session
# with one corner loaded
HANDOFF = build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	WORK_HOME=$(abspath $(ECO1_BUILD)) FLOW_VARIANT=eco \
	FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(NUM_CORES) \
	HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) \
	RUN_SCRIPT=$(ROOT)/flow/handoff.tcl run

handoff: eco1
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF_WORK)
	cp $(ECO1_RESULTS)/6_final.gds $(HANDOFF)/rdu.gds
	cp $(ECO1_RESULTS)/6_final.v $(HANDOFF)/rdu.v
	cp constraints/rdu_flow.sdc constraints/rdu_func.sdc constraints/rdu_shift.sdc $(HANDOFF)/
	sed '/^set_driving_cell/d' constraints/rdu_flow.sdc > $(HANDOFF_WORK)/rdu_flow.sdc
	cp constraints/rdu_func.sdc $(HANDOFF_WORK)/
	for corner in slow fast; do \
		$(HANDOFF_RUN) CORNERS=$$corner HANDOFF_VIEW=model RUN_LOG_NAME_STEM=handoff_model_$$corner \
			> $(HANDOFF_WORK)/model_$$corner.log 2>&1 & \
	done; wait
	for corner in slow fast; do \
		test -s $(HANDOFF)/rdu_$$corner.lib && test -s $(HANDOFF)/rdu_$${corner}_early.lib && \
			test -s $(HANDOFF)/rdu_$$corner.spef || \
			{ echo "handoff: no $$corner view, see $(HANDOFF_WORK)/model_$$corner.log"; exit 1; }; \
	done
	test -s $(HANDOFF)/rdu.lef
	for corner in slow fast; do for mode in func shift; do \
		$(HANDOFF_RUN) CORNERS=$$corner HANDOFF_VIEW=$$mode RUN_LOG_NAME_STEM=handoff_$${mode}_$$corner \
			> $(HANDOFF_WORK)/$${mode}_$$corner.log 2>&1 & \
	done; done; wait
	for report in $(foreach mode,func shift,$(foreach corner,slow fast,$(foreach check,setup hold,rdu_$(mode)_$(corner)_$(check).rpt))); do \
		test -s $(HANDOFF)/$$report || { echo "handoff: $$report is missing"; exit 1; }; \
	done

# sign-off and the project's own checks all run, on the base and on eco 1,
# and any failure fails the target. The base's sign-off runs beside eco 1's
# flow, which shares no file with it.
SIGNOFF_OUT = build/signoff/rdu
FINAL_ODB = $(ECO_RESULTS)/6_final.odb
# --record writes runs/signoff.csv from this run, for a release run
SIGNOFF_FLAGS ?=

signoff: eco
	@status=0; \
	signoff run signoff/rdu.toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) > $(BUILD)/signoff.log 2>&1 & \
	base=$$!; \
	$(MAKE) --no-print-directory eco1 handoff || status=1; \
	wait $$base; \
	tail -n 1 $(BUILD)/signoff.log; \
	tail -n 1 $(BUILD)/signoff.log | grep -q -E '^SIGNOFF (PASS|OPEN)' || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory check-vt CHECK_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory hold-buffers REPORTS_ODB=$(FINAL_ODB) HOLD_LIMIT=4000 || status=1; \
	test $$status -eq 0 -o -f $(ECO1_FINAL_ODB) || exit $$status; \
	signoff run signoff/rdu_eco1.toml --out $(ECO1_SIGNOFF_OUT) $(SIGNOFF_FLAGS) > $(BUILD)/signoff_eco1.log 2>&1; \
	tail -n 1 $(BUILD)/signoff_eco1.log; \
	tail -n 1 $(BUILD)/signoff_eco1.log | grep -q -E '^SIGNOFF (PASS|OPEN)' || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(STAMPS) $(ECO1_BUILD) $(ECO1)

-include $(wildcard mk/*.mk)
