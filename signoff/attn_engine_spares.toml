include = "signoff/attn_engine_1200mhz.limits.toml"
name = "attn_engine_spares"
design = "grade/spares/design.json"

# cfg_clk is core_clk divided by two outside the block, rising edges aligned
related_clocks = [["cfg_clk", "core_clk"]]

# the layout judged: the final one, or the placed one (-D stage=3_place) for
# a first look at the logic, equivalence and crossing checks with spares
[vars]
stage = "6_final"

# release 1.4's own synthesis and layout
[files]
synth = "build/grade/spares/flow/1_synth.v"
def = "build/grade/spares/flow/$stage.def"
gds = "build/grade/spares/flow/6_final.gds"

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

# own checks on release 1.4's layout, each on one planted fault, each on one planted fault
[[fault]]
name = "vt_mix_slvt"
build = "make fault-vt_mix_slvt FAULT_DB=build/grade/spares/flow/6_final.odb NUM_CORES=1"
command = "make spares-check-vt-mix NUM_CORES=1"
says = "check_vt_mix: FAIL"
needs = ["build/grade/spares/flow/6_final.odb"]

[[fault]]
name = "utilization_density"
build = "make fault-utilization_density FAULT_DB=build/grade/spares/flow/6_final.odb NUM_CORES=1"
command = "make spares-check-utilization NUM_CORES=1"
says = "check_utilization: FAIL"
needs = ["build/grade/spares/flow/6_final.odb"]

[[fault]]
name = "m7_grid_via"
build = "make fault-m7_grid_via FAULT_DB=build/grade/spares/flow/6_final.odb NUM_CORES=1"
command = "make spares-check-m7-reservation NUM_CORES=1"
says = "check_m7_reservation: FAIL"
needs = ["build/grade/spares/flow/6_final.odb"]

[[fault]]
name = "m7_signal_wire"
build = "make fault-m7_signal_wire FAULT_DB=build/grade/spares/flow/6_final.odb NUM_CORES=1"
command = "make spares-check-m7-reservation NUM_CORES=1"
says = "check_m7_reservation: FAIL"
needs = ["build/grade/spares/flow/6_final.odb"]

[[fault]]
name = "floorplan_macro_orient"
build = "make fault-floorplan_macro_orient FAULT_DB=build/grade/spares/flow/6_final.odb NUM_CORES=1"
command = "make spares-check-floorplan NUM_CORES=1"
says = "check_floorplan: FAIL"
needs = ["build/grade/spares/flow/2_1_floorplan.odb", "build/grade/spares/flow/6_final.odb"]

[[fault]]
name = "floorplan_scan_chain"
build = "make fault-floorplan_scan_chain FAULT_DB=build/grade/spares/flow/6_final.odb NUM_CORES=1"
command = "make spares-check-floorplan NUM_CORES=1"
says = "check_floorplan: FAIL"
needs = ["build/grade/spares/flow/2_1_floorplan.odb", "build/grade/spares/flow/6_final.odb"]

[[fault]]
name = "scan_sim_scan_enable"
build = "python3 tests/faults/scan_sim_scan_enable.py build/grade/spares/flow/6_final.v"
command = "make spares-scan-sim SIM_THREADS=1"
says = "scan-sim: FAIL"
needs = ["build/grade/spares/flow/6_final.v"]

[[fault]]
name = "reset_sim_irq_error"
build = "python3 tests/faults/reset_sim_irq_error.py build/grade/spares/rtl/attn_regs.sv"
command = "make spares-reset-sim SIM_THREADS=1"
says = "reset-sim: FAIL"
needs = ["build/grade/spares/flow/6_final.v", "build/grade/spares/rtl/attn_regs.sv"]

[[fault]]
name = "lef_stripe_obstructed"
build = "tclsh tests/faults/lef_stripe_obstructed.tcl build/grade/spares/views/attn_engine.lef"
command = "make spares-check-lef"
says = "check_abstract_lef: FAIL (reserved stripe obstructed on M7)"
needs = ["build/grade/spares/views/attn_engine.lef", "build/grade/spares/flow/6_final.def"]

[[fault]]
name = "lef_pin_moved"
build = "tclsh tests/faults/lef_pin_moved.tcl build/grade/spares/views/attn_engine.lef"
command = "make spares-compare-lef"
says = "compare_lef: FAIL"
needs = ["build/grade/spares/views/attn_engine.lef", "build/grade/1200mhz/views/attn_engine.lef"]

[[fault]]
name = "spares_master"
build = "make fault-spares_master FAULT_DB=build/grade/spares/flow/6_final.odb NUM_CORES=1"
command = "make spares-check-spares NUM_CORES=1"
says = "check_spares: FAIL"
needs = ["build/grade/spares/flow/6_final.odb"]

[[fault]]
name = "spares_untied"
build = "make fault-spares_untied FAULT_DB=build/grade/spares/flow/6_final.odb NUM_CORES=1"
command = "make spares-check-spares NUM_CORES=1"
says = "check_spares: FAIL"
needs = ["build/grade/spares/flow/6_final.odb"]

[[fault]]
name = "revision_bit_moved"
build = "make fault-revision_bit_moved FAULT_DB=build/grade/spares/flow/6_final.odb NUM_CORES=1"
command = "make spares-check-revision NUM_CORES=1"
says = "check_revision: FAIL"
needs = ["build/grade/spares/flow/6_final.odb"]
