# CI: function checks, flow through global placement, early sign-off, floorplan targets
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CI_CHECKS := lock,design,bench

.PHONY: test test-function test-early test-floorplan
test:
	@passed=0; failed=0; \
	for step in test-function gplace test-early test-floorplan; do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

test-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci_function

test-early:
	signoff run $(SIGNOFF_CONFIG) --early build/$(DESIGN)/3_1_gplace.odb --out build/signoff/ci_early

test-floorplan:
	openroad -exit -no_init scripts/check_floorplan.tcl
