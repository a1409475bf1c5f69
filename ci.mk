CI_THREADS ?= 8
CI_STEPS := function_bank function_top units reset_check bench_checks flow_bank early_bank early_top

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# each step records its own result, so one failure does not hide the others
ci:
	@rm -rf build/ci
	@mkdir -p build/ci
	@for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory ci-$$step >build/ci/$$step.log 2>&1; then \
	    echo "pass $$step" | tee -a build/ci/results.txt; \
	  else \
	    echo "FAIL $$step" | tee -a build/ci/results.txt; tail -25 build/ci/$$step.log; \
	  fi; \
	done
	@passed=$$(grep -c '^pass' build/ci/results.txt || true); failed=$$(grep -c '^FAIL' build/ci/results.txt || true); \
	  echo "$$passed passed, $$failed failed" | tee build/ci/summary.txt; test $$failed -eq 0

# the sign-off tool's function checks at each level
ci-function_bank:
	signoff run signoff/icache_bank.toml -j $(CI_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/icache_bank.ci

ci-function_top:
	signoff run signoff/icache.toml -j $(CI_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/icache.ci

ci-units:
	$(MAKE) --no-print-directory unit SIM_THREADS=$(CI_THREADS)

ci-reset_check:
	$(MAKE) --no-print-directory reset-check

# every bench run with the bound checks
ci-bench_checks:
	$(MAKE) --no-print-directory bench-checks SIM_THREADS=$(CI_THREADS)

# the partition through placement, its floorplan check and its equivalence with the RTL
ci-flow_bank:
	$(MAKE) --no-print-directory ci-flow THREADS=$(CI_THREADS)

# constraints and taps of every level before routing
ci-early_bank: ci-flow_bank
	signoff run signoff/icache_bank.toml -j $(CI_THREADS) --early build/icache_bank/4_place.def --out build/signoff/icache_bank.early

ci-early_top: ci-flow_bank
	$(MAKE) --no-print-directory icache-synth icache-partition-views THREADS=$(CI_THREADS)
	signoff run signoff/icache.toml -j $(CI_THREADS) --early build/icache/synth/icache.v --out build/signoff/icache.early
