# eco 1: a patched copy of the frozen source, built into the flow variant eco1
ECO_PATCHES ?= eco/rtl.patch eco/reset.patch eco/model.patch eco/tb.patch eco/xcheck.patch
ECO1 = build/eco1
ECO1_SOURCE = $(ECO1)/source
ECO1_RESULTS = $(BUILD)/results/asap7/rdu/eco1

# the keys are taken only when a target runs, so that a missing patch or copy
# fails that target alone and not every other one
eco1_source_inputs = $(shell find rtl model tb -type f | LC_ALL=C sort) $(ECO_PATCHES)
eco1_source_key = $(call key,$(eco1_source_inputs),patches=$(ECO_PATCHES))
eco1_rtl = $(sort $(wildcard $(ECO1_SOURCE)/rtl/*.sv))
eco1_synth_key = $(call key,$(eco1_rtl) $(filter-out $(RTL),$(SYNTH_INPUTS)),children=$(CHILDREN) dont_use=$(SYNTH_DONT_USE))

.PHONY: eco1-source eco1-synth

# patched copy of rtl, model and tb
eco1-source:
	@$(if $(call missing,$(ECO_PATCHES)),$(error eco1-source: $(call missing,$(ECO_PATCHES)) not found))
	@key=$(eco1_source_key); \
	if [ -d $(ECO1_SOURCE) ] && [ "$$(cat $(STAMPS)/eco1-source 2>/dev/null)" = "$$key" ]; then \
		echo "eco1-source is up to date"; \
	else \
		rm -f $(STAMPS)/eco1-source && rm -rf $(ECO1_SOURCE) $(ECO1_SOURCE).new && \
		mkdir -p $(ECO1_SOURCE).new && cp -R rtl model tb $(ECO1_SOURCE).new/ && \
		for patch in $(ECO_PATCHES); do \
			echo "eco1-source: $$patch"; \
			patch -p1 --fuzz=0 --no-backup-if-mismatch --forward -d $(ECO1_SOURCE).new -i "$$(realpath $$patch)" < /dev/null || \
				{ echo "eco1-source: $$patch does not apply, see $(ECO1_SOURCE).new"; exit 1; }; \
		done && \
		mv $(ECO1_SOURCE).new $(ECO1_SOURCE) && \
		mkdir -p $(STAMPS) && echo $$key > $(STAMPS)/eco1-source; \
	fi

# synthesis of the patched rtl with the base's settings and flow targets
eco1-synth: RTL_DIR = $(ECO1_SOURCE)/rtl
eco1-synth: eco1-source
	@test -n "$(eco1_rtl)" || { echo "no rtl in $(ECO1_SOURCE)/rtl"; exit 1; }
	@key=$(eco1_synth_key); \
	if [ -f $(ECO1_RESULTS)/1_2_yosys.v ] && [ "$$(cat $(STAMPS)/eco1-synth 2>/dev/null)" = "$$key" ]; then \
		echo "eco1-synth is up to date"; \
	else \
		rm -f $(STAMPS)/eco1-synth && \
		$(ORFS) FLOW_VARIANT=eco1 DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys && \
		mkdir -p $(STAMPS) && echo $$key > $(STAMPS)/eco1-synth; \
	fi

# eco 1 on the base's final database: the patch is found from the routed
# netlist and the new synthesis, and applied, placed, routed and filled there.
# On the routed database the hold buffers that setup cannot afford become
# plain buffers of their width, and the cells of the missing paths go to slvt.
ECO1_INPUTS = flow/eco1.tcl flow/eco1_free_nets.py flow/eco1_pin_cover.py flow/eco1_routed.tcl \
	flow/eco1_trim.tcl flow/eco1_trim_apply.tcl flow/step_route.tcl scripts/eco_cones.py
ECO1_CONES = $(ECO1_RESULTS)/cones
LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
eco1_key = $(call key,$(ECO1_INPUTS) $(ECO1_RESULTS)/1_2_yosys.v,$(eco_key))

.PHONY: eco1

eco1: eco eco1-synth
	@key=$(eco1_key); \
	if [ -f $(ECO1_RESULTS)/6_final.gds ] && [ "$$(cat $(STAMPS)/eco1 2>/dev/null)" = "$$key" ]; then \
		echo "eco1 is up to date"; \
	else \
		rm -f $(STAMPS)/eco1 && \
		find $(ECO1_RESULTS) -maxdepth 1 -type f ! -name '1_*' ! -name clock_period.txt ! -name mem.json -delete && \
		rm -rf $(ECO1_CONES) && \
		start=$$(date +%s) && \
		python3 scripts/eco_cones.py $(ECO_RESULTS)/6_final.v $(ECO1_RESULTS)/1_2_yosys.v $(LIBERTY_DIR) $(ECO1_CONES) && \
		$(ORFS) FLOW_VARIANT=eco1 DONT_USE_CELLS="$(DONT_USE)" \
			ECO1_START=$(abspath $(ECO_RESULTS))/6_final.odb ECO1_SPEF=$(abspath $(ECO_RESULTS))/6_final.spef \
			ECO1_SDC=$(abspath $(ECO_RESULTS))/6_1_fill.sdc ECO1_CHAINS=$(abspath $(RESULTS))/scan_chains.txt \
			ECO1_PATCH=$(abspath $(ECO1_CONES))/patch.tsv ECO1_DIR=$(abspath $(ECO1_RESULTS)) \
			RUN_SCRIPT=$(ROOT)/flow/eco1.tcl RUN_LOG_NAME_STEM=7_eco1 run && \
		$(ORFS) FLOW_VARIANT=eco1 DONT_USE_CELLS="$(DONT_USE)" \
			RUN_SCRIPT=$(ROOT)/flow/eco1_trim.tcl RUN_LOG_NAME_STEM=7_eco1_trim run && \
		$(ORFS) FLOW_VARIANT=eco1 DONT_USE_CELLS="$(DONT_USE)" \
			RUN_SCRIPT=$(ROOT)/flow/eco1_trim_apply.tcl RUN_LOG_NAME_STEM=7_eco1_trim_apply run && \
		$(ORFS) FLOW_VARIANT=eco1 DONT_USE_CELLS="$(DONT_USE)" do-6_report do-gds && \
		echo "eco1: $$(( $$(date +%s) - start )) s from the patch to the stream-out" | tee $(ECO1_RESULTS)/eco1_time.txt && \
		echo $$key > $(STAMPS)/eco1; \
	fi

# the project's own checks on the eco: scan shift through every chain of its
# netlist, four-state simulation of the patched rtl, slvt share, floorplan and
# scan targets
ECO1_FINAL_ODB = $(ECO1_RESULTS)/6_final.odb
ECO1_SIGNOFF_OUT = build/signoff/rdu_eco1

.PHONY: eco1-checks

eco1-checks:
	@status=0; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO1_RESULTS)/6_final.v SCAN_CHAINS=$(ECO1_RESULTS)/scan_chains.txt \
		SCAN_WORK=build/scan/eco1 || status=1; \
	$(MAKE) --no-print-directory xcheck BENCH_RTL="$(eco1_rtl) sim/fakeregfile_128x64.sv" XCHECK_TB=$(ECO1_SOURCE)/tb/rdu_xcheck_tb.sv \
		BENCH_DIR=$(ECO1)/bench || status=1; \
	$(MAKE) --no-print-directory check-vt CHECK_ODB=$(ECO1_FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(ECO1_FINAL_ODB) || status=1; \
	exit $$status
