# Link-group partition sign-off configuration

include = "signoff/toa_partition.limits.toml"
design = "designs/toa_partition.json"

[files]
synth = "build/toa_partition/1_synth.v"
odb = "build/toa_partition/6_final.odb"
gds = "build/toa_partition/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/toa_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/toa_partition_shift.sdc"]

# The partition's bench is the block's, so it needs the pool macro too
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
