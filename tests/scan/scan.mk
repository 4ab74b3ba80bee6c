SCAN_DB        ?= $(FLOW_BUILD)/6_final.odb
SCAN_OUT       ?= $(BUILD)/scan
SCAN_FAULT_OUT ?= $(BUILD)/scan_fault
SCAN_ENV        = THREADS=$(THREADS) KIT_STDCELL=$(PLATFORM_DIR)/verilog/stdcell RTL_MODELS="$(RTL_MODELS)"

.PHONY: scan-sim scan-sim-fault

scan-sim:
	$(SCAN_ENV) tests/scan/run.sh $(SCAN_DB) $(SCAN_OUT)

# scan-sim must fail once chains 0 and 1 trade flops across their two lane clocks
scan-sim-fault:
	rm -rf $(SCAN_FAULT_OUT)
	mkdir -p $(SCAN_FAULT_OUT)
	INPUT=$(SCAN_DB) OUTPUT=$(SCAN_FAULT_OUT)/broken.odb PYTHONPATH=flow:tests/scan \
	  openroad -python -exit -threads $(THREADS) tests/scan/break_chain.py > $(SCAN_FAULT_OUT)/break_chain.log
	! $(SCAN_ENV) tests/scan/run.sh $(SCAN_FAULT_OUT)/broken.odb $(SCAN_FAULT_OUT)
	grep -q "FAIL chain 0: scan_out\[0\] differs at cycle" $(SCAN_FAULT_OUT)/scan.log
	grep -q "FAIL chain 1: scan_out\[1\] differs at cycle" $(SCAN_FAULT_OUT)/scan.log
	@echo "scan-sim-fault: scan-sim failed on the swapped chains, as it must"
