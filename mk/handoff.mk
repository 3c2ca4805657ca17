# HAND-OFF VIEWS
# The routed design may be taken from another run with HANDOFF_DB, HANDOFF_GDS and
# HANDOFF_NETLIST. HANDOFF_SETTINGS holds Tcl lines, each quoted, that every session runs
# ahead of its step (the 850 MHz revision sets its core period there).
.PHONY: handoff

HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_GDS ?= $(BUILD_DIR)/6_final.gds
HANDOFF_DB ?= $(BUILD_DIR)/6_final.odb
HANDOFF_NETLIST ?= $(BUILD_DIR)/6_final.v
HANDOFF_SETTINGS ?=
HANDOFF_CORNERS := SS FF                 # the tags of the corners in setup.tcl
STA ?= sta
HANDOFF_VIEW := $(HANDOFF_DIR)/$(DESIGN)

HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEW)_$(corner).spef)
HANDOFF_LIB := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEW)_$(corner).lib)
HANDOFF_MODEL_SDC := $(HANDOFF_DIR)/work/$(DESIGN)_model.sdc
# The tree stage fixes the chain order, and the 850 MHz revision keeps the base's chains.
HANDOFF_CHAINS ?= $(BUILD_DIR)/4_cts.scan_chains.txt
HANDOFF_SCRIPTS = $(SETUP) flow/lib/common.tcl flow/lib/repair_vt.tcl flow/lib/handoff.tcl

handoff: $(HANDOFF_VIEW).gds $(HANDOFF_VIEW).v $(HANDOFF_VIEW).lef $(HANDOFF_VIEW).sdc $(HANDOFF_VIEW)_shift.sdc \
  $(HANDOFF_VIEW).scan_chains.txt $(HANDOFF_SPEF) $(HANDOFF_LIB)
	@mkdir -p $(HANDOFF_DIR)/logs
	@failed=0; for mode in func shift; do \
	    HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$$mode $(STA) -no_init -exit scripts/handoff_check.tcl 2>&1 \
	      | tee $(HANDOFF_DIR)/logs/check_$$mode.log; \
	    grep -q '^handoff_check: PASS' $(HANDOFF_DIR)/logs/check_$$mode.log || failed=$$((failed + 1)); \
	done; test $$failed -eq 0
	@ls -l $^

# Each step runs in an OpenROAD session of its own, from a script written into the work folder.
# The read-back check runs once for each mode, since a session holds one mode's SDC.
define handoff_session
	@mkdir -p $(HANDOFF_DIR)/work $(HANDOFF_DIR)/logs
	@printf '%s\n' 'source $(SETUP)' 'source flow/lib/common.tcl' 'source flow/lib/repair_vt.tcl' \
	  'set handoff_db $(HANDOFF_DB)' 'set handoff_dir $(HANDOFF_DIR)' $(HANDOFF_SETTINGS) $(2) \
	  'source flow/lib/handoff.tcl' \
	  > $(HANDOFF_DIR)/work/$(1).tcl
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(HANDOFF_DIR)/logs/$(1).log $(HANDOFF_DIR)/work/$(1).tcl
endef

# COPIES
$(HANDOFF_VIEW).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@.part
	mv $@.part $@

$(HANDOFF_VIEW).v: $(HANDOFF_GDS) $(HANDOFF_NETLIST)
	@mkdir -p $(@D)
	cp $(HANDOFF_NETLIST) $@.part
	mv $@.part $@

$(HANDOFF_VIEW).scan_chains.txt: $(HANDOFF_CHAINS)
	@mkdir -p $(@D)
	cp $< $@.part
	mv $@.part $@

# LAYOUT VIEWS
$(HANDOFF_VIEW).lef $(HANDOFF_SPEF) &: $(HANDOFF_GDS) $(HANDOFF_DB) $(HANDOFF_SCRIPTS)
	$(call handoff_session,layout,'set handoff_step layout')
	@for view in $(HANDOFF_VIEW).lef $(HANDOFF_SPEF); do \
	    test -s $$view || { echo "handoff: $$view was not written"; exit 1; }; done

# CONSTRAINTS
# The sign-off helper that the flow SDC sources is read here, and not by the SDC that is handed off.
$(HANDOFF_VIEW).sdc $(HANDOFF_MODEL_SDC) &: $(HANDOFF_SPEF) $(HANDOFF_DB) $(HANDOFF_SCRIPTS) $(SDC_FILES)
	$(call handoff_session,constraints,'set handoff_step constraints')
	@for view in $(HANDOFF_VIEW).sdc $(HANDOFF_MODEL_SDC); do \
	    test -s $$view || { echo "handoff: $$view was not written"; exit 1; }; done

# The shift mode's SDC, from a session of its own with scan_en held at 1.
$(HANDOFF_VIEW)_shift.sdc: $(HANDOFF_SPEF) $(HANDOFF_DB) $(HANDOFF_SCRIPTS) $(SDC_FILES)
	$(call handoff_session,constraints_shift,'set handoff_step constraints' 'set handoff_mode shift')
	@test -s $@ || { echo "handoff: $@ was not written"; exit 1; }

# TIMING MODELS
$(HANDOFF_VIEW)_%.lib: $(HANDOFF_VIEW)_%.spef $(HANDOFF_MODEL_SDC) $(HANDOFF_DB) $(HANDOFF_SCRIPTS)
	$(call handoff_session,model_$*,'set handoff_step model' 'set handoff_corner $*')
	@test -s $@ || { echo "handoff: $@ was not written"; exit 1; }
