# ==============================================================================
# gsq.toml
# Sign-off configuration of the base revision
# ==============================================================================

include = "signoff/gsq.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/gsq/base/1_synth.v"
odb   = "build/flow/results/ihp-sg13g2/gsq/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/gsq/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/gsq_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/gsq_shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
