include = ["signoff/jodhpur_rtu.limits.toml", "flow/jodhpur_rtu/power_sources.toml"]
design = "designs/jodhpur_rtu.json"
patience = 4

# the partition's hand-off views: the routed partition after its ECO stage's round (variant eco2)
# the top's hand-off set is the routed top after its ECO stage; -D top_variant=base judges the route before it
[vars]
partition_views = "build/flow/results/asap7/rtu_partition/eco2"
top_variant = "eco"

# the virus run's steady window, as the run prints it
[power]
from_ns = "virus_window_start_ns"
to_ns = "virus_window_end_ns"

[files]
synth = "build/flow_top/results/asap7/jodhpur_rtu/base/1_2_yosys.v"
odb = "build/flow_top/results/asap7/jodhpur_rtu/$top_variant/6_final.odb"
gds = "build/flow_top/results/asap7/jodhpur_rtu/$top_variant/6_final.gds"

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

# ports fixed by the interface
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
         "axi_arlen[*]", "axi_arsize[*]", "axi_arburst[*]", "axi_arcache[*]", "axi_arprot[*]"]
reason = "a read fetches one 32-byte node word in two 16-byte INCR beats, normal non-cacheable bufferable and unprivileged, so the address's low five bits and the burst fields are constants (the interface, AXI read port)"

[[allow]]
what = "unread_input"
names = ["ray_data[233]", "ray_data[234]", "ray_data[235]", "ray_data[236]", "ray_data[237]", "ray_data[238]",
         "ray_data[239]", "ray_data[240]", "ray_data[241]", "ray_data[242]", "ray_data[243]", "ray_data[244]",
         "ray_data[245]", "ray_data[246]", "ray_data[247]", "ray_data[248]", "ray_data[249]", "ray_data[250]",
         "ray_data[251]", "ray_data[252]", "ray_data[253]", "ray_data[254]"]
reason = "bits 254 to 233 of a ray word are reserved and ignored (the interface, ray word), and no configuration packet field lies there"

# clock domain crossings between core_clk and fabric_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_node_cache.u_fill_manager.u_handshake.phase", "u_node_cache.u_miss_unit.u_handshake.phase",
        "u_node_cache.u_node_fifo.read_gray", "u_node_cache.u_node_fifo.write_gray", "u_node_cache.u_node_fifo.write_binary[2]",
        "u_node_cache.u_request_fifo.read_gray", "u_node_cache.u_request_fifo.write_gray", "u_node_cache.u_request_fifo.read_binary[2]"]
reason = "the two handshakes' phase bits and the two FIFOs' Gray pointers, each into a two-stage synchroniser; a pointer's top binary bit equals its Gray code's top bit, and synthesis keeps one register for both"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage"]
reason = "core reset, asserted asynchronously and released through its synchroniser"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset_sync.first_stage"]
reason = "fabric reset, asserted asynchronously and released through its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_node_cache.u_request_fifo.g_entry[*].entry_data", "u_node_cache.u_node_fifo.g_entry[*].entry_data"]
reason = "FIFO words, written in one domain and read in the other only at entries that the synchronised Gray write pointer shows as full"
