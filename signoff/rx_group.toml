# ----------------------------------------------------------------------------
# rx_group.toml  Top sign-off configuration
# ----------------------------------------------------------------------------

include  = ["signoff/rx_group.limits.toml", "signoff/rx_group.sources.toml"]
design   = "design.json"
patience = 4

[vars]
variant   = "base"
partition = "base"

[files]
synth = "build/flow/results/asap7/rx_group/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/rx_group/$variant/6_final.odb"
gds   = "build/flow/results/asap7/rx_group/$variant/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/rx_group/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/rx_group/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["flow/rx_group/mbist.sdc"]

# ============================================================================
# Memories and the hardened partition
# ============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "rx_phy"
lef  = "build/flow/results/asap7/rx_phy/$partition/rx_phy.lef"
gds  = "build/flow/results/asap7/rx_phy/$partition/6_final.gds"
lib  = { slow = "build/flow/results/asap7/rx_phy/$partition/rx_phy_slow.lib", fast = "build/flow/results/asap7/rx_phy/$partition/rx_phy_fast.lib", typical = "build/flow/results/asap7/rx_phy/$partition/rx_phy_typical.lib" }

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after synthesis and stitched after placement"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["func", "mbist"]
reason = "asynchronous reset pins, released through cdc_reset_sync"
