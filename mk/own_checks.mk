# PROJECT CHECKS
# None of these targets runs the flow. four-state reads the RTL of FOUR_STATE_TREE or of this
# checkout. scan-shift takes SCAN_NETLIST, or else 3_place.v, or the netlist of 3_1_gplace.odb,
# with the chain order of SCAN_CHAINS (given with SCAN_NETLIST) or of scan_chains.txt.
# floorplan-check reads PLACED_DB and the 2_floorplan.odb beside it.
.PHONY: four-state scan-shift slvt-final floorplan-check

FOUR_STATE_TREE ?=
SCAN_NETLIST ?=
SCAN_CHAINS ?=
FINAL_NETLIST ?= $(BUILD_DIR)/6_final.v
FINAL_SLVT_LIMIT ?= 25
PLACED_DB ?= $(BUILD_DIR)/3_1_gplace.odb

four-state:
	scripts/four_state.sh $(FOUR_STATE_TREE)

scan-shift:
	scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS)

slvt-final:
	python3 scripts/slvt_share.py $(FINAL_NETLIST) $(FINAL_SLVT_LIMIT)

floorplan-check:
	CHECK_PLACED_DB=$(PLACED_DB) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
