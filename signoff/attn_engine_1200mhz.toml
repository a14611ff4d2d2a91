include = "signoff/attn_engine_1200mhz.limits.toml"
name = "attn_engine_1200mhz"
design = "grade/1200mhz/design.json"

# cfg_clk is core_clk divided by two outside the block, rising edges aligned
related_clocks = [["cfg_clk", "core_clk"]]

# the grade's own synthesis and layout
[files]
synth = "build/grade/1200mhz/flow/1_synth.v"
def = "build/grade/1200mhz/flow/6_final.def"
gds = "build/grade/1200mhz/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/attn_engine_1200mhz_func.sdc"]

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

# own checks on the grade's layout, each on one planted fault
[[fault]]
name = "vt_mix_slvt"
build = "make fault-vt_mix_slvt FAULT_DB=build/grade/1200mhz/flow/6_final.odb NUM_CORES=1"
command = "make grade-check-vt-mix NUM_CORES=1"
says = "check_vt_mix: FAIL"
needs = ["build/grade/1200mhz/flow/6_final.odb"]

[[fault]]
name = "utilization_density"
build = "make fault-utilization_density FAULT_DB=build/grade/1200mhz/flow/6_final.odb NUM_CORES=1"
command = "make grade-check-utilization NUM_CORES=1"
says = "check_utilization: FAIL"
needs = ["build/grade/1200mhz/flow/6_final.odb"]

[[fault]]
name = "m7_grid_via"
build = "make fault-m7_grid_via FAULT_DB=build/grade/1200mhz/flow/6_final.odb NUM_CORES=1"
command = "make grade-check-m7-reservation NUM_CORES=1"
says = "check_m7_reservation: FAIL"
needs = ["build/grade/1200mhz/flow/6_final.odb"]

[[fault]]
name = "m7_signal_wire"
build = "make fault-m7_signal_wire FAULT_DB=build/grade/1200mhz/flow/6_final.odb NUM_CORES=1"
command = "make grade-check-m7-reservation NUM_CORES=1"
says = "check_m7_reservation: FAIL"
needs = ["build/grade/1200mhz/flow/6_final.odb"]

[[fault]]
name = "floorplan_macro_orient"
build = "make fault-floorplan_macro_orient FAULT_DB=build/grade/1200mhz/flow/6_final.odb NUM_CORES=1"
command = "make grade-check-floorplan NUM_CORES=1"
says = "check_floorplan: FAIL"
needs = ["build/grade/1200mhz/flow/2_1_floorplan.odb", "build/grade/1200mhz/flow/6_final.odb"]

[[fault]]
name = "floorplan_scan_chain"
build = "make fault-floorplan_scan_chain FAULT_DB=build/grade/1200mhz/flow/6_final.odb NUM_CORES=1"
command = "make grade-check-floorplan NUM_CORES=1"
says = "check_floorplan: FAIL"
needs = ["build/grade/1200mhz/flow/2_1_floorplan.odb", "build/grade/1200mhz/flow/6_final.odb"]

[[fault]]
name = "scan_sim_scan_enable"
build = "python3 tests/faults/scan_sim_scan_enable.py build/grade/1200mhz/flow/6_final.v"
command = "make grade-scan-sim SIM_THREADS=1"
says = "scan-sim: FAIL"
needs = ["build/grade/1200mhz/flow/6_final.v"]

[[fault]]
name = "reset_sim_irq_error"
build = "python3 tests/faults/reset_sim_irq_error.py build/grade/1200mhz/rtl/attn_regs.sv"
command = "make grade-reset-sim SIM_THREADS=1"
says = "reset-sim: FAIL"
needs = ["build/grade/1200mhz/flow/6_final.v", "build/grade/1200mhz/rtl/attn_regs.sv"]

[[fault]]
name = "lef_stripe_obstructed"
build = "tclsh tests/faults/lef_stripe_obstructed.tcl build/grade/1200mhz/views/attn_engine.lef"
command = "make grade-check-lef"
says = "check_abstract_lef: FAIL (reserved stripe obstructed on M7)"
needs = ["build/grade/1200mhz/views/attn_engine.lef", "build/grade/1200mhz/flow/6_final.def"]

[[fault]]
name = "lef_pin_moved"
build = "tclsh tests/faults/lef_pin_moved.tcl build/grade/1200mhz/views/attn_engine.lef"
command = "make grade-compare-lef"
says = "compare_lef: FAIL"
needs = ["build/grade/1200mhz/views/attn_engine.lef", "build/eco/leakage/views/attn_engine.lef"]
