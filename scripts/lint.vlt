`verilator_config
lint_off -file "*/stdcell/*"
// the scan inputs reach the chains only after layout
lint_off -rule UNUSEDSIGNAL -file "*rtl/attn_engine.sv" -match "*scan_in*"
// every register field is 16 bits or less, so the upper data bytes are not stored
lint_off -rule UNUSEDSIGNAL -file "*rtl/attn_regs.sv" -match "*s_axil_wdata*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/attn_regs.sv" -match "*s_axil_wstrb*"
