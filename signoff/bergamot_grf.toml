include = ["signoff/bergamot_grf.limits.toml", "signoff/bergamot_grf_sources.toml"]
design = "designs/bergamot_grf.json"
patience = 4

# the partition's views: eco after its repair on the routed database, base in
# CI, where the partition is only placed
[vars]
partition = "eco"

[files]
synth = "build/bergamot_grf/results/asap7/bergamot_grf/base/1_2_yosys.v"
odb = "build/bergamot_grf/results/asap7/bergamot_grf/base/6_final.odb"
gds = "build/bergamot_grf/results/asap7/bergamot_grf/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bergamot_grf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bergamot_grf_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "grf_partition"
lef = "build/grf_partition/results/asap7/grf_partition/$partition/grf_partition.lef"
gds = "build/grf_partition/results/asap7/grf_partition/$partition/6_final.gds"
lib = { slow = "build/grf_partition/results/asap7/grf_partition/$partition/grf_partition_slow.lib", typical = "build/grf_partition/results/asap7/grf_partition/$partition/grf_partition_typical.lib", fast = "build/grf_partition/results/asap7/grf_partition/$partition/grf_partition_fast.lib" }
report = "build/signoff/grf_partition/report.json"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
gated_by = ["u_clock_divider.started_edges"]
reason = "both resets are asynchronous inputs, synchronized on assertion and release by two plain flops in each domain; the slave's copy of s_axi_aresetn is held low by the divider's start count until axi_clk has run two edges after a stop"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"
