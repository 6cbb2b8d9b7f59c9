# Continuous integration

SIGNOFF_CONFIG := signoff/shamal_pcc.toml
CI_OUT := build/ci

# Cores of the sign-off command's function checks, which run beside the flow's 8 threads
CI_FUNCTION_CORES := 6

.PHONY: ci ci-tests ci-lanes ci-function ci-layout

# The tests first, then two lanes side by side: the sign-off command's function checks, and the flow.
# Each lane's output is shown when it ends.
ci: ci-tests
	$(MAKE) --no-print-directory -j 2 --output-sync=recurse ci-lanes
	@echo "ci: all steps passed"

ci-lanes: ci-function ci-layout

# Model, own scripts and unit benches
ci-tests:
	@echo "ci: model and own-script tests"
	python3 -m pytest -q model/test_model.py model/test_power_cases.py tests/checks
	@echo "ci: unit benches"
	python3 tests/unit/run_unit.py lane --build $(CI_OUT)/unit
	python3 tests/unit/run_unit.py canceller --build $(CI_OUT)/unit
	python3 tests/unit/run_unit.py axil --build $(CI_OUT)/unit
	python3 tests/unit/run_unit.py reset_window --build $(CI_OUT)/unit
	@echo "ci: cancellation depth on the RTL"
	python3 tests/bench/run_depth.py --build $(CI_OUT)/depth

# Lock, design, bench, mutants and coverage by the sign-off command
ci-function:
	@echo "ci: sign-off lock, design, bench, mutants and coverage"
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(CI_OUT)/function -j $(CI_FUNCTION_CORES)

# Full-size flow through detailed routing, its checks and the equivalence check
ci-layout: place
	@echo "ci: floorplan, placement and early sign-off checks"
	$(MAKE) check-floorplan check-place early
	@echo "ci: clock tree, routing and fill"
	$(MAKE) finish
	@echo "ci: router DRC, unrouted nets and slack of the routed design"
	openroad -python -exit checks/route_gate.py build/shamal_pcc/6_final.def
	@echo "ci: spare cells of the routed design"
	$(MAKE) check-spares
	@echo "ci: equivalence of the synthesized netlist with the RTL, and of the routed netlist with it"
	$(MAKE) equiv equiv-routed
