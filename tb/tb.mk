# RTL testbench, built and run as the sign-off bench check does
BENCH_DIR := $(BUILD)/bench
BENCH_JOBS ?= 4
BENCH_PERIOD_NS := 1.176
BENCH_DESIGN := designs/qre_top.json
BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["files"]))')
BENCH_TB = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["files"]))')
BENCH_MODELS := $(wildcard tb/models/*.sv)

.PHONY: sim sim-build sim-random-start

sim-build: $(BENCH_DIR)/obj/qre_tb

$(BENCH_DIR)/obj/qre_tb: $(BENCH_DESIGN) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/*.svh) $(BENCH_MODELS)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -j $(BENCH_JOBS) -Itb --Mdir $(BENCH_DIR)/obj \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) --top-module qre_tb -o qre_tb > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# every plusargs entry of the design file, each from the project root with the core period last
sim: $(BENCH_DIR)/obj/qre_tb
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/qre_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	    printf 'PASS  %-22s %6.1f s  %s\n' "$$name" "$$seconds" "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    printf 'FAIL  %-22s %6.1f s  %s\n' "$$name" "$$seconds" "$$(grep -m1 'BENCH FAIL' $$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < <(python3 -c 'import json; [print(a) for a in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]]'); \
	echo "$$failed runs failed"; \
	test $$failed -eq 0

# the reset and register runs from a power-up state of all ones and of random values
RANDOM_START_RUNS := +test=reset +test=csr
RANDOM_START_SEEDS := 1 2 3

sim-random-start: $(BENCH_DIR)/obj/qre_tb
	@failed=0; \
	for args in $(RANDOM_START_RUNS); do \
	  for start in ones $(RANDOM_START_SEEDS); do \
	    if [ $$start = ones ]; then init="+verilator+rand+reset+1"; else init="+verilator+rand+reset+2 +verilator+seed+$$start"; fi; \
	    log=$(BENCH_DIR)/$${args#+}.start_$$start.log; \
	    $(BENCH_DIR)/obj/qre_tb $$init $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	      echo "PASS  $${args#+} from $$start"; \
	    else \
	      echo "FAIL  $${args#+} from $$start  $$(grep -m1 'BENCH FAIL' $$log)"; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	echo "$$failed runs failed"; \
	test $$failed -eq 0

# proofs that surviving mutants change no output (tests/formal)
.PHONY: mutant-proofs
mutant-proofs:
	tests/formal/run.sh $(BUILD)/formal
