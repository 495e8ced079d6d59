BENCH_DIR ?= build/bench
BENCH_PERIOD_NS ?= 0.941
KIT_SEQ_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

BENCH_RTL = $(sort $(wildcard rtl/*.sv)) sim/fakeregfile_128x64.sv
BENCH_FILES = model/rdu_model.sv tb/rdu_scoreboard.sv tb/rdu_tb.sv
BENCH_INCLUDES = tb/rdu_traffic.svh tb/rdu_tests.svh

# the runs are the plusargs listed in design.json, one a line
BENCH_RUNS = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

.PHONY: bench xcheck

$(BENCH_DIR)/obj/rdu_tb: $(BENCH_RTL) $(BENCH_FILES) $(BENCH_INCLUDES) tb/icg_lvt_model.sv
	mkdir -p $(BENCH_DIR)/obj
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j 4 \
		--top-module rdu_tb -Itb --Mdir $(BENCH_DIR)/obj -o rdu_tb \
		$(BENCH_RTL) tb/icg_lvt_model.sv $(BENCH_FILES)

# every run must end on BENCH PASS and print neither BENCH FAIL nor a simulator error
bench: $(BENCH_DIR)/obj/rdu_tb
	@failed=0; \
	while read -r args; do \
		name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
		log=$(BENCH_DIR)/run.$$name.log; \
		start=$$(date +%s.%N); \
		timeout 120 $(BENCH_DIR)/obj/rdu_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
			printf 'pass %-24s %6.2f s  %s\n' "$$name" "$$seconds" "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
		else \
			printf 'FAIL %-24s %6.2f s  see %s\n' "$$name" "$$seconds" "$$log"; \
			failed=$$((failed + 1)); \
		fi; \
	done < <($(BENCH_RUNS)); \
	test $$failed -eq 0

# four-state run from power-up in Icarus, with the kit's clock gate model read in place
XCHECK_TB ?= tb/rdu_xcheck_tb.sv

$(BENCH_DIR)/xcheck/rdu_xcheck: $(BENCH_RTL) $(XCHECK_TB) tb/kit_icg_lvt.sv
	mkdir -p $(BENCH_DIR)/xcheck
	iverilog -g2012 -o $@ -s rdu_xcheck_tb $(BENCH_RTL) tb/kit_icg_lvt.sv $(KIT_SEQ_MODEL) $(XCHECK_TB)

xcheck: $(BENCH_DIR)/xcheck/rdu_xcheck
	vvp -n $< | tee $(BENCH_DIR)/xcheck/xcheck.log
	@grep -q '^XCHECK PASS' $(BENCH_DIR)/xcheck/xcheck.log && ! grep -q 'XCHECK FAIL' $(BENCH_DIR)/xcheck/xcheck.log
