include = "signoff/attn_engine_low_power.limits.toml"
name = "attn_engine_low_power"
design = "derivative/low_power/design.json"

# cfg_clk is core_clk divided by two outside the block, rising edges aligned
related_clocks = [["cfg_clk", "core_clk"]]

# the layout judged: the final one, or the placed one (-D stage=3_place)
[vars]
stage = "6_final"

# release 1.8's own synthesis and layout
[files]
synth = "build/derivative/low_power/flow/1_synth.v"
def = "build/derivative/low_power/flow/$stage.def"
gds = "build/derivative/low_power/flow/6_final.gds"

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

# own checks on release 1.8's layout, each on one planted fault
[[fault]]
name = "vt_mix_slvt"
build = "make fault-vt_mix_slvt FAULT_DB=build/derivative/low_power/flow/6_final.odb NUM_CORES=1"
command = "make low-power-check-vt-mix NUM_CORES=1"
says = "check_vt_mix: FAIL"
needs = ["build/derivative/low_power/flow/6_final.odb"]

[[fault]]
name = "utilization_density"
build = "make fault-utilization_density FAULT_DB=build/derivative/low_power/flow/6_final.odb NUM_CORES=1"
command = "make low-power-check-utilization NUM_CORES=1"
says = "check_utilization: FAIL"
needs = ["build/derivative/low_power/flow/6_final.odb"]

[[fault]]
name = "m7_grid_via"
build = "make fault-m7_grid_via FAULT_DB=build/derivative/low_power/flow/6_final.odb NUM_CORES=1"
command = "make low-power-check-m7-reservation NUM_CORES=1"
says = "check_m7_reservation: FAIL"
needs = ["build/derivative/low_power/flow/6_final.odb"]

[[fault]]
name = "m7_signal_wire"
build = "make fault-m7_signal_wire FAULT_DB=build/derivative/low_power/flow/6_final.odb NUM_CORES=1"
command = "make low-power-check-m7-reservation NUM_CORES=1"
says = "check_m7_reservation: FAIL"
needs = ["build/derivative/low_power/flow/6_final.odb"]

[[fault]]
name = "floorplan_macro_orient"
build = "make fault-floorplan_macro_orient FAULT_DB=build/derivative/low_power/flow/6_final.odb NUM_CORES=1"
command = "make low-power-check-floorplan NUM_CORES=1"
says = "check_floorplan: FAIL"
needs = ["build/derivative/low_power/flow/2_1_floorplan.odb", "build/derivative/low_power/flow/6_final.odb"]

[[fault]]
name = "floorplan_macro_moved"
build = "make fault-floorplan_macro_moved FAULT_DB=build/derivative/low_power/flow/6_final.odb NUM_CORES=1"
command = "make low-power-check-floorplan NUM_CORES=1"
says = "check_floorplan: FAIL"
needs = ["build/derivative/low_power/flow/2_1_floorplan.odb", "build/derivative/low_power/flow/6_final.odb"]

[[fault]]
name = "floorplan_stream_pin"
build = "make fault-floorplan_stream_pin FAULT_DB=build/derivative/low_power/flow/6_final.odb NUM_CORES=1"
command = "make low-power-check-floorplan NUM_CORES=1"
says = "check_floorplan: FAIL"
needs = ["build/derivative/low_power/flow/2_1_floorplan.odb", "build/derivative/low_power/flow/6_final.odb"]

[[fault]]
name = "floorplan_utilization_54"
build = "make fault-floorplan_utilization_54 FAULT_DB=build/derivative/low_power/flow/2_1_floorplan.odb NUM_CORES=1"
command = "make low-power-check-floorplan NUM_CORES=1"
says = "check_floorplan: FAIL"
needs = ["build/derivative/low_power/flow/2_1_floorplan.odb", "build/derivative/low_power/flow/6_final.odb"]

[[fault]]
name = "floorplan_scan_chain"
build = "make fault-floorplan_scan_chain FAULT_DB=build/derivative/low_power/flow/6_final.odb NUM_CORES=1"
command = "make low-power-check-floorplan NUM_CORES=1"
says = "check_floorplan: FAIL"
needs = ["build/derivative/low_power/flow/2_1_floorplan.odb", "build/derivative/low_power/flow/6_final.odb"]

[[fault]]
name = "scan_sim_scan_enable"
build = "python3 tests/faults/scan_sim_scan_enable.py build/derivative/low_power/flow/6_final.v"
command = "make low-power-scan-sim SIM_THREADS=1"
says = "scan-sim: FAIL"
needs = ["build/derivative/low_power/flow/6_final.v"]

[[fault]]
name = "reset_sim_irq_error"
build = "python3 tests/faults/reset_sim_irq_error.py build/derivative/low_power/rtl/attn_regs.sv"
command = "make low-power-reset-sim SIM_THREADS=1"
says = "reset-sim: FAIL"
needs = ["build/derivative/low_power/flow/6_final.v", "build/derivative/low_power/rtl/attn_regs.sv"]

[[fault]]
name = "lef_stripe_obstructed"
build = "tclsh tests/faults/lef_stripe_obstructed.tcl build/derivative/low_power/views/attn_engine.lef"
command = "make low-power-check-lef"
says = "check_abstract_lef: FAIL (reserved stripe obstructed on M7)"
needs = ["build/derivative/low_power/views/attn_engine.lef", "build/derivative/low_power/flow/6_final.def"]

[[fault]]
name = "lef_pin_moved"
build = "tclsh tests/faults/lef_pin_moved.tcl build/derivative/low_power/views/attn_engine.lef"
command = "make low-power-check-lef"
says = "check_abstract_lef: FAIL"
needs = ["build/derivative/low_power/views/attn_engine.lef", "build/derivative/low_power/flow/6_final.def"]

[[fault]]
name = "spares_master"
build = "make fault-spares_master FAULT_DB=build/derivative/low_power/flow/6_final.odb NUM_CORES=1"
command = "make low-power-check-spares NUM_CORES=1"
says = "check_spares: FAIL"
needs = ["build/derivative/low_power/flow/6_final.odb"]

[[fault]]
name = "spares_untied"
build = "make fault-spares_untied FAULT_DB=build/derivative/low_power/flow/6_final.odb NUM_CORES=1"
command = "make low-power-check-spares NUM_CORES=1"
says = "check_spares: FAIL"
needs = ["build/derivative/low_power/flow/6_final.odb"]

[[fault]]
name = "revision_bit_back"
build = "make fault-revision_bit_back FAULT_DB=build/derivative/low_power/flow/6_final.odb NUM_CORES=1"
command = "make low-power-check-revision NUM_CORES=1"
says = "check_revision: FAIL"
needs = ["build/derivative/low_power/flow/6_final.odb"]

# release 1.8's own checks: every clock gate's test enable on scan_en, and
# the abstract LEF's outline, pins and M7 stripes against release 1.7's
[[fault]]
name = "gates_test_enable"
build = "make fault-gates_test_enable FAULT_DB=build/derivative/low_power/flow/6_final.odb NUM_CORES=1"
command = "make low-power-check-gates NUM_CORES=1"
says = "check_gates: FAIL"
needs = ["build/derivative/low_power/flow/2_1_floorplan.odb", "build/derivative/low_power/flow/6_final.odb"]

[[fault]]
name = "lef_pin_moved_against_compact"
build = "tclsh tests/faults/lef_pin_moved.tcl build/derivative/low_power/views/attn_engine.lef"
command = "make low-power-compare-lef"
says = "compare_lef: FAIL"
needs = ["build/derivative/low_power/views/attn_engine.lef", "build/derivative/compact/views/attn_engine.lef"]
