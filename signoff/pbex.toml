# ============================================================================
# pbex.toml : sign-off configuration of revision A
# ============================================================================
include = "signoff/pbex.limits.toml"
design  = "design.json"

# Both clocks come from one PLL with aligned rising edges
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/pbex/synth/pbex.v"
def   = "build/pbex/final/pbex.def"
gds   = "build/pbex/final/pbex.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/pbex_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pbex_shift.sdc"]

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
reason = "each reset is asserted asynchronously and released through the two flops of its reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n", "s_axi_aresetn"]
modes  = ["shift"]
reason = "in shift mode the tester drives both resets as timed inputs and scan_mode bypasses the synchronizers"

# Decks: the kit's main rules, as at a release of a design over 10,000 cells
[decks]
extra_rules = false
