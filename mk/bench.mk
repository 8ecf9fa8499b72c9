BENCH_BUILD := build/bench
BENCH_THREADS := 4
BENCH_PERIOD_NS := 1
BENCH_PROGRAM := $(BENCH_BUILD)/obj/bench
BENCH_DESIGN := $(sort $(wildcard rtl/*.sv)) tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv
BENCH_SOURCES := model/bosten_mf_model_pkg.sv tb/bosten_mf_tb.sv
BENCH_RUNS := workload backpressure collisions frames feedback counts ecc ring resets crossings mixed:2 mixed:3

# Each run prints its verdict last; FIGURE lines and the simulator's own report lines come after it.
define bench_run
name=$${1%%:*}; seed=$${1#*:}; [ "$$seed" = "$$1" ] && seed=1; \
log=$(BENCH_BUILD)/$$name-$$seed.log; \
$(BENCH_PROGRAM) +test=$$name +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
verdict=$$(grep -v -e '^FIGURE ' -e '^- ' -e '^[[:space:]]*$$' $$log | tail -n 1); \
seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
printf '%-12s seed %-3s %6s s  %s\n' "$$name" "$$seed" "$$seconds" "$$verdict"; \
[ "$$verdict" = "BENCH PASS" ]
endef

.PHONY: bench bench-one bench-build

bench-build: $(BENCH_PROGRAM)

$(BENCH_PROGRAM): $(BENCH_DESIGN) $(BENCH_SOURCES) mk/bench.mk
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --x-initial unique --x-assign unique --top-module bosten_mf_tb -j $(BENCH_THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(BENCH_BUILD)/obj -o bench \
	  $(firstword $(BENCH_SOURCES)) $(BENCH_DESIGN) $(lastword $(BENCH_SOURCES)) > $(BENCH_BUILD)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(BENCH_BUILD)/build.log; exit 1; }

bench: $(BENCH_PROGRAM)
	@failed=0; for run in $(BENCH_RUNS); do \
	  set -- $$run; ( $(bench_run) ) || failed=$$((failed + 1)); \
	done; \
	grep -h '^FIGURE ' $(BENCH_BUILD)/workload-1.log; \
	if [ $$failed -ne 0 ]; then echo "$$failed runs failed"; exit 1; fi

bench-one: $(BENCH_PROGRAM)
	@set -- $(TEST); $(bench_run)

# FEEDBACK MUTANTS
# Each mutant of the kept count in tests/faults/feedback must fail the run counts or feedback.
FEEDBACK_MUTANTS_BUILD := build/feedback_mutants

.PHONY: feedback-mutants
feedback-mutants:
	scripts/feedback_mutants.sh $(FEEDBACK_MUTANTS_BUILD) $(sort $(wildcard tests/faults/feedback/*.patch))
