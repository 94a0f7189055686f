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
# Bus inputs that the slave ignores
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]"]
reason = "NONSEQ and SEQ are served alike and IDLE and BUSY not at all, so htrans[1] alone decides; single transfers only, so burst beats are taken one by one; protection is ignored (interface, AHB-Lite slave ports)"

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

[[crossing]]
scheme = "synchroniser"
from   = ["core_busy", "fabric_busy", "u_bus_cross.request_toggle", "u_bus_cross.ack_toggle"]
reason = "reset-busy levels and handshake toggles, each through a two-flop cdc_sync2 (specification, section 6.4)"

[[crossing]]
scheme = "qualified"
from   = ["u_bus_cross.dst_request"]
to     = ["u_grp_regs.command_addr", "u_grp_regs.command_wdata", "u_grp_regs.command_write"]
reason = "request held from its toggle until the next request and taken only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_bus_cross.src_response"]
to     = ["u_ahb_regs.ahb_hrdata"]
reason = "read data held from its toggle and taken only on the synchronized toggle"

[[crossing]]
scheme = "static"
from   = [
  "u_phy*.sts_rdata[20]", "u_phy*.sts_rdata[21]", "u_phy*.sts_rdata[22]", "u_phy*.sts_rdata[23]",
  "u_phy*.sts_rdata[24]", "u_phy*.sts_rdata[25]", "u_phy*.sts_rdata[26]", "u_phy*.sts_rdata[27]",
  "u_phy*.sts_rdata[28]", "u_phy*.sts_rdata[29]", "u_phy*.sts_rdata[30]", "u_phy*.sts_rdata[31]",
]
to     = ["u_bus_cross.src_response"]
reason = "the partition ties sts_rdata[31:20] to 0, so its timing view gives those bits no clock"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_phy*.scan_in"]
modes  = ["func", "mbist"]
reason = "scan data of the partitions' chains, selected by no scan flop while scan_en is 0; mode shift times it"
