ROOT := $(CURDIR)
SIGNOFF_CONFIG := signoff/dwc.toml
THREADS ?= 8

.PHONY: all bench mutants ci signoff scan-shift clean

all: place

-include flow/flow.mk
-include flow/handoff.mk
-include scripts/checks/checks.mk

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only mutants --out build/signoff/mutants

ci:
	bash scripts/ci.sh

# chains flushed on the routed netlist
scan-shift: $(DWC_DIR)/final.odb
	bash scripts/scan_shift.sh $(DWC_DIR)/final.v $(DWC_DIR)/scan_chains.txt --work build/scan_shift

# everything from a clean checkout to GDS and the hand-off views, then the
# full sign-off and the project's own checks, each run to its end
signoff: final views timing handoff
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/full || failed="$$failed signoff"; \
	echo "== acceptance: window latency as the testbench measured it"; \
	cat build/signoff/full/bench/run.test=*.log | grep -E '^latency' | sort -u | grep . || failed="$$failed latency"; \
	echo "== acceptance: line-buffer read and timing of each mode and corner"; \
	cat $(DWC_DIR)/reports/timing.txt || failed="$$failed line-buffer"; \
	$(MAKE) --no-print-directory handoff-check || failed="$$failed handoff-check"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory scan-shift || failed="$$failed scan-shift"; \
	echo "make signoff: failed:$${failed:- none}"; \
	[ -z "$$failed" ]

clean:
	rm -rf build/dwc build/orfs build/signoff
