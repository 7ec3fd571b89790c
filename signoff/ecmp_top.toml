include = "signoff/ecmp_top.limits.toml"
design = "designs/ecmp_top.json"

[vars]
partition_views = "build/ecmp_partition/views"

[files]
synth = "build/ecmp_top/1_synth.v"
odb = "build/ecmp_top/6_final.odb"
gds = "build/ecmp_top/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# the kit's regfile model has other ports than its LEF and Liberty
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# the routed partition, by the views that its own flow writes; CI's early run
# points partition_views at the placed partition's abstract instead
[[macro]]
name = "ecmp_partition"
lef = "$partition_views/ecmp_partition.lef"
gds = "build/ecmp_partition/6_final.gds"
lib = { slow = "$partition_views/ecmp_partition_ss.lib", typical = "$partition_views/ecmp_partition_tt.lib", fast = "$partition_views/ecmp_partition_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ecmp_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecmp_top/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after placement; the RTL ties scan_out low"
