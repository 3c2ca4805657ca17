DESIGN ?= umbrail_xbar
THREADS ?= 4
SLVT_LIMIT ?= 20
YOSYS ?= yosys
OPENROAD ?= openroad
BUILD_DIR := build/$(DESIGN)
SETUP := flow/$(DESIGN)/setup.tcl

.PHONY: synth floorplan gplace place slvt-share FORCE
.DELETE_ON_ERROR:

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
gplace: $(BUILD_DIR)/3_1_gplace.odb
place: $(BUILD_DIR)/3_place.odb

# SIGNATURES
# A stage depends on a signature of its inputs' content, which is rewritten only when it
# differs, so that a fresh checkout with new file dates redoes nothing.
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES = constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc /opt/signoff/sdc.tcl
FLOW_SCRIPTS = $(SETUP) flow/lib/common.tcl flow/lib/scan.tcl $(SDC_FILES)

SYNTH_SETTINGS = echo 'source $(SETUP); source flow/lib/common.tcl; \
  foreach name {design netlist vt_list flop_vt dont_use_cells abc_delay_target abc_driver_cell abc_load_ff tie_cells buffer_cell macro_lib} { \
    puts "$$name [set $$name]" }; puts "liberty [liberty_files SS]"' | tclsh /dev/stdin

SIGNATURE_1_synth = design.json $(RTL_FILES) flow/synth.tcl
SETTINGS_1_synth = $(SYNTH_SETTINGS) && $(YOSYS) -V
SIGNATURE_2_floorplan = $(BUILD_DIR)/1_synth.v $(FLOW_SCRIPTS) flow/lib/floorplan.tcl flow/$(DESIGN)/floorplan.tcl flow/lib/pdn.tcl
SETTINGS_2_floorplan = $(OPENROAD) -version
SIGNATURE_3_1_gplace = $(BUILD_DIR)/2_floorplan.odb $(FLOW_SCRIPTS) flow/lib/place.tcl
SETTINGS_3_1_gplace = $(OPENROAD) -version
SIGNATURE_3_place = $(BUILD_DIR)/3_1_gplace.odb $(FLOW_SCRIPTS) flow/lib/place.tcl
SETTINGS_3_place = $(OPENROAD) -version

$(BUILD_DIR)/%.sig: FORCE
	@mkdir -p $(@D)
	@md5sum $(SIGNATURE_$*) > $@.new
	@{ $(SETTINGS_$*); } >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

FORCE:

$(BUILD_DIR)/2_floorplan.sig: $(BUILD_DIR)/1_synth.v
$(BUILD_DIR)/3_1_gplace.sig: $(BUILD_DIR)/2_floorplan.odb
$(BUILD_DIR)/3_place.sig: $(BUILD_DIR)/3_1_gplace.odb

# OPENROAD STAGES
# Each stage runs in one session from a script written beside its database, which loads the
# settings, the libraries and the previous stage before the stage's own scripts.
define openroad_stage
	@mkdir -p $(BUILD_DIR)/logs
	@printf '%s\n' 'source $(SETUP)' 'source flow/lib/common.tcl' 'source flow/lib/scan.tcl' $(2) \
	  'report_stage $(1)' > $(BUILD_DIR)/$(1).tcl
	@date +%s > $(BUILD_DIR)/logs/$(1).start
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_DIR)/logs/$(1).log $(BUILD_DIR)/$(1).tcl
	@test -s $@ || { echo "$(1): $@ was not written"; exit 1; }
	$(call stage_time,$(BUILD_DIR),$(1),$(THREADS))
endef

# Each stage appends its wall time, and the thread count of an OpenROAD stage, to
# logs/stage_times.txt in its build folder.
comma := ,
define stage_time
	@echo "$(2) $$(( $$(date +%s) - $$(cat $(1)/logs/$(2).start) )) s, ended $$(date -u +%FT%TZ)$(if $(3),$(comma) threads $(3))" \
	  >> $(1)/logs/stage_times.txt
endef

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.sig
	@mkdir -p $(BUILD_DIR)/logs
	@date +%s > $(BUILD_DIR)/logs/1_synth.start
	$(YOSYS) -q -l $(BUILD_DIR)/logs/1_synth.log -c flow/synth.tcl
	@grep "Chip area" $(BUILD_DIR)/reports/1_synth.stat.txt
	python3 scripts/slvt_share.py $@ $(SLVT_LIMIT)
	$(call stage_time,$(BUILD_DIR),1_synth)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.sig
	$(call openroad_stage,2_floorplan,'load_netlist' 'source flow/lib/floorplan.tcl')

$(BUILD_DIR)/3_1_gplace.odb: $(BUILD_DIR)/3_1_gplace.sig
	$(call openroad_stage,3_1_gplace,'load_stage 2_floorplan' 'set place_step global' 'source flow/lib/place.tcl')

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_place.sig
	$(call openroad_stage,3_place,'load_stage 3_1_gplace' 'set place_step detail' 'source flow/lib/place.tcl')

# CHECKS
slvt-share: $(BUILD_DIR)/1_synth.v
	python3 scripts/slvt_share.py $< $(SLVT_LIMIT)
