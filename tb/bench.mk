include tools/sim.mk

RTL_FILES := $(shell cat rtl/files.f)
BENCH_FILES := $(shell cat tb/files.f)
MODEL_FILES := $(wildcard tb/models/*.sv)
BENCH_TESTS := workload latency misses walks faults invalidate l2_error reset_gpu reset_fab review inv_irq inv_irq_reset
UNIT_BENCHES := $(basename $(notdir $(wildcard tb/unit/*_tb.sv)))
SIM_THREADS ?= 4

.PHONY: lint sim bench-all unit reset-check bench

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module icache $(MODEL_FILES) $(RTL_FILES)

build/sim/icache_tb: $(RTL_FILES) $(BENCH_FILES) $(MODEL_FILES)
	mkdir -p build/sim
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	  --Mdir build/sim/obj --top-module icache_tb -o ../icache_tb $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES)

sim: build/sim/icache_tb
	build/sim/icache_tb +test=$(TEST) +period_ns=1.176

# a run passes only on its own BENCH PASS line, with no BENCH FAIL
bench-all: build/sim/icache_tb
	@failed=0; for test in $(BENCH_TESTS); do \
	  build/sim/icache_tb +test=$$test +period_ns=1.176 >build/sim/$$test.log 2>&1 || true; \
	  if grep -q "^BENCH PASS" build/sim/$$test.log && ! grep -q "BENCH FAIL" build/sim/$$test.log; then \
	    echo "$$test: pass"; else echo "$$test: FAIL"; failed=1; fi; \
	done; exit $$failed

# a bench named with a parameter, bench@NAME=VALUE, is built again with that value under a name of its own
UNIT_RUNS := $(UNIT_BENCHES) icache_bank_tb@MSHR_ENTRIES=20

unit:
	@mkdir -p build/unit
	@for run in $(UNIT_RUNS); do \
	  unit=$${run%%@*}; name=$$unit; parameter=; \
	  if [ "$$run" != "$$unit" ]; then parameter=-G$${run#*@}; name=$${unit}_$${run##*=}; fi; \
	  verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style --Mdir build/unit/$$name $$parameter \
	    --top-module $$unit -o $$unit $(MODEL_FILES) $(RTL_FILES) tb/unit/$$unit.sv >build/unit/$$name.build.log 2>&1 \
	    || { echo "$$name: build failed"; exit 1; }; \
	  build/unit/$$name/$$unit >build/unit/$$name.log 2>&1 || true; \
	  if grep -q "BENCH FAIL" build/unit/$$name.log || ! grep -q "BENCH PASS" build/unit/$$name.log; then \
	    echo "$$name: FAIL"; exit 1; fi; \
	  echo "$$name: pass"; \
	done

# every bench run with the bound checks of tb/icache_checks.sv, which reach inside the design and which the
# sign-off bench therefore leaves out; a run passes only with no failed assertion
CHECKED_BENCH := $(BENCH_FILES) tb/icache_checks.sv

.PHONY: bench-checks
bench-checks:
	@mkdir -p build/bench_checks
	@verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	  --Mdir build/bench_checks/obj --top-module icache_tb -o ../icache_tb \
	  $(MODEL_FILES) $(RTL_FILES) $(CHECKED_BENCH) >build/bench_checks/build.log 2>&1 \
	  || { tail -20 build/bench_checks/build.log; exit 1; }
	@failed=0; for test in $(BENCH_TESTS); do \
	  build/bench_checks/icache_tb +test=$$test +period_ns=1.176 >build/bench_checks/$$test.log 2>&1 || true; \
	  if grep -q "^BENCH PASS" build/bench_checks/$$test.log && ! grep -q "BENCH FAIL" build/bench_checks/$$test.log \
	    && ! grep -qi "assertion failed\|%Error" build/bench_checks/$$test.log; then \
	    echo "$$test: pass"; else echo "$$test: FAIL"; failed=1; fi; \
	done; exit $$failed

# four-state reset simulation: no control output unknown after reset
reset-check:
	mkdir -p build/reset_check
	cd build/reset_check && $(FOUR_STATE_SIM) $(FOUR_STATE_SIM_FLAGS) --top reset_check_tb \
	  $(addprefix $(CURDIR)/,$(MODEL_FILES) $(RTL_FILES) tb/reset_check_tb.sv) >log.txt 2>&1 \
	  && status=0 || status=$$?; tail -3 log.txt; grep -q "RESET CHECK PASS" log.txt && test $$status -eq 0

# the sign-off tool's function checks, each level in its own folder
bench:
	signoff run signoff/icache_bank.toml --only lock,design,bench --out build/signoff/icache_bank.bench
	signoff run signoff/icache.toml --only lock,design,bench --out build/signoff/icache.bench
