# Simulator command lines for the bench's own quick runs

BENCH_BUILD := $(BUILD)/tb
BENCH_TOP := ldpc_decoder_tb
BENCH_PERIOD_NS ?= 0.833
BENCH_ONLY ?= test=

bench_design = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))$(1)))')
BENCH_SOURCES = $(call bench_design,["files"]) $(call bench_design,["bench"]["files"])

# Verilator, two-state, as sign-off builds it
$(BENCH_BUILD)/verilator/bench: $(BENCH_SOURCES) $(DESIGN)
	mkdir -p $(BENCH_BUILD)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j 4 \
	  --x-initial unique --x-assign unique --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_BUILD)/verilator -o bench $(BENCH_SOURCES)

.PHONY: bench-runs bench-four-state wrap

bench-runs: $(BENCH_BUILD)/verilator/bench
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN)"))["bench"]["plusargs"]))' \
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

# Wrap of the sequence number after a restart, 65,540 one-beat codewords (8.5 million cycles), outside the sign-off
# runs for its length
WRAP_DIR := $(BENCH_BUILD)/wrap

wrap: $(BENCH_BUILD)/verilator/bench
	mkdir -p $(WRAP_DIR)
	start=$$(date +%s); \
	code=0; \
	$(BENCH_BUILD)/verilator/bench +test=wrap +period_ns=$(BENCH_PERIOD_NS) > $(WRAP_DIR)/wrap.log 2>&1 || code=$$?; \
	result=$$(grep -m 1 'BENCH FAIL' $(WRAP_DIR)/wrap.log || grep -v '^- ' $(WRAP_DIR)/wrap.log | tail -n 1); \
	echo "wrap: $$result, exit $$code ($$(( $$(date +%s) - start )) s)"; \
	test "$$result" = "BENCH PASS" && test $$code -eq 0

# Poppy, four-state from an unknown start
bench-four-state: $(BENCH_SOURCES) $(DESIGN)
	mkdir -p $(BENCH_BUILD)/poppy
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN)"))["bench"]["plusargs"]))' \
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

# Further runs of the same bench on vectors that the model writes at build time
# Every run goes through every setting, given as channel gaps and bm_axis_tready stalls in percent of cycles and
# the seed of their random streams and of the design's start state. Gaps of 0 send every page at once behind the
# one before it.
BENCH_EXTRA := $(BENCH_BUILD)/extra
BENCH_EXTRA_CASES ?= $(BENCH_EXTRA)/cases
BENCH_EXTRA_BINARY ?= $(BENCH_BUILD)/verilator/bench
BENCH_EXTRA_OUT ?= $(BENCH_EXTRA)/out
BENCH_EXTRA_ONLY ?= .
BENCH_EXTRA_SETTINGS := 0:0:1 5:0:2 5:90:3 10:40:7 25:0:8 25:50:4 50:20:5 50:90:6

.PHONY: bench-extra

$(BENCH_EXTRA)/inputs.sha: FORCE
	@$(call stamp,$@,model/write_vectors.py model/ldpc_model.py model/base_matrix.txt,extra)

$(BENCH_EXTRA)/runs.txt: $(BENCH_EXTRA)/inputs.sha
	rm -rf $(BENCH_EXTRA)/cases
	python3 model/write_vectors.py --set extra --output $(BENCH_EXTRA)/cases
	python3 model/write_vectors.py --set extra --list > $@

bench-extra: $(BENCH_EXTRA_BINARY) $(BENCH_EXTRA)/runs.txt
	mkdir -p $(BENCH_EXTRA_OUT)
	grep -e '$(BENCH_EXTRA_ONLY)' $(BENCH_EXTRA)/runs.txt > $(BENCH_EXTRA_OUT)/selected.txt
	: > $(BENCH_EXTRA_OUT)/results.txt
	status=0; passed=0; total=0; \
	while read -r name; do \
	  for setting in $(BENCH_EXTRA_SETTINGS); do \
	    IFS=: read -r gaps stalls seed <<< "$$setting"; \
	    log=$(BENCH_EXTRA_OUT)/$$name,gaps=$$gaps,stalls=$$stalls.log; \
	    code=0; \
	    /usr/bin/time -f "%e s" -o $$log.time $(BENCH_EXTRA_BINARY) +test=$$name +cases=$(BENCH_EXTRA_CASES) \
	      +channel_gaps=$$gaps +bm_stalls=$$stalls +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed \
	      +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || code=$$?; \
	    result=$$(grep -m 1 'BENCH FAIL' $$log || grep -v '^- ' $$log | tail -n 1); \
	    summary=$$(sed -n 's/^run [^:]*: //p' $$log); \
	    total=$$((total + 1)); \
	    if [ "$$result" = "BENCH PASS" ] && [ $$code -eq 0 ]; then passed=$$((passed + 1)); else status=1; fi; \
	    echo "$$name gaps=$$gaps stalls=$$stalls seed=$$seed: $$result, exit $$code, $${summary:-no summary}, $$(tail -n 1 $$log.time)" \
	      | tee -a $(BENCH_EXTRA_OUT)/results.txt; \
	  done; \
	done < $(BENCH_EXTRA_OUT)/selected.txt; \
	echo "bench-extra: $$passed of $$total runs passed on $(BENCH_EXTRA_CASES)" | tee -a $(BENCH_EXTRA_OUT)/results.txt; \
	exit $$status
