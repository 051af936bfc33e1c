ROOT := $(CURDIR)
SIGNOFF_CONFIG := signoff/dwc.toml
SIGNOFF_CONFIG_1200 := signoff/dwc_1200.toml
THREADS ?= 8

.PHONY: all bench mutants latency-bound ci signoff scan-shift clean

all: place

-include flow/flow.mk
-include flow/handoff.mk
-include scripts/checks/checks.mk

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only mutants --out build/signoff/mutants

# window latency of each kernel held to its bound, a listed miss while
# signoff/pending has its row
latency-bound:
	bash scripts/pending_run.sh latency-bound bash scripts/latency_bound.sh build/latency_bound

ci:
	bash scripts/ci.sh

# chains flushed on the routed netlist
scan-shift: $(DWC_DIR)/final.odb
	bash scripts/scan_shift.sh $(DWC_DIR)/final.v $(DWC_DIR)/scan_chains.txt --work build/scan_shift

# everything from a clean checkout to GDS and the hand-off views, then the
# full sign-off of both speed grades and the project's own checks, each run
# to its end
# The sign-off runs of both grades go at once on the same database, each with half
# the threads and a log of its own, which is printed when it ends.
SIGNOFF_HALF = $(shell expr $(THREADS) / 2 \| 1)
signoff: final views timing handoff
	@failed=""; \
	mkdir -p build/signoff; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_HALF) --out build/signoff/full > build/signoff/full.log 2>&1 & \
	grade_1066=$$!; \
	signoff run $(SIGNOFF_CONFIG_1200) -j $(SIGNOFF_HALF) --out build/signoff/full_1200 > build/signoff/full_1200.log 2>&1 & \
	grade_1200=$$!; \
	wait $$grade_1066 || failed="$$failed signoff-1066"; \
	echo "== sign-off at 1,066 MHz ($(SIGNOFF_CONFIG))"; \
	cat build/signoff/full.log; \
	wait $$grade_1200 || failed="$$failed signoff-1200"; \
	echo "== sign-off at 1,200 MHz ($(SIGNOFF_CONFIG_1200))"; \
	cat build/signoff/full_1200.log; \
	echo "== acceptance: window latency as the testbench measured it"; \
	cat build/signoff/full/bench/run.test=*.log | grep -E '^latency' | sort -u | grep . || failed="$$failed latency"; \
	$(MAKE) --no-print-directory latency-bound || failed="$$failed latency-bound"; \
	echo "== acceptance: line-buffer read and timing of each grade, mode and corner"; \
	cat $(DWC_DIR)/reports/timing.txt || failed="$$failed line-buffer"; \
	$(MAKE) --no-print-directory handoff-check || failed="$$failed handoff-check"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory scan-shift || failed="$$failed scan-shift"; \
	echo "make signoff: failed:$${failed:- none}"; \
	[ -z "$$failed" ]

clean:
	rm -rf build/dwc build/orfs build/signoff
