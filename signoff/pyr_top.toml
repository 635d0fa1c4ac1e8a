include = "signoff/pyr_top.limits.toml"
design = "design.json"

[files]
synth = "build/pyr_top/results/1_synth.v"
odb = "build/pyr_top/results/6_final.odb"
gds = "build/pyr_top/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/pyr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pyr_top_shift.sdc"]
