include = ["signoff/jodhpur_rtu.limits.toml", "flow/jodhpur_rtu/power_sources.toml"]
design = "designs/jodhpur_rtu.json"
patience = 4

# the partition's hand-off views: the routed partition after its ECO stage
[vars]
partition_views = "build/flow/results/asap7/rtu_partition/eco"

# the virus run's steady window, as the run prints it
[power]
from_ns = "virus_window_start_ns"
to_ns = "virus_window_end_ns"

[files]
synth = "build/flow_top/results/asap7/jodhpur_rtu/base/1_2_yosys.v"
odb = "build/flow_top/results/asap7/jodhpur_rtu/base/6_final.odb"
gds = "build/flow_top/results/asap7/jodhpur_rtu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jodhpur_rtu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jodhpur_rtu/shift.sdc"]

# the project's own port budgets: scan pins in functional mode, and every port in shift mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 35]
output_pct = [0, 35]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# hardened partition, placed four times
[[macro]]
name = "rtu_partition"
lef = "$partition_views/rtu_partition.lef"
gds = "$partition_views/6_final.gds"
lib = { slow = "$partition_views/rtu_partition_slow.lib", fast = "$partition_views/rtu_partition_fast.lib", typical = "$partition_views/rtu_partition_typical.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after synthesis and the chains are stitched after placement"
