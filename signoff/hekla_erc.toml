include = "signoff/hekla_erc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/hekla_erc.v"
def = "build/final/hekla_erc.def"
gds = "build/final/hekla_erc.gds"

[[mode]]
name = "func"
sdc = ["constraints/hekla_erc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hekla_erc_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[power]
workload = "test=workload"
