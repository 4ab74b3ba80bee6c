# four-state reset check of the top in Icarus
#
# Icarus does not take every SystemVerilog form of the units, so the RTL goes
# through the Yosys front end first with its processes mapped and nothing
# optimized. Muxes then carry X as a netlist does.
#
# XPROP_RTL names another copy of rtl/. A copy with the reset of apb_pready
# removed fails with "XPROP FAIL: apb_pready is x":
#   cp -r rtl build/xprop_broken
#   (delete "apb_pready <= 1'b0;" under "if (!rst_n)" in tlrx_apb_registers.sv)
#   make xprop XPROP_RTL=build/xprop_broken XPROP_OUT=build/xprop_broken/out
XPROP_RTL ?= rtl
XPROP_OUT ?= $(BUILD)/xprop
XPROP_FILES = $(patsubst rtl/%,$(XPROP_RTL)/%,$(RTL_FILES))

.PHONY: xprop
xprop:
	mkdir -p $(XPROP_OUT)
	yosys -q -l $(XPROP_OUT)/yosys.log -p "read_verilog -lib $(RTL_MODELS) tests/xprop/icg_cell.v; \
	  read_slang --top massif_tlrx $(XPROP_FILES); proc; bwmuxmap; opt_clean; \
	  write_verilog -noattr $(XPROP_OUT)/massif_tlrx_rtl.v"
	iverilog -g2012 -o $(XPROP_OUT)/xprop.vvp -s massif_tlrx_xprop_tb \
	  tests/xprop/massif_tlrx_xprop_tb.sv tests/xprop/icg_cell.v $(RTL_MODELS) $(XPROP_OUT)/massif_tlrx_rtl.v
	timeout 600 vvp -n $(XPROP_OUT)/xprop.vvp | tee $(XPROP_OUT)/xprop.log
	grep -qx "XPROP PASS" $(XPROP_OUT)/xprop.log
	! grep -q "XPROP FAIL" $(XPROP_OUT)/xprop.log
