# 850 MHz revision: a timing ECO on the base's routed database, in rounds
.PHONY: eco-round1 eco-round2 eco-budget eco-gds eco-signoff eco-handoff timing-850 clock-wires frozen-supply

ECO_DESIGN := umbrail_xbar_eco
ECO_DIR ?= build/$(ECO_DESIGN)
ECO_BASE_DIR ?= $(BUILD_DIR)
ECO_ROUNDS := eco_round1 eco_round2
ECO_REPORTS = $(foreach round,$(ECO_ROUNDS),$(ECO_DIR)/reports/$(round).txt)
ECO_SIGNOFF_OUT := build/signoff/$(ECO_DESIGN)

# A start database whose route still holds violations is repaired with ECO_DETAIL_ROUTE=0,
# because the router's ECO pass would work on every one of them. Such a round is a trial only.
ECO_DETAIL_ROUTE ?= 1

# The round routes only the nets whose pins changed or moved, with every other wire held.
# ECO_ROUTE_SCOPE=whole routes the whole design again from the guides, as a fallback.
ECO_ROUTE_SCOPE ?= nets

eco-round1: $(ECO_DIR)/eco_round1.odb
eco-round2: $(ECO_DIR)/eco_round2.odb
eco-gds: $(ECO_DIR)/6_final.gds

# SIGNATURES
ECO_SCRIPTS = $(FLOW_SCRIPTS) flow/lib/repair_vt.tcl eco/common.tcl eco/round.tcl eco/wires.tcl eco/route_nets.tcl flow/lib/eco_route.tcl eco/repair_guard.tcl eco/steiner_estimates.tcl eco/old_paths.tcl eco/stale_nets.tcl
ECO_SIGNATURE_eco_round1 = $(ECO_BASE_DIR)/6_final.odb $(ECO_BASE_DIR)/6_final.spef $(ECO_SCRIPTS) eco/round1.tcl
ECO_SETTINGS_eco_round1 = $(OPENROAD) -version && echo "threads $(ROUTE_THREADS) detail route $(ECO_DETAIL_ROUTE) $(ECO_ROUTE_SCOPE)"
ECO_SIGNATURE_eco_round2 = $(ECO_DIR)/eco_round1.odb $(ECO_DIR)/eco_round1.spef $(ECO_SCRIPTS) eco/round2.tcl eco/threshold_round.tcl
ECO_SETTINGS_eco_round2 = $(ECO_SETTINGS_eco_round1)
ECO_SIGNATURE_6_final = $(ECO_DIR)/$(lastword $(ECO_ROUNDS)).odb $(ECO_DIR)/$(lastword $(ECO_ROUNDS)).spef $(ECO_SCRIPTS) flow/lib/finish.tcl \
  $(FLOW_HOME)/util/def2stream.py $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
ECO_SETTINGS_6_final = $(OPENROAD) -version && klayout -v

$(ECO_DIR)/%.sig: FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO_SIGNATURE_$*) > $@.new
	@{ $(ECO_SETTINGS_$*); } >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(ECO_DESIGN) $*: inputs changed"; fi

$(ECO_DIR)/eco_round1.sig: $(ECO_BASE_DIR)/6_final.gds
$(ECO_DIR)/eco_round2.sig: $(ECO_DIR)/eco_round1.odb
$(ECO_DIR)/6_final.sig: $(ECO_DIR)/$(lastword $(ECO_ROUNDS)).odb

# STAGES
# Each stage runs from a script written beside its database, with the build folder of the
# revision and the 850 MHz period set ahead of the stage's own scripts.
define eco_stage
	@mkdir -p $(ECO_DIR)/logs
	@printf '%s\n' 'source $(SETUP)' 'source flow/lib/common.tcl' 'source flow/lib/scan.tcl' \
	  'set build_dir $(ECO_DIR)' 'set ::clock_tree_built 1' 'source flow/lib/repair_vt.tcl' \
	  'source eco/common.tcl' $(2) > $(ECO_DIR)/$(1).tcl
	@date +%s > $(ECO_DIR)/logs/$(1).start
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(ECO_DIR)/logs/$(1).log $(ECO_DIR)/$(1).tcl
	@test -s $@ || { echo "$(1): $@ was not written"; exit 1; }
	$(call stage_time,$(ECO_DIR),$(1),$(THREADS))
endef

$(ECO_DIR)/eco_round1.odb: private override THREADS = $(ROUTE_THREADS)
$(ECO_DIR)/eco_round1.odb: $(ECO_DIR)/eco_round1.sig
	$(call eco_stage,eco_round1,'set eco_start $(ECO_BASE_DIR)/6_final' 'set eco_detail_route $(ECO_DETAIL_ROUTE)' \
	  'set eco_route_scope $(ECO_ROUTE_SCOPE)' 'source eco/round1.tcl')

# Round 2 swaps threshold voltages in place on round 1's extracted wires (eco/threshold_round.tcl).
$(ECO_DIR)/eco_round2.odb: private override THREADS = $(ROUTE_THREADS)
$(ECO_DIR)/eco_round2.odb: $(ECO_DIR)/eco_round2.sig
	$(call eco_stage,eco_round2,'set eco_start $(ECO_DIR)/eco_round1' 'set eco_detail_route $(ECO_DETAIL_ROUTE)' \
	  'set eco_route_scope $(ECO_ROUTE_SCOPE)' 'source eco/round2.tcl')

# The GDS is written only for rounds within the budget.
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.sig
	python3 scripts/eco_budget.py $(ECO_REPORTS)
	$(call eco_stage,6_final,'load_stage $(lastword $(ECO_ROUNDS))' \
	  'set finish_spef $(ECO_DIR)/$(lastword $(ECO_ROUNDS)).spef' 'source flow/lib/finish.tcl' 'report_stage 6_final')

# CHECKS
eco-budget: $(ECO_DIR)/$(lastword $(ECO_ROUNDS)).odb
	python3 scripts/eco_budget.py $(ECO_REPORTS)

# Every check runs to its end, so that one failure does not hide another.
eco-signoff: $(ECO_DIR)/6_final.gds
	@failed=0; \
	python3 scripts/eco_budget.py $(ECO_REPORTS) || failed=$$((failed + 1)); \
	python3 scripts/slvt_share.py $(ECO_DIR)/6_final.v $(FINAL_SLVT_LIMIT) || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory clock-wires || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory frozen-supply || failed=$$((failed + 1)); \
	$(SIGNOFF) run signoff/$(ECO_DESIGN).toml -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) || failed=$$((failed + 1)); \
	echo "eco-signoff: $$failed of 5 failed"; \
	test $$failed -eq 0

# HAND-OFF VIEWS
# The same views as the base's (mk/handoff.mk), from the revision's GDS, database and netlist,
# with the 850 MHz period in every session and in the SDC.
eco-handoff: $(ECO_DIR)/6_final.gds
	@$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_GDS=$(ECO_DIR)/6_final.gds \
	  HANDOFF_DB=$(ECO_DIR)/6_final.odb HANDOFF_NETLIST=$(ECO_DIR)/6_final.v \
	  HANDOFF_SETTINGS="'set ::core_period 1176.5'"

# TIMING AT 850 MHZ
# A report on any routed database with its extracted parasitics, not a sign-off. The database
# is taken as it stands and is not remade.
TIMING_850_DB ?= $(BUILD_DIR)/6_final.odb
TIMING_850_SPEF ?= $(basename $(TIMING_850_DB)).spef
TIMING_850_LOG ?= build/timing_850.log

timing-850:
	@mkdir -p $(dir $(TIMING_850_LOG))
	TIMING_DB=$(TIMING_850_DB) TIMING_SPEF=$(TIMING_850_SPEF) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(TIMING_850_LOG) scripts/timing_850.tcl

# CLOCK WIRES
# Clock nets whose wires differ between the signed-off base and the revision; fails above zero.
CLOCK_WIRES_START ?= $(ECO_BASE_DIR)/6_final.odb
CLOCK_WIRES_END ?= $(ECO_DIR)/6_final.odb

clock-wires:
	@mkdir -p $(ECO_DIR)/logs
	WIRES_START=$(CLOCK_WIRES_START) WIRES_END=$(CLOCK_WIRES_END) \
	  $(OPENROAD) -exit -no_init -log $(ECO_DIR)/logs/clock_wires.log scripts/clock_wires.tcl

# FROZEN SUPPLY
# Macros and the supply nets' special wiring that differ between the signed-off base and the
# revision; fails on any difference.
FROZEN_SUPPLY_START ?= $(ECO_BASE_DIR)/6_final.odb
FROZEN_SUPPLY_END ?= $(ECO_DIR)/6_final.odb

frozen-supply:
	@mkdir -p $(ECO_DIR)/logs
	FROZEN_START=$(FROZEN_SUPPLY_START) FROZEN_END=$(FROZEN_SUPPLY_END) \
	  $(OPENROAD) -exit -no_init -log $(ECO_DIR)/logs/frozen_supply.log scripts/frozen_supply.tcl
