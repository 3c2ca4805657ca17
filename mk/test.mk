# CI: function checks, flow through global placement, early sign-off, floorplan targets
# The function checks run beside the flow, on FUNCTION_JOBS cores of their own.
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CI_CHECKS := lock,design,bench,coverage,mutants
FUNCTION_JOBS ?= 4

.PHONY: test test-function test-early test-floorplan
test:
	@mkdir -p build/ci
	@( $(MAKE) --no-print-directory test-function > build/ci/function.log 2>&1; \
	   echo $$? > build/ci/function.status ) & \
	passed=0; failed=0; \
	for step in gplace test-early test-floorplan; do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	wait; \
	cat build/ci/function.log; \
	if test "$$(cat build/ci/function.status)" = 0; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "FAILED: test-function"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

test-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(FUNCTION_JOBS) --out build/signoff/ci_function

test-early:
	signoff run $(SIGNOFF_CONFIG) --early build/$(DESIGN)/3_1_gplace.odb --out build/signoff/ci_early

test-floorplan:
	openroad -exit -no_init scripts/check_floorplan.tcl
