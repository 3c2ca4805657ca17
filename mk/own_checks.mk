# PROJECT CHECKS
# scan-shift takes 3_place.v, or the netlist of 3_1_gplace.odb before that, and does not run the flow itself.
.PHONY: four-state scan-shift

four-state:
	scripts/four_state.sh

scan-shift:
	scripts/scan_shift.sh
