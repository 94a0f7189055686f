# ----------------------------------------------------------------------------
# rx_phy.toml  Partition sign-off configuration
# ----------------------------------------------------------------------------

include = "signoff/rx_phy.limits.toml"
design  = "designs/rx_phy.json"
patience = 3

[files]
synth = "build/flow/results/asap7/rx_phy/base/1_synth.v"
odb   = "build/flow/results/asap7/rx_phy/base/6_final.odb"
gds   = "build/flow/results/asap7/rx_phy/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/rx_phy/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/rx_phy/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["flow/rx_phy/mbist.sdc"]

# ============================================================================
# Memories
# ============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after synthesis and stitched after placement"
