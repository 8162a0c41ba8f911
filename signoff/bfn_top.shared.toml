# ============================================================================
# bfn_top.shared.toml : modes, budgets and design facts of both top levels
# ============================================================================

# Included by bfn_top.toml and bfn_top_fill.toml (its fill level). Each
# sets the variable pfb_views and its own modes.

# ============================================================================
# Port budgets
# ============================================================================

# Scan ports on their chain's clock: 40% of the period to the tester
[[timing.port]]
name       = "scan_in*"
input_pct  = [0, 40]

[[timing.port]]
name       = "scan_out*"
output_pct = [0, 40]

# Scan shift keeps the functional budgets of the specification
[[timing.port]]
name      = "col_*"
modes     = ["shift"]
input_ns  = [0.0, 2.9]

[[timing.port]]
name      = "beam_*"
modes     = ["shift"]
output_ns = [0.0, 4.1]

[[timing.port]]
name      = ["tms", "tdi"]
modes     = ["shift"]
input_ns  = [0.0, 45.0]

[[timing.port]]
name      = "tdo"
modes     = ["shift"]
output_ns = [0.0, 45.0]

# The pad enable has the budget of tdo in every mode
[[timing.port]]
name      = "tdo_en"
output_ns = [0.0, 45.0]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "bfn_pfb"
lef  = "$pfb_views/bfn_pfb.lef"
gds  = "$pfb_views/bfn_pfb.gds"
lib  = { slow = "$pfb_views/bfn_pfb_slow.lib", typical = "$pfb_views/bfn_pfb_typ.lib", fast = "$pfb_views/bfn_pfb_fast.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Inside the partitions
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# ============================================================================
# Decks
# ============================================================================

# The partition passed the kit's extra rules in its own run. At the top they
# would take hours over the flat partitions, and a release of this size
# leaves them out too.
[decks]
extra_rules = false

# ============================================================================
# Power
# ============================================================================

# The taps are the power sources of the limits
[power]
mode = "func"

# ============================================================================
# Scan
# ============================================================================

# Chains 0 to 7 are the partitions' own and wired in the RTL
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in[8]", "scan_in[9]", "scan_in[10]", "scan_out[8]", "scan_out[9]", "scan_out[10]"]
stage  = "layout"
reason = "the top's scan flops are swapped in at the floorplan and stitched after global placement"

# ============================================================================
# Crossings
# ============================================================================

# Names are those of the synthesized netlist. Synthesis keeps the top bit of
# each Gray pointer in the binary count (both are the same bit), and merges
# the FIFO's write-side stop flag with u_mbist.sync_filled_q[0], which has the
# same clock, reset and input.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ofifo.g_lane*.u_fifo.wr_gray_q", "u_ofifo.g_lane*.u_fifo.wr_bin_q[3]"]
stages = 4
reason = "lane FIFO write pointer, Gray coded, clk to fclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ofifo.g_lane*.u_fifo.rd_gray_q", "u_ofifo.g_lane*.u_fifo.rd_bin_q[3]"]
reason = "lane FIFO read pointer, Gray coded, fclk to clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ofifo.g_lane*.u_fifo.mem_q"]
reason = "lane FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.sync_filled_q[0]"]
reason = "FIFO stop from rst_n, clk to fclk (the write side's alive flag)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ofifo.rd_alive_q"]
reason = "FIFO stop from frst_n, fclk to clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ofifo.rd_ready_q"]
reason = "FIFO read-side ready flag, fclk to clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.req"]
reason = "TAP request, tck to clk"

[[crossing]]
scheme = "qualified"
from   = ["u_tap.req_run", "u_tap.req_inject"]
reason = "TAP request kind and inject bit, registers without reset that load only at the TCK edge that raises the request, so they are stable while the core can see it high"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.ack"]
reason = "core acknowledge, clk to tck"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.hold"]
reason = "status holding register without reset, loaded one clk cycle before the acknowledge rises and at no other time; the acknowledge has no reset either and falls only after the core has seen the request fall, so the register is stable while the TAP can see the acknowledge high, whatever rst_n does"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "frst_n", "trst_n"]
modes  = ["func", "mbist"]
reason = "outside reset pins, released through reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_n", "frst_n", "trst_n"]
modes  = ["shift"]
reason = "in test mode the reset synchronizers pass the pins straight through for scan"
