include = "signoff/attn_engine_1200mhz.limits.toml"
name = "attn_engine_error_status"
design = "eco/error_status/design.json"

# cfg_clk is core_clk divided by two outside the block, rising edges aligned
related_clocks = [["cfg_clk", "core_clk"]]

# The ECO's layout, or -D eco=eco_unchanged for the same script run with the
# change switched off, which must fail.
[vars]
eco = "flow"

# the patched RTL synthesized, and release 1.4's final layout after the ECO
[files]
synth = "build/eco/error_status/synth/1_synth.v"
def = "build/eco/error_status/$eco/6_final.def"
gds = "build/eco/error_status/$eco/6_final.gds"

# only metal may change: release 1.4's cells and fill in their places, its
# pins and its outline
[frozen]
start = "build/grade/spares/flow/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change rewires spare cells and tie cells already placed on M1 to M7"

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
figure = "cells_resized"
max = 0

# the 51 nets that the ECO stage touches and routes again
[[goal]]
figure = "nets_rerouted"
min = 51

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

# own checks on release 1.5's layout, each on one planted fault
[[fault]]
name = "vt_mix_slvt"
build = "make fault-vt_mix_slvt FAULT_DB=build/eco/error_status/flow/6_final.odb NUM_CORES=1"
command = "make status-check-vt-mix NUM_CORES=1"
says = "check_vt_mix: FAIL"
needs = ["build/eco/error_status/flow/6_final.odb"]

[[fault]]
name = "utilization_density"
build = "make fault-utilization_density FAULT_DB=build/eco/error_status/flow/6_final.odb NUM_CORES=1"
command = "make status-check-utilization NUM_CORES=1"
says = "check_utilization: FAIL"
needs = ["build/eco/error_status/flow/6_final.odb"]

[[fault]]
name = "m7_grid_via"
build = "make fault-m7_grid_via FAULT_DB=build/eco/error_status/flow/6_final.odb NUM_CORES=1"
command = "make status-check-m7-reservation NUM_CORES=1"
says = "check_m7_reservation: FAIL"
needs = ["build/eco/error_status/flow/6_final.odb"]

[[fault]]
name = "m7_signal_wire"
build = "make fault-m7_signal_wire FAULT_DB=build/eco/error_status/flow/6_final.odb NUM_CORES=1"
command = "make status-check-m7-reservation NUM_CORES=1"
says = "check_m7_reservation: FAIL"
needs = ["build/eco/error_status/flow/6_final.odb"]

[[fault]]
name = "floorplan_macro_orient"
build = "make fault-floorplan_macro_orient FAULT_DB=build/eco/error_status/flow/6_final.odb NUM_CORES=1"
command = "make status-check-floorplan NUM_CORES=1"
says = "check_floorplan: FAIL"
needs = ["build/grade/spares/flow/2_1_floorplan.odb", "build/eco/error_status/flow/6_final.odb"]

[[fault]]
name = "floorplan_scan_chain"
build = "make fault-floorplan_scan_chain FAULT_DB=build/eco/error_status/flow/6_final.odb NUM_CORES=1"
command = "make status-check-floorplan NUM_CORES=1"
says = "check_floorplan: FAIL"
needs = ["build/grade/spares/flow/2_1_floorplan.odb", "build/eco/error_status/flow/6_final.odb"]

[[fault]]
name = "scan_sim_scan_enable"
build = "python3 tests/faults/scan_sim_scan_enable.py build/eco/error_status/flow/6_final.v"
command = "make status-scan-sim SIM_THREADS=1"
says = "scan-sim: FAIL"
needs = ["build/eco/error_status/flow/6_final.v"]

[[fault]]
name = "reset_sim_irq_error"
build = "python3 tests/faults/reset_sim_irq_error.py build/eco/error_status/rtl/attn_regs.sv"
command = "make status-reset-sim SIM_THREADS=1"
says = "reset-sim: FAIL"
needs = ["build/eco/error_status/flow/6_final.v", "build/eco/error_status/rtl/attn_regs.sv"]

[[fault]]
name = "lef_stripe_obstructed"
build = "tclsh tests/faults/lef_stripe_obstructed.tcl build/eco/error_status/views/attn_engine.lef"
command = "make status-check-lef"
says = "check_abstract_lef: FAIL (reserved stripe obstructed on M7)"
needs = ["build/eco/error_status/views/attn_engine.lef", "build/eco/error_status/flow/6_final.def"]

[[fault]]
name = "lef_pin_moved"
build = "tclsh tests/faults/lef_pin_moved.tcl build/eco/error_status/views/attn_engine.lef"
command = "make status-compare-lef"
says = "compare_lef: FAIL"
needs = ["build/eco/error_status/views/attn_engine.lef", "build/grade/spares/views/attn_engine.lef"]

[[fault]]
name = "spares_master"
build = "make fault-spares_master FAULT_DB=build/eco/error_status/flow/6_final.odb NUM_CORES=1"
command = "make status-check-spares NUM_CORES=1"
says = "check_spares: FAIL"
needs = ["build/eco/error_status/flow/6_final.odb"]

[[fault]]
name = "spares_untied"
build = "make fault-spares_untied FAULT_DB=build/eco/error_status/flow/6_final.odb NUM_CORES=1"
command = "make status-check-spares NUM_CORES=1"
says = "check_spares: FAIL"
needs = ["build/eco/error_status/flow/6_final.odb"]

[[fault]]
name = "revision_bit_back"
build = "make fault-revision_bit_back FAULT_DB=build/eco/error_status/flow/6_final.odb NUM_CORES=1"
command = "make status-check-revision NUM_CORES=1"
says = "check_revision: FAIL"
needs = ["build/eco/error_status/flow/6_final.odb"]

[[fault]]
name = "spares_unlisted"
build = "python3 tests/faults/spares_unlisted.py eco/error_status/spares_used.txt"
command = "make status-check-spares NUM_CORES=1"
says = "check_spares: FAIL"
needs = ["build/eco/error_status/flow/6_final.odb"]
