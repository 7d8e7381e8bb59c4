# ============================================================================
# pbex_revf.toml : sign-off configuration of revision F
# ============================================================================
include = "signoff/pbex_revf.limits.toml"
design  = "build/pbex_revf/source/design.json"

# Both clocks come from one PLL with aligned rising edges
related_clocks = [["core_clk", "axi_clk"]]

# F's RTL, in the copy that make patches, and its own layout
[files]
synth = "build/pbex_revf/synth/pbex.v"
def   = "build/pbex_revf/final/pbex.def"
gds   = "build/pbex_revf/final/pbex.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Modes, with F's periods and the hold uncertainty and maximum transition of
# revisions B to F. The constraints read the periods from the environment.
[[mode]]
name = "func"
sdc  = ["constraints/pbex_func.sdc"]
vars = { HOLD_UNCERTAINTY = "0.06", MAX_TRANSITION = "1.0", CORE_PERIOD = "7.4404", AXI_PERIOD = "14.8808" }

[[mode]]
name = "shift"
sdc  = ["constraints/pbex_shift.sdc"]
vars = { HOLD_UNCERTAINTY = "0.06", MAX_TRANSITION = "1.0" }

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"

# Resets: asserted without a clock, released through reset_sync
[[crossing]]
scheme = "reset"
from   = ["rst_n", "s_axi_aresetn"]
modes  = ["func"]
reason = "each reset is asserted asynchronously, released through the two flops of its reset_sync, and reaches data logic of either clock only through the two flops of its level_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n", "s_axi_aresetn"]
modes  = ["shift"]
reason = "in shift mode the tester drives both resets as timed inputs and scan_mode bypasses the synchronizers"

# AXI4-Lite fields that the register map leaves unused
[[allow]]
what   = "unread_input"
names  = [
  "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
  "s_axi_wstrb[2]", "s_axi_wstrb[3]", "s_axi_wdata[5]", "s_axi_wdata[6]",
  "s_axi_wdata[7]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]",
  "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]",
  "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]",
  "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]",
  "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]",
  "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"
]
reason = "address bits 1 to 0 select bytes within a word and are ignored, and the write data and strobes of bits that no register holds are not stored"

[[allow]]
what   = "constant_output"
names  = [
  "s_axi_bresp", "s_axi_rresp", "s_axi_rdata[16]", "s_axi_rdata[17]",
  "s_axi_rdata[18]", "s_axi_rdata[19]", "s_axi_rdata[20]", "s_axi_rdata[21]",
  "s_axi_rdata[22]", "s_axi_rdata[23]", "s_axi_rdata[24]", "s_axi_rdata[25]",
  "s_axi_rdata[26]", "s_axi_rdata[27]", "s_axi_rdata[28]", "s_axi_rdata[29]",
  "s_axi_rdata[30]", "s_axi_rdata[31]"
]
reason = "every response is OKAY and no register has bits above 15"

# Decks: the kit's main rules, as at a release of a design over 10,000 cells
[decks]
extra_rules = false

# Revision D's own targets, which F keeps. Recovery slack and spares are
# measured by the project's own scripts, which read them here.
[vars]
recovery_slack_min_ns = "2.0"
spare_cells_min_pct   = "0.9"
spare_places_min      = "24"

# Utilization in D's die: D's target of 62% within 1.5 points, which F's
# cap of 690,000 um2 of standard cells (62.7%) keeps
[[goal]]
figure = "utilisation_pct"
min    = 60.5
max    = 63.5
