ROOT := $(CURDIR)
SIGNOFF_CONFIG := signoff/dwc.toml
THREADS ?= 8

.PHONY: all bench mutants ci signoff clean

all: place

-include flow/flow.mk

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only mutants --out build/signoff/mutants

ci:
	bash scripts/ci.sh

signoff: final
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)

clean:
	rm -rf build/dwc build/orfs build/signoff
