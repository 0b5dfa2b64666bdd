# ============================================================================
# lifou_smc.toml   sign-off configuration of the flat block
# ============================================================================

include = ["signoff/lifou_smc.limits.toml", "signoff/lifou_smc.sources.toml"]
design = "design.json"

# ============================================================================
# Views
# ============================================================================

[files]
synth = "build/synth/lifou_smc.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# The layout reads a copy of the SRAM abstract with a gate area on each input
# pin, so that antenna repair protects the nets into the macros.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["signoff/sram_model.v"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Timing
# ============================================================================

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns, its own table range, which no cell of the kit can drive. The layout holds them to 0.5 ns, the view's default limit, through its run-time copy of the view, and the SDC holds them to its data limit of 1.5 ns"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains into scan_in and scan_out, which the RTL ties low"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_*_fifo.wr_gray", "u_*_fifo.rd_gray"]
reason = "FIFO pointers in Gray code, so one bit changes at a step, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_*_reset.u_request_sync.second_stage", "u_*_fifo.wr_ack_q", "u_*_fifo.rd_ack_q"]
reason = "far reset requests and their acknowledges, levels that the handshake holds until they are seen, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pixin.drop_seen"]
reason = "drop flag of the pixel port, a level held until a FIFO entry carries the drops, at least one pix_clk cycle and so longer than a core_clk period, into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_*_fifo.store"]
reason = "FIFO words, read only while the synchronized write pointer shows them written and held until the read pointer passes them"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "pix_rst_n", "mem_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, asserted at once and released through the reset synchronizer of their own domain"
