# ============================================================================
# rbm_bank.toml : sign-off configuration of the bank partition
# ============================================================================

include = "signoff/rbm_bank.limits.toml"
name    = "rbm_bank-$variant"
design  = "designs/rbm_bank.json"

[vars]
variant = "base"

[files]
synth = "build/rbm_bank/$variant/1_synth.v"
odb   = "build/rbm_bank/$variant/6_final.odb"
gds   = "build/rbm_bank/$variant/6_final.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc  = ["flow/sdc/rbm_bank.sdc"]
vars = { RBM_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["flow/sdc/rbm_bank.sdc"]
vars = { RBM_MODE = "shift" }

# Scan chains are stitched by the flow after global placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after floorplan and stitched after global placement"
