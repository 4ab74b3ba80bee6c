SHELL := /bin/bash
THREADS ?= 8
SIGNOFF_CONFIG := signoff/massif_tlrx.toml
BUILD := build

.PHONY: all ci function bench mutants early signoff cases model-test picture

all: place

include rtl/rtl.mk
include flow/flow.mk
-include model/model.mk
-include tests/xprop/xprop.mk
include tests/scan/scan.mk
include tb/bench_long.mk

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

# CI places without timing-driven mode, which takes over an hour at this size;
# the timing-driven placement is judged in full runs
ci: model-test lint xprop function
	$(MAKE) flow-check flow-check-fault check-sdc-fault feeds-check wireload-check icg-liberty-check early PLACE_TIMING=0 THREADS=$(THREADS)

function:
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# the whole sign-off: the layout from a clean tree, the command (its figures written to
# runs/signoff.csv), then the project's own scripts on the same database, each run to its
# end before the target fails. The loop calls make by name, not through $(MAKE), so that a
# dry run (make -n signoff) prints the sign-off command instead of starting it.
SIGNOFF_OUT := $(BUILD)/signoff/full
signoff: final feeds-check
	status=0; \
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) -D flow=$(patsubst $(BUILD)/%,%,$(FLOW_BUILD)) --record \
	  --out $(SIGNOFF_OUT) || status=1; \
	for target in scan-sim scan-sim-fault clock-report clock-report-fault gray-report gray-report-fault views; do \
	  make $$target THREADS=$(THREADS) CLOCK_REPORT_DB=$(FLOW_BUILD)/6_final.odb \
	    $(foreach corner,SS TT FF,GRAY_SPEF_$(corner)=$(SIGNOFF_OUT)/parasitics/$(corner).spef \
	      CLOCK_SPEF_$(corner)=$(SIGNOFF_OUT)/parasitics/$(corner).spef) || status=1; \
	done; \
	exit $$status

# layout pictures for the README: the placed design, or with ROUTING=1 the routed one's wiring
PICTURE_DB ?= $(BUILD)/massif_tlrx/4_place.odb
PICTURE_PNG ?= doc/layout.png
ROUTING ?= 0
picture:
	mkdir -p $(BUILD)/picture
	INPUT=$(PICTURE_DB) OUTPUT=$(BUILD)/picture/layout.def openroad -no_init -exit -threads $(THREADS) \
	  -log $(BUILD)/picture/write_def.log flow/write_def.tcl
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" DEF=$(BUILD)/picture/layout.def PNG=$(PICTURE_PNG) ROUTING=$(ROUTING) \
	  SIZE=$(if $(filter 1,$(ROUTING)),800,640) klayout -zz -r flow/picture.py > $(BUILD)/picture/klayout.log 2>&1
