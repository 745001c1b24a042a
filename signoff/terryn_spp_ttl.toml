include = ["signoff/terryn_spp_ttl.limits.toml", "signoff/terryn_spp.power.toml", "signoff/terryn_spp_ttl.frozen.toml"]
design = "eco/ttl/design.json"
# 88,000 placed instances: every tool gets three times its default time
patience = 3

[files]
synth = "build/ttl/synth/terryn_spp.v"
odb = "build/ttl/flow/final.odb"
gds = "build/ttl/flow/final.gds"

[platform]
lef = ["build/platform/asap7/lef/asap7_tech_1x_201209.lef", "build/platform/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef"]
gds = ["build/platform/asap7/gds/asap7sc7p5t_28_R_220121a.gds", "build/platform/asap7/gds/asap7sc7p5t_28_L_220121a.gds"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"

# power over the sustained workload, from the first packet out to the last
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/terryn_spp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/terryn_spp_shift.sdc"]

# every other port and mode: the pins on the north edge, and the datapath ports in shift mode
[[timing.port]]
name = "*"
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asynchronous to core_clk and passes the two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the scan ports with scan_out tied low"

# The change's own goals, from the patch derivation before any layout work.
# Run r15 counted 799 new cells, 430 released gates left without loads and
# 1,731 nets touched; the derivation's words changed after run r19 (design
# review T12), and run r20's patch stage counts 808 new cells, 32 of them
# registers, 454 released gates left without loads and 1,743 nets touched.
# The allowances cover two scan buffers for every new register, a quarter of
# the patch again in repair buffers, and the held nets that the held route
# takes with the patch.
[[goal]]
figure = "cells_moved"
max = 0

# 808 patch cells, 64 scan buffers and 202 repair buffers. The first
# allowance held 1,100 fill cells too, but the frozen check counts no fill
# (run r17's patch database: 430 cells removed where 1,096 fillers went), so
# that part is gone.
[[goal]]
figure = "cells_added"
max = 1074

# the 454 gates that the patch leaves without loads, and nothing else
[[goal]]
figure = "cells_removed"
max = 454

# released cells change flavour only, on the patch's paths; the patch's own
# cells are new and count as added
[[goal]]
figure = "cells_resized"
max = 200

# 1,743 touched nets and as many again of held neighbours
[[goal]]
figure = "nets_rerouted"
max = 3486
