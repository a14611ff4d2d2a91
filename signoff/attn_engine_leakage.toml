include = "signoff/attn_engine.limits.toml"
name = "attn_engine_leakage"
design = "eco/irq_error/design.json"

# cfg_clk is core_clk divided by two outside the block, rising edges aligned
related_clocks = [["cfg_clk", "core_clk"]]

# release 1.1's resynthesized netlist, and its final layout after the Vt swaps
[files]
synth = "build/eco/irq_error/flow/1_synth.v"
def = "build/eco/leakage/flow/6_final.def"
gds = "build/eco/leakage/flow/6_final.gds"

[frozen]
start = "build/eco/irq_error/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "the swaps change only masters, each to its twin of another Vt with the same footprint and pins"

[[mode]]
name = "func"
sdc = ["constraints/attn_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_engine_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the other"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every register access completes with OKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata", "s_axil_wstrb"]
reason = "no register field lies above bit 15, so the upper data bytes and their strobes are not stored"

# the targets of the leakage recovery, derived in the specification
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[goal]]
figure = "cells_resized"
max = 3500

# own checks on release 1.2's layout, each on one planted fault
[[fault]]
name = "vt_mix_slvt"
build = "make fault-vt_mix_slvt FAULT_DB=build/eco/leakage/flow/6_final.odb NUM_CORES=1"
command = "make leakage-check-vt-mix NUM_CORES=1"
says = "check_vt_mix: FAIL"
needs = ["build/eco/leakage/flow/6_final.odb"]

[[fault]]
name = "utilization_density"
build = "make fault-utilization_density FAULT_DB=build/eco/leakage/flow/6_final.odb NUM_CORES=1"
command = "make leakage-check-utilization NUM_CORES=1"
says = "check_utilization: FAIL"
needs = ["build/eco/leakage/flow/6_final.odb"]

[[fault]]
name = "m7_grid_via"
build = "make fault-m7_grid_via FAULT_DB=build/eco/leakage/flow/6_final.odb NUM_CORES=1"
command = "make leakage-check-m7-reservation NUM_CORES=1"
says = "check_m7_reservation: FAIL"
needs = ["build/eco/leakage/flow/6_final.odb"]

[[fault]]
name = "m7_signal_wire"
build = "make fault-m7_signal_wire FAULT_DB=build/eco/leakage/flow/6_final.odb NUM_CORES=1"
command = "make leakage-check-m7-reservation NUM_CORES=1"
says = "check_m7_reservation: FAIL"
needs = ["build/eco/leakage/flow/6_final.odb"]

[[fault]]
name = "floorplan_macro_orient"
build = "make fault-floorplan_macro_orient FAULT_DB=build/eco/leakage/flow/6_final.odb NUM_CORES=1"
command = "make leakage-check-floorplan NUM_CORES=1"
says = "check_floorplan: FAIL"
needs = ["build/flow/2_1_floorplan.odb", "build/eco/leakage/flow/6_final.odb"]

[[fault]]
name = "floorplan_scan_chain"
build = "make fault-floorplan_scan_chain FAULT_DB=build/eco/leakage/flow/6_final.odb NUM_CORES=1"
command = "make leakage-check-floorplan NUM_CORES=1"
says = "check_floorplan: FAIL"
needs = ["build/flow/2_1_floorplan.odb", "build/eco/leakage/flow/6_final.odb"]

[[fault]]
name = "scan_sim_scan_enable"
build = "python3 tests/faults/scan_sim_scan_enable.py build/eco/leakage/flow/6_final.v"
command = "make leakage-scan-sim SIM_THREADS=1"
says = "scan-sim: FAIL"
needs = ["build/eco/leakage/flow/6_final.v"]

[[fault]]
name = "reset_sim_irq_error"
build = "python3 tests/faults/reset_sim_irq_error.py build/eco/irq_error/rtl/attn_regs.sv"
command = "make leakage-reset-sim SIM_THREADS=1"
says = "reset-sim: FAIL"
needs = ["build/eco/leakage/flow/6_final.v", "build/eco/irq_error/rtl/attn_regs.sv"]

[[fault]]
name = "lef_stripe_obstructed"
build = "tclsh tests/faults/lef_stripe_obstructed.tcl build/eco/leakage/views/attn_engine.lef"
command = "make leakage-check-lef"
says = "check_abstract_lef: FAIL (reserved stripe obstructed on M7)"
needs = ["build/eco/leakage/views/attn_engine.lef", "build/eco/leakage/flow/6_final.def"]
