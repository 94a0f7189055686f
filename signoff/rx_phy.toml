# ----------------------------------------------------------------------------
# rx_phy.toml  Partition sign-off configuration
# ----------------------------------------------------------------------------

include = "signoff/rx_phy.limits.toml"
design  = "designs/rx_phy.json"
patience = 3

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/rx_phy/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/rx_phy/$variant/6_final.odb"
gds   = "build/flow/results/asap7/rx_phy/$variant/6_final.gds"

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
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["sts_rdata[20]", "sts_rdata[21]", "sts_rdata[22]", "sts_rdata[23]", "sts_rdata[24]", "sts_rdata[25]", "sts_rdata[26]", "sts_rdata[27]", "sts_rdata[28]", "sts_rdata[29]", "sts_rdata[30]", "sts_rdata[31]"]
reason = "no partition register has a field above bit 19, and unused bits read as 0 (interface, section 2.2)"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after synthesis and stitched after placement"

# ============================================================================
# Port budgets, derived from the top's (specification, section 8)
# ============================================================================

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name      = ["*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.38]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["pma_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.64]

[[timing.port]]
name      = ["cfg_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.45]

[[timing.port]]
name      = ["core_rst_n", "bist_start"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.52]

[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name      = ["blk_valid", "bist_busy", "bist_fail"]
modes     = ["func", "mbist"]
output_ns = [0.0, 0.6]

[[timing.port]]
name      = ["sts_*"]
modes     = ["func", "mbist"]
output_ns = [0.0, 0.7]

# Drivers and loads, as at the top's pins

[[timing.port]]
name   = ["core_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
