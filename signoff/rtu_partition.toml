include = "signoff/rtu_partition.limits.toml"
design = "designs/rtu_partition.json"
patience = 4

# the virus run's steady window, as the run prints it
[power]
from_ns = "virus_window_start_ns"
to_ns = "virus_window_end_ns"

# the hand-off set is the ECO stage's round (variant eco2); -D variant=base judges the routed database before it,
# and -D variant=eco the first round of the stage as it was built until run rebuild-4
[vars]
variant = "eco2"

[files]
synth = "build/flow/results/asap7/rtu_partition/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rtu_partition/$variant/6_final.odb"
gds = "build/flow/results/asap7/rtu_partition/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtu_partition/func_scan_off.sdc", "constraints/rtu_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_partition/shift.sdc"]

# the partition's own port budgets: 60% of the period to the top's side of each registered boundary
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# the top's memories, for the bench that tests the partition where it stands
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after synthesis and the chains are stitched after placement"

# ports that the block does not use
[[allow]]
what = "unread_input"
names = ["node_word[231]", "node_word[232]", "node_word[233]", "node_word[234]", "node_word[235]", "node_word[236]",
         "node_word[237]", "node_word[238]", "node_word[239]", "node_word[240]", "node_word[241]", "node_word[242]",
         "node_word[243]", "node_word[244]", "node_word[245]", "node_word[246]", "node_word[247]", "node_word[248]",
         "node_word[249]", "node_word[250]", "node_word[251]", "node_word[252]", "node_word[253]", "node_word[254]",
         "node_word[255]"]
reason = "bits 231 to 255 of the node word are reserved in the node format and read by no unit"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition's reset is synchronous and registered at its edge, so it needs no bypass in test mode and only scan_en acts inside the block; the port keeps the scan interface the same at both levels"

[[allow]]
what = "constant_output"
names = ["leaf_data[93]", "leaf_data[94]"]
reason = "the partition field of a leaf record is tied to 0 inside the block, since one layout serves all four copies; result return writes each copy's index there"
