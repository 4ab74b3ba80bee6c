SHELL := /bin/bash
THREADS ?= 8
SIGNOFF_CONFIG := signoff/massif_tlrx.toml
BUILD := build

.PHONY: all ci bench mutants early signoff cases model-test

all: place

include rtl/rtl.mk
include flow/flow.mk
-include model/model.mk
-include tests/xprop/xprop.mk

cases:
	python3 tests/model/cases.py

model-test:
	python3 -m unittest discover -s tests/model -p 'test_*.py' -v

bench:
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

early: place
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --early $(BUILD)/massif_tlrx/4_place.odb --out $(BUILD)/signoff/early

ci: model-test mutants place flow-check early

signoff:
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/full
