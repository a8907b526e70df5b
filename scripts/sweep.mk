# MAC UNIT SWEEP
# Cases, the testbench's short runs and synthesis at every accepted FIR size, then the table in runs/. A size
# whose cases, bench or synthesis fail is still tabled, and the target fails at the end.
SWEEP_SIZES ?= 3 4 5 6
SWEEP_DIR := $(BUILD_DIR)/sweep
SWEEP_RUNS = $(filter-out holdoff power,$(BENCH_RUNS))
SWEEP_TABLE := runs/mac_sweep.rst

.PHONY: mac-sweep
mac-sweep:
	@failed=0; \
	for units in $(SWEEP_SIZES); do \
	  dir=$(SWEEP_DIR)/mac$$units; \
	  rm -rf $$dir/cases $$dir/bench/verilator-*.log $$dir/status; \
	  mkdir -p $$dir/cases; \
	  echo "mac-sweep: $$units MAC units in $$dir"; \
	  for run in $(SWEEP_RUNS); do \
	    python3 model/gen_cases.py --mac-units $$units --out $$dir/cases $$run > $$dir/cases/$$run.log 2>&1 \
	      && echo "cases $$run pass" >> $$dir/status \
	      || { echo "cases $$run fail" >> $$dir/status; tail -n 1 $$dir/cases/$$run.log; failed=1; }; \
	  done; \
	  BENCH_MAC_UNITS=$$units BENCH_CASES=$$dir/cases BENCH_OUT=$$dir/bench tb/run_bench.sh $(SWEEP_RUNS) \
	    > $$dir/bench.log 2>&1 \
	    && echo "bench pass" >> $$dir/status || { echo "bench fail" >> $$dir/status; failed=1; }; \
	  cat $$dir/bench.log; \
	  $(MAKE) --no-print-directory synth MAC_UNITS=$$units BUILD=$$dir NUM_CORES=$(NUM_CORES) > $$dir/synth.out 2>&1 \
	    && echo "synth pass" >> $$dir/status || { echo "synth fail" >> $$dir/status; tail -n 5 $$dir/synth.out; failed=1; }; \
	done; \
	python3 scripts/sweep_table.py --sweep $(SWEEP_DIR) --sizes "$(SWEEP_SIZES)" --runs "$(SWEEP_RUNS)" \
	  --rtl $(RTL_FILES) --out $(SWEEP_TABLE) || failed=1; \
	echo "mac-sweep: table in $(SWEEP_TABLE)"; \
	exit $$failed
