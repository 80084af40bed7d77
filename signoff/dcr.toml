# Cumberland-DCR sign-off
include = "signoff/dcr.limits.toml"
design = "design.json"
# Flat 62,000 cells and eight SRAMs: the tools need longer than their defaults
patience = 4

[files]
synth = "build/dcr/1_synth.v"
odb = "build/dcr/final.odb"
gds = "build/dcr/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dcr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcr_shift.sdc"]

# SRAMs
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones and the chains are stitched after placement, so scan_in and scan_out only reach logic in the layout"

# Register crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.req_level", "u_regs.ack_level"]
reason = "request and acknowledge levels of the four-phase handshake, each through a two-flop dcr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regport.hold_we", "u_regport.hold_addr", "u_regport.hold_wdata", "u_regs.hold_rdata"]
reason = "holding registers stay unchanged from before the level that qualifies them is raised until the other side has answered"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset port reaches only its own dcr_reset_sync, which asserts at once and releases after two edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync.sync_stage2", "u_rst_reg_sync.sync_stage2"]
reason = "each synchronized reset reaches the other domain as a level through a two-flop dcr_sync and never drives a reset pin there"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_reg_n"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronizers, so the tester drives every reset pin directly and holds the resets during shift"

# Unused port bits
[[allow]]
what = "unread_input"
names = ["reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register field lies above bit 24 (VOTE_RANGE maximum, bits 24:16), so these write-data bits are never stored"

# IR drop
# The feed points stand in for the chip's TopMetal2 straps (2.2 um every
# 75.6 um) where they cross the block's TopMetal1 straps. They are listed once
# the grid is built, with scripts/power_sources.py --write on the routed database.
[power]
mode = "func"
