RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_MODELS := $(wildcard rtl/models/*.v)
KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# the kit model gives the clock gate cell; its specify blocks are ignored
.PHONY: lint
lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -j 1 --top-module massif_tlrx \
	  rtl/lint.vlt $(RTL_FILES) $(RTL_MODELS) -v $(KIT_SEQ_MODEL)
