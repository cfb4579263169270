# ============================================================================
# vpa_tile.toml  Sign-off configuration of the processing-element tile
# ============================================================================

include = "signoff/vpa_tile.limits.toml"
design  = "designs/vpa_tile.json"

[files]
synth = "build/flow/vpa_tile/1_synth.v"
odb   = "build/flow/vpa_tile/6_final.odb"
gds   = "build/flow/vpa_tile/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/vpa_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vpa_tile.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after floorplan"
