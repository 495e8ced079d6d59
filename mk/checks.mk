CHECK_OPENROAD ?= openroad
CHECK_ODB ?= build/rdu/results/asap7/rdu/base/3_place.odb
CHECK_VT_ODB ?= $(CHECK_ODB)
CHECK_FLOORPLAN_ODB ?= $(CHECK_ODB)
CHECK_FLOORPLAN_STAGE_ODB ?= build/rdu/results/asap7/rdu/base/2_floorplan.odb
CHECK_FLOW_CONFIG ?= flow/config.mk

# the control width is the flow's own, and the checks derive the columns from it
CHECK_CONTROL_UM ?= $(shell sed -n 's/^set ::control_width \([0-9.]*\).*/\1/p' flow/columns.tcl 2> /dev/null)
CHECK_RESET_SYNC ?= u_reset_*

# chains are required as soon as the flow stitches them
CHECK_SCAN_REQUIRED ?= $(if $(wildcard flow/scan_chains.tcl),1,0)

CHECK_RUN = $(CHECK_OPENROAD) -no_init -no_splash -threads 1 -exit

.PHONY: check-vt check-floorplan

check-vt:
	@CHECK_ODB='$(CHECK_VT_ODB)' $(CHECK_RUN) scripts/check_vt.tcl < /dev/null || \
	  { status=$$?; echo "check-vt failed with status $$status"; exit $$status; }

check-floorplan:
	@CHECK_ODB='$(CHECK_FLOORPLAN_ODB)' CHECK_FLOW_CONFIG='$(CHECK_FLOW_CONFIG)' \
	  CHECK_FLOORPLAN_STAGE_ODB='$(CHECK_FLOORPLAN_STAGE_ODB)' \
	  CHECK_CONTROL_UM='$(CHECK_CONTROL_UM)' CHECK_RESET_SYNC='$(CHECK_RESET_SYNC)' \
	  CHECK_SCAN_REQUIRED='$(CHECK_SCAN_REQUIRED)' \
	  $(CHECK_RUN) scripts/check_floorplan.tcl < /dev/null || \
	  { status=$$?; echo "check-floorplan failed with status $$status"; exit $$status; }
