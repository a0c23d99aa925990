# Simulator command lines for the bench's own quick runs

BENCH_BUILD := build/tb
BENCH_TOP := ldpc_decoder_tb
BENCH_PERIOD_NS := 0.833
BENCH_ONLY ?= test=

bench_design = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')
BENCH_SOURCES = $(call bench_design,["files"]) $(call bench_design,["bench"]["files"])

# Verilator, two-state, as sign-off builds it
$(BENCH_BUILD)/verilator/bench: $(BENCH_SOURCES) design.json
	mkdir -p $(BENCH_BUILD)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j 4 \
	  --x-initial unique --x-assign unique --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_BUILD)/verilator -o bench $(BENCH_SOURCES)

.PHONY: bench-runs bench-four-state

bench-runs: $(BENCH_BUILD)/verilator/bench
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  | grep -e '$(BENCH_ONLY)' > $(BENCH_BUILD)/verilator/runs.txt
	status=0; \
	while read -r plusargs; do \
	  log=$(BENCH_BUILD)/verilator/$$(echo "$$plusargs" | tr -d '+' | tr ' ' ',').log; \
	  /usr/bin/time -f "%e s" -o $$log.time \
	    $(BENCH_BUILD)/verilator/bench $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || true; \
	  result=$$(grep -m 1 'BENCH FAIL' $$log || grep -v '^- ' $$log | tail -n 1); \
	  echo "$$plusargs: $$result ($$(tail -n 1 $$log.time))"; \
	  test "$$result" = "BENCH PASS" || status=1; \
	done < $(BENCH_BUILD)/verilator/runs.txt; \
	exit $$status

# Poppy, four-state from an unknown start
bench-four-state: $(BENCH_SOURCES) design.json
	mkdir -p $(BENCH_BUILD)/poppy
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  | grep -e '$(BENCH_ONLY)' > $(BENCH_BUILD)/poppy/runs.txt
	status=0; \
	while read -r plusargs; do \
	  log=$(BENCH_BUILD)/poppy/$$(echo "$$plusargs" | tr -d '+' | tr ' ' ',').log; \
	  poppy sim --timescale 1ns/1ps --threads 4 --cache $(BENCH_BUILD)/poppy/cache --top $(BENCH_TOP) \
	    $(BENCH_SOURCES) $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || true; \
	  result=$$(grep -m 1 'BENCH FAIL' $$log || tail -n 1 $$log); \
	  echo "$$plusargs: $$result"; \
	  test "$$result" = "BENCH PASS" || status=1; \
	done < $(BENCH_BUILD)/poppy/runs.txt; \
	exit $$status
