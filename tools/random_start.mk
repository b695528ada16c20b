# RANDOM START STATE
# The bench's runs again, with every register and memory of the design drawn at random in two
# states, once for each seed. Three seeds take about 26 minutes, so CI leaves this out.
RANDOM_START = build/random_start
RANDOM_SEEDS ?= 1 2 3
BENCH_TESTS := $(shell python3 -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: random_start

random_start:
	@rm -rf $(RANDOM_START)
	@failed=0; \
	for seed in $(RANDOM_SEEDS); do \
	    mkdir -p $(RANDOM_START)/seed$$seed; \
	    for test in $(BENCH_TESTS); do \
	        log=$(RANDOM_START)/seed$$seed/$$test.log; \
	        if $(SIMULATOR) --timescale 1ns/1ps $(RTL) $(BENCH_FILES) $(XCHECK_CELLS) --top sucrose_cxe_tb \
	            +test=$$test --two-state=random:$$seed --two-state-module $(DESIGN) > $$log 2>&1; then \
	            echo "seed $$seed $$test: pass"; \
	        else \
	            echo "seed $$seed $$test: FAIL"; \
	            grep -E '^(ERROR|FATAL|BENCH FAIL)|Scope:' $$log | head -6; \
	            failed=1; \
	        fi; \
	    done; \
	done; \
	exit $$failed
