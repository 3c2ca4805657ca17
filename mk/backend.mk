.PHONY: cts grt route eco round finish gds port_skew

# This file is read before flow.mk, and the targets below name its build folder.
BUILD_DIR ?= build/$(DESIGN)

# The detailed router's result depends on its thread count, so the route stages always
# run with the same number, whatever THREADS says on the command line. The setting is private
# to those targets, so that stages remade on their way keep THREADS.
ROUTE_THREADS := 8
DETAIL_ROUTE_THREADS := 8

cts: $(BUILD_DIR)/4_cts.odb
grt: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_route.odb
eco: $(BUILD_DIR)/5_2_eco.odb
round: $(BUILD_DIR)/5_3_round.odb
finish: $(BUILD_DIR)/6_final.gds
gds: $(BUILD_DIR)/6_final.gds

# SIGNATURES
SIGNATURE_4_cts = $(BUILD_DIR)/3_place.odb $(FLOW_SCRIPTS) flow/lib/repair_vt.tcl flow/lib/cts.tcl flow/lib/scan_tree.tcl \
  flow/$(DESIGN)/clock.tcl
SETTINGS_4_cts = $(OPENROAD) -version
SIGNATURE_5_1_grt = $(BUILD_DIR)/4_cts.odb $(FLOW_SCRIPTS) flow/lib/repair_vt.tcl flow/lib/route.tcl
SETTINGS_5_1_grt = $(OPENROAD) -version && echo "threads $(ROUTE_THREADS)"
SIGNATURE_5_route = $(BUILD_DIR)/5_1_grt.odb $(FLOW_SCRIPTS) flow/lib/repair_vt.tcl flow/lib/detail_route.tcl
SETTINGS_5_route = $(OPENROAD) -version && echo "threads $(DETAIL_ROUTE_THREADS)"
SIGNATURE_5_route_rc = $(BUILD_DIR)/5_route.odb $(FLOW_SCRIPTS) flow/lib/repair_vt.tcl flow/lib/extract.tcl
SETTINGS_5_route_rc = $(OPENROAD) -version
SIGNATURE_5_2_eco = $(BUILD_DIR)/5_route.odb $(BUILD_DIR)/5_route.spef $(FLOW_SCRIPTS) flow/lib/repair_vt.tcl flow/lib/eco.tcl \
  flow/lib/eco_route.tcl flow/lib/scan_enable.tcl
SETTINGS_5_2_eco = $(SETTINGS_5_route)
SIGNATURE_5_3_round = $(BUILD_DIR)/5_2_eco.odb $(BUILD_DIR)/5_2_eco.spef $(FLOW_SCRIPTS) flow/lib/repair_vt.tcl eco/common.tcl \
  eco/round.tcl eco/wires.tcl eco/route_nets.tcl flow/lib/eco_route.tcl flow/lib/round.tcl
SETTINGS_5_3_round = $(SETTINGS_5_route)
SIGNATURE_6_final = $(BUILD_DIR)/5_3_round.odb $(BUILD_DIR)/5_3_round.spef $(FLOW_SCRIPTS) flow/lib/repair_vt.tcl flow/lib/finish.tcl \
  $(FLOW_HOME)/util/def2stream.py $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
SETTINGS_6_final = $(OPENROAD) -version && klayout -v

$(BUILD_DIR)/4_cts.sig: $(BUILD_DIR)/3_place.odb
$(BUILD_DIR)/5_1_grt.sig: $(BUILD_DIR)/4_cts.odb
$(BUILD_DIR)/5_route.sig: $(BUILD_DIR)/5_1_grt.odb
$(BUILD_DIR)/5_route_rc.sig: $(BUILD_DIR)/5_route.odb
$(BUILD_DIR)/5_2_eco.sig: $(BUILD_DIR)/5_route.odb $(BUILD_DIR)/5_route.spef
$(BUILD_DIR)/5_3_round.sig: $(BUILD_DIR)/5_2_eco.odb
$(BUILD_DIR)/6_final.sig: $(BUILD_DIR)/5_3_round.odb

# STAGES
# Stages after the tree read the SDC with the tree built, so that clocks are propagated
# and the port budgets count from the mean arrival.
$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_cts.sig
	$(call openroad_stage,4_cts,'source flow/lib/repair_vt.tcl' 'load_stage 3_place' 'source flow/lib/cts.tcl')

# Global route, its repair and antennas end at 5_1_grt; detailed routing starts from that
# database, so that it can be judged and rerun alone.
$(BUILD_DIR)/5_1_grt.odb: private override THREADS = $(ROUTE_THREADS)
$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/5_1_grt.sig
	$(call openroad_stage,5_1_grt,'set ::clock_tree_built 1' 'source flow/lib/repair_vt.tcl' 'load_stage 4_cts' 'source flow/lib/route.tcl')

$(BUILD_DIR)/5_route.odb: private override THREADS = $(DETAIL_ROUTE_THREADS)
$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_route.sig
	$(call openroad_stage,5_route,'set ::clock_tree_built 1' 'source flow/lib/repair_vt.tcl' 'load_stage 5_1_grt' 'source flow/lib/detail_route.tcl')

$(BUILD_DIR)/5_route.spef: $(BUILD_DIR)/5_route_rc.sig
	$(call openroad_stage,5_route_rc,'set ::clock_tree_built 1' 'source flow/lib/repair_vt.tcl' 'load_stage 5_route' 'set extract_stage 5_route' 'source flow/lib/extract.tcl')

# The ECO stage repairs on the extracted wires of the routed database and then routes the
# whole design again from the global route's guides (flow/lib/eco_route.tcl).
$(BUILD_DIR)/5_2_eco.odb: private override THREADS = $(ROUTE_THREADS)
$(BUILD_DIR)/5_2_eco.odb: $(BUILD_DIR)/5_2_eco.sig
	$(call openroad_stage,5_2_eco,'set ::clock_tree_built 1' 'source flow/lib/repair_vt.tcl' 'load_stage 5_route' 'source flow/lib/eco.tcl')

# The closing round repairs what the whole-design reroute left, on its extracted wires, and
# routes only the nets that it changed, as the 850 MHz rounds do (flow/lib/round.tcl).
$(BUILD_DIR)/5_3_round.odb: private override THREADS = $(ROUTE_THREADS)
$(BUILD_DIR)/5_3_round.odb: $(BUILD_DIR)/5_3_round.sig
	$(call openroad_stage,5_3_round,'set ::clock_tree_built 1' 'source flow/lib/repair_vt.tcl' 'source eco/common.tcl' \
	  'set eco_start $(BUILD_DIR)/5_2_eco' 'source flow/lib/round.tcl')

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.sig
	$(call openroad_stage,6_final,'set ::clock_tree_built 1' 'source flow/lib/repair_vt.tcl' 'load_stage 5_3_round' 'source flow/lib/finish.tcl')

# PORT REGISTER SKEW
# Timed on the extracted parasitics that the finish stage wrote, read once for each corner.
port_skew: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(BUILD_DIR)/logs
	@printf '%s\n' 'source $(SETUP)' 'source flow/lib/common.tcl' 'set ::clock_tree_built 1' \
	  'source flow/lib/repair_vt.tcl' 'load_stage 6_final' 'foreach corner [dict keys $$corners] { read_spef -corner $$corner $$build_dir/6_final.spef }' \
	  'source scripts/port_skew.tcl' > $(BUILD_DIR)/port_skew.tcl
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_DIR)/logs/port_skew.log $(BUILD_DIR)/port_skew.tcl
