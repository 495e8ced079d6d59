# reports on a run's databases, for its run record
REPORTS_DIR = build/reports
REPORTS_WORK = $(REPORTS_DIR)/work
REPORTS_ODB ?= $(FINAL_ODB)
REPORTS_GRT_ODB ?= $(RESULTS)/5_1_grt.odb
REPORTS_SPEF ?= $(SIGNOFF_OUT)/parasitics

# sessions inside the flow, which loads the libraries of both corners
REPORTS_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	WORK_HOME=$(abspath $(REPORTS_WORK)) \
	FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=1 \
	run

.PHONY: clock-latency hold-buffers correlate

clock-latency:
	@mkdir -p $(REPORTS_WORK)
	@test -f $(REPORTS_SPEF)/SS.spef && test -f $(REPORTS_SPEF)/FF.spef || \
		{ echo "clock-latency: no sign-off parasitics in $(REPORTS_SPEF)"; exit 1; }
	$(REPORTS_RUN) LATENCY_ODB=$(abspath $(REPORTS_ODB)) LATENCY_SPEF_SLOW=$(abspath $(REPORTS_SPEF))/SS.spef \
		LATENCY_SPEF_FAST=$(abspath $(REPORTS_SPEF))/FF.spef LATENCY_OUT=$(abspath $(REPORTS_DIR))/clock_latency.txt \
		RUN_SCRIPT=$(ROOT)/scripts/clock_latency.tcl RUN_LOG_NAME_STEM=clock_latency > $(REPORTS_WORK)/clock_latency.log 2>&1 || \
		{ echo "clock-latency: failed, see $(REPORTS_WORK)/clock_latency.log"; exit 1; }
	@grep -E ' (registers|registers-[a-z]*|balance-[a-z]*|srams|all) ' $(REPORTS_DIR)/clock_latency.txt

HOLD_LIMIT ?=

hold-buffers:
	@set -o pipefail; HOLD_ODB=$(REPORTS_ODB) $(if $(HOLD_LIMIT),HOLD_LIMIT=$(HOLD_LIMIT)) openroad -no_init -no_splash -threads 1 -exit scripts/hold_buffers.tcl < /dev/null | \
		sed -n '/^hold buffers/,$$p'

correlate:
	@mkdir -p $(REPORTS_WORK)
	@test -f $(REPORTS_SPEF)/SS.spef && test -f $(REPORTS_SPEF)/FF.spef || \
		{ echo "correlate: no sign-off parasitics in $(REPORTS_SPEF)"; exit 1; }
	$(REPORTS_RUN) CORR_ODB=$(abspath $(REPORTS_GRT_ODB)) CORR_OUT=$(abspath $(REPORTS_WORK))/corr_grt.txt \
		RUN_SCRIPT=$(ROOT)/scripts/correlate.tcl RUN_LOG_NAME_STEM=corr_grt > $(REPORTS_WORK)/corr_grt.log 2>&1 & \
	$(REPORTS_RUN) CORR_ODB=$(abspath $(REPORTS_ODB)) CORR_SPEF_SLOW=$(abspath $(REPORTS_SPEF))/SS.spef \
		CORR_SPEF_FAST=$(abspath $(REPORTS_SPEF))/FF.spef CORR_OUT=$(abspath $(REPORTS_WORK))/corr_final.txt \
		RUN_SCRIPT=$(ROOT)/scripts/correlate.tcl RUN_LOG_NAME_STEM=corr_final > $(REPORTS_WORK)/corr_final.log 2>&1 & \
	wait
	python3 scripts/correlate_report.py $(REPORTS_WORK)/corr_grt.txt $(REPORTS_WORK)/corr_final.txt $(CORRELATE_AIMS) | \
		tee $(REPORTS_DIR)/correlation.txt
