HANDOFF_COMPARE_DIR ?= $(HANDOFF)
HANDOFF_COMPARE_WORK ?= build/handoff_compare
HANDOFF_COMPARE_ODB ?= $(ECO1_FINAL_ODB)
HANDOFF_COMPARE_OPENROAD ?= openroad

# the view's constraints are the copy that the hand-off wrote its Liberty from
HANDOFF_COMPARE_VIEW_SDC ?= $(HANDOFF_COMPARE_DIR)/work/rdu_func.sdc

HANDOFF_COMPARE_ENV = HANDOFF_DIR=$(abspath $(HANDOFF_COMPARE_DIR)) \
	HANDOFF_COMPARE_WORK=$(abspath $(HANDOFF_COMPARE_WORK)) \
	HANDOFF_COMPARE_ODB=$(abspath $(HANDOFF_COMPARE_ODB))

# one session a corner and set of conditions, with only that corner's libraries
HANDOFF_COMPARE_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	WORK_HOME=$(abspath $(HANDOFF_COMPARE_WORK))/flow \
	FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=1 \
	RUN_SCRIPT=$(ROOT)/scripts/handoff_compare.tcl run

.PHONY: handoff-compare

handoff-compare:
	@mkdir -p $(HANDOFF_COMPARE_WORK)
	@rm -f $(HANDOFF_COMPARE_WORK)/*.txt
	@for corner in slow fast; do \
		pids=""; \
		for conditions in signoff view; do \
			if [ $$conditions = view ]; then sdc=$(abspath $(HANDOFF_COMPARE_VIEW_SDC)); else sdc=$(ROOT)/constraints/rdu_func.sdc; fi; \
			log=$(HANDOFF_COMPARE_WORK)/timing_$${corner}_$$conditions.log; \
			$(HANDOFF_COMPARE_ENV) HANDOFF_COMPARE_STEP=timing HANDOFF_COMPARE_CONDITIONS=$$conditions HANDOFF_COMPARE_SDC=$$sdc \
				$(HANDOFF_COMPARE_RUN) CORNERS=$$corner RUN_LOG_NAME_STEM=handoff_compare_$${corner}_$$conditions \
				> $$log 2>&1 & \
			pids="$$pids $$!:$$log"; \
		done; \
		for entry in $$pids; do \
			wait $${entry%%:*} || echo "handoff-compare: timing session failed, see $${entry#*:}"; \
		done; \
	done
	@$(HANDOFF_COMPARE_ENV) HANDOFF_COMPARE_STEP=database \
		$(HANDOFF_COMPARE_OPENROAD) -no_init -no_splash -threads 1 -exit scripts/handoff_compare.tcl \
		> $(HANDOFF_COMPARE_WORK)/database.log 2>&1 < /dev/null || \
		echo "handoff-compare: database session failed, see $(HANDOFF_COMPARE_WORK)/database.log"
	@$(HANDOFF_COMPARE_ENV) HANDOFF_COMPARE_STEP=compare \
		$(HANDOFF_COMPARE_OPENROAD) -no_init -no_splash -threads 1 -exit scripts/handoff_compare.tcl < /dev/null \
		| tee $(HANDOFF_COMPARE_WORK)/compare.txt; exit $${PIPESTATUS[0]}

# the run's name and its clock latency report have no default, because the
# figures must name the run they come from
FIGURES_RUN ?=
FIGURES_LATENCY ?=
FIGURES_SCAN_CHAINS ?= $(ECO1_BASE_RESULTS)/scan_chains.txt
FIGURES_SIGNOFF ?= $(ECO1_SIGNOFF_OUT)
FIGURES_CONSTRAINTS ?= $(HANDOFF)

.PHONY: integration-figures

integration-figures:
	@test -n "$(FIGURES_RUN)" || { echo "integration-figures: set FIGURES_RUN"; exit 1; }
	@test -n "$(FIGURES_LATENCY)" || { echo "integration-figures: set FIGURES_LATENCY"; exit 1; }
	python3 scripts/integration_figures.py --run $(FIGURES_RUN) --latency $(FIGURES_LATENCY) \
		--scan-chains $(FIGURES_SCAN_CHAINS) --signoff $(FIGURES_SIGNOFF) --constraints $(FIGURES_CONSTRAINTS) \
		--output doc/integration_figures.rst
