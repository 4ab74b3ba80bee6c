`verilator_config

// kit cell models
lint_off -file "*/platforms/asap7/verilog/stdcell/*"

// ports that the function does not read
lint_off -rule UNUSEDSIGNAL -file "*rtl/massif_tlrx.sv" -match "*'apb_pprot'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/massif_tlrx.sv" -match "*'scan_en'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/massif_tlrx.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tlrx_apb_registers.sv" -match "*'apb_paddr'[1:0]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tlrx_core_registers.sv" -match "*'apb_wdata'[31:6]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tlrx_core_registers.sv" -match "*'apb_strb'[3:2]*"
