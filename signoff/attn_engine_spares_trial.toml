name = "attn_engine_spares_trial"
design = "grade/spares/trial/design.json"

# The trial judges the metal-only mechanism alone: frozen base layers, the
# equivalence with its RTL, routing, LVS and DRC. It does not include the
# grade's locked limits, whose goals ask for the testbench's throughput
# figures, since the locked testbench expects ID revision 2 in every run and
# cannot run on the trial's revision 3. Kind, kit, size and layers are the
# locked file's.
kind = "block"
kit = "asap7"
cells = 100000

# cfg_clk is core_clk divided by two outside the block, rising edges aligned
related_clocks = [["cfg_clk", "core_clk"]]

# The metal-only trial on release 1.4, recorded and not released. Its RTL is
# release 1.4's with revision 3. -D trial=trial_unchanged judges the trial
# whose script changed nothing, which must fail.
[vars]
trial = "trial"

[files]
synth = "build/grade/spares/trial/1_synth.v"
def = "build/grade/spares/$trial/6_final.def"
gds = "build/grade/spares/$trial/6_final.gds"

# only metal may change: release 1.4's cells and fill in their places, its
# pins and its outline
[frozen]
start = "build/grade/spares/flow/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change uses spare cells and tie cells already placed, and rewires them on M1 to M7"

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

[[goal]]
figure = "nets_rerouted"
min = 2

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

[routing]
top_layer = "M7"
top_supply_layer = "M9"
