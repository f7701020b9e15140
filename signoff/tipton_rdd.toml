include = "signoff/tipton_rdd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/final.odb"
gds = "build/flow/results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tipton_rdd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tipton_rdd_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Shift mode keeps every functional port budget, timed against the 40 ns shift clocks.
[[timing.port]]
name = ["acq_*"]
modes = ["shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = ["rd_req_*", "rd_rsp_*"]
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["col_*"]
modes = ["shift"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.0, 8.5]
output_ns = [0.0, 8.5]
