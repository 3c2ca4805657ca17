# SIGN-OFF
# The whole run comes first and then every own check, each to its end, so that one failure does
# not hide another. The target fails if signoff or any own check failed. A signoff verdict of OPEN
# (every failure listed in signoff/pending) counts as passed, as signoff's own exit code has it.
SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT := build/signoff/$(DESIGN)
SIGNOFF_LOGS := build/own_checks/signoff
SIGNOFF_NETLIST ?= $(BUILD_DIR)/6_final.v
SIGNOFF_DB ?= $(BUILD_DIR)/6_final.odb

.PHONY: signoff signoff-base

# OWN CHECKS
# The make command of each check, and the command that picks its figure from the log.
OWN_CHECKS := four_state scan_shift slvt_share check_floorplan port_skew
OWN_TARGETS := $(addprefix own-check-,$(OWN_CHECKS))
.PHONY: $(OWN_TARGETS)

OWN_four_state = four-state
FIGURE_four_state = grep -oE '[0-9]+ (of [0-9]+ )?control outputs (un)?known[a-z0-9 ]*'

# The tree stage takes each chain leaf by leaf, so the final netlist goes with its chain file.
OWN_scan_shift = scan-shift SCAN_NETLIST=$(SIGNOFF_NETLIST) SCAN_CHAINS=$(BUILD_DIR)/4_cts.scan_chains.txt
FIGURE_scan_shift = grep -oE 'netlist [^ ,]+|[0-9]+ scan flops in the netlist, [0-9]+ on chains|[0-9]+ (of [0-9]+ )?chains$$'

OWN_slvt_share = slvt-final FINAL_NETLIST=$(SIGNOFF_NETLIST)
FIGURE_slvt_share = grep -oE 'SLVT is [0-9.]+% of cells, (above|within) [0-9.]+%'

OWN_check_floorplan = floorplan-check PLACED_DB=$(SIGNOFF_DB)
FIGURE_check_floorplan = grep -oE 'utilization at the floorplan [0-9.]+%|[0-9]+ misses'

# The ninth column of the port_skew table is the worst port register offset of a clock and corner.
OWN_port_skew = port_skew
FIGURE_port_skew = awk '$$9 ~ /^[-+][0-9.]+$$/ { offset = $$9 < 0 ? -$$9 : $$9; \
  if (offset >= worst) { worst = offset; where = $$1 " " $$2 } } \
  END { if (where != "") printf "worst port register %.1f ps from the mean arrival (%s)\n", worst, where }'

$(OWN_TARGETS): own-check-%:
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "$*: make $(OWN_$*)"
	@log=$(SIGNOFF_LOGS)/$*.log; \
	if $(MAKE) --no-print-directory $(OWN_$*) > $$log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	figure=$$($(FIGURE_$*) $$log | paste -sd ';' | sed 's/;/; /g'); \
	test -n "$$figure" || figure=$$(grep -oE '(FAIL, |Error: |cannot ).*' $$log | tail -1 | sed 's/^FAIL, //'); \
	pending=$$(grep -q '^$*[[:space:]]' signoff/pending 2> /dev/null && echo ", listed in signoff/pending"); \
	printf '%-16s %s, %s%s, log %s\n' $* $$verdict "$${figure:-no figure}" "$$pending" $$log > $(SIGNOFF_LOGS)/$*.result; \
	test $$verdict = PASS

# BOTH REVISIONS
# The base's GDS comes first. Its sign-off then runs beside the 850 MHz revision's round, GDS
# and sign-off, each sign-off on six cores, so that the two together keep within the machine's
# cores while the round routes on eight. Each part runs to its end, so that a failure of one
# does not hide the other's result.
signoff: $(BUILD_DIR)/6_final.gds
	@$(MAKE) --no-print-directory -k -j 2 signoff-base eco-signoff SIGNOFF_JOBS=6

# BASE
signoff-base: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/*.result
	@set -o pipefail; \
	if $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_LOGS)/signoff.log; \
	then verdict=$$(grep -oE '^SIGNOFF (PASS|OPEN)' $(SIGNOFF_LOGS)/signoff.log | tail -1 | cut -d' ' -f2); \
	fi; \
	line=$$(grep '^SIGNOFF ' $(SIGNOFF_LOGS)/signoff.log | tail -1); \
	printf '%-16s %s, %s, log %s\n' signoff $${verdict:-FAIL} "$${line:-no verdict}" $(SIGNOFF_LOGS)/signoff.log > $(SIGNOFF_LOGS)/signoff.result
	@$(MAKE) --no-print-directory -k $(OWN_TARGETS) || true
	@echo
	@failed=0; \
	for check in signoff $(OWN_CHECKS); do \
	    result=$(SIGNOFF_LOGS)/$$check.result; \
	    test -s $$result || printf '%-16s FAIL, no result\n' $$check > $$result; \
	    cat $$result; \
	    grep -q '^[a-z_]* *FAIL' $$result && failed=$$((failed + 1)); \
	done; \
	echo "signoff: $$failed of $(words signoff $(OWN_CHECKS)) failed"; \
	test $$failed -eq 0

# RELEASE
# Both revisions' whole sign-off runs with the release bars, where an open item fails, side by
# side, each into a folder of its own. The builds come first and are remade only if their
# inputs changed; the release runs themselves build nothing.
RELEASE_JOBS ?= 7
RELEASE_OUT := build/signoff/release
.PHONY: release release-$(DESIGN) release-$(ECO_DESIGN)

release: $(BUILD_DIR)/6_final.gds $(ECO_DIR)/6_final.gds
	@$(MAKE) --no-print-directory -k -j 2 release-$(DESIGN) release-$(ECO_DESIGN)

release-$(DESIGN) release-$(ECO_DESIGN): release-%:
	@mkdir -p $(RELEASE_OUT)
	@set -o pipefail; $(SIGNOFF) run signoff/$*.toml --release -j $(RELEASE_JOBS) --out $(RELEASE_OUT)/$* 2>&1 \
	  | tee $(RELEASE_OUT)/$*.log
