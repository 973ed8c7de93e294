include = "signoff/t2_estimator.limits.toml"
design = "design.json"

[files]
synth = "build/t2_estimator/synth/1_synth.v"
odb = "build/t2_estimator/final/6_final.odb"
gds = "build/t2_estimator/final/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
