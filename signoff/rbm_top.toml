# ============================================================================
# rbm_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/rbm_top.limits.toml"
name    = "rbm_top-$variant"
design  = "designs/rbm_top.json"

[vars]
variant = "base"

[files]
synth = "build/rbm_top/$variant/1_synth.v"
odb   = "build/rbm_top/$variant/6_final.odb"
gds   = "build/rbm_top/$variant/6_final.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc  = ["flow/sdc/rbm_top.sdc"]
vars = { RBM_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["flow/sdc/rbm_top.sdc"]
vars = { RBM_MODE = "shift" }

# Scan chains are stitched by the flow after global placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after floorplan and stitched after global placement"

# Hardened bank partition, placed four times
[[macro]]
name = "rbm_bank"
lef  = "build/rbm_bank/$variant/views/rbm_bank.lef"
gds  = "build/rbm_bank/$variant/6_final.gds"
lib  = { slow = "build/rbm_bank/$variant/views/rbm_bank_slow.lib", typical = "build/rbm_bank/$variant/views/rbm_bank_typical.lib", fast = "build/rbm_bank/$variant/views/rbm_bank_fast.lib" }
