# ============================================================================
# percale_cfr_compact.toml    Sign-off configuration of the compact derivative
# ============================================================================

# The derivative lays out the change's function in full on a smaller
# outline. Its sources are the frozen ones with the patches of eco/mute
# applied to a copy, and its limits and feed points are its own.
include  = ["signoff/percale_cfr_compact.limits.toml", "signoff/percale_cfr_compact.power.toml"]
name     = "percale_cfr_compact"
design   = "build/eco_mute/src/design.json"
patience = 4

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

# An earlier stage or a trial folder can stand in while working:
# -D stage=5_place, -D results=build/trial
[vars]
results = "build/percale_cfr_compact"
stage   = "6_final"

[files]
synth = "build/eco_mute/synth/results/sky130hd/percale_cfr/base/1_2_yosys.v"
odb   = "$results/$stage.odb"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/percale_cfr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/percale_cfr_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's model prints every access; this one has the same pins and cycles.
# The LEF is the flow's copy with antenna gate areas on the inputs, which the
# kit's abstract leaves out.
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["sim/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef   = "build/platform/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["sim/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef   = "build/platform/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The SRAM views allow 0.04 ns of transition on the address and mask pins,
# which no cell of the kit drives at the slow corner. The constraints hold
# them to the design-wide 0.5 ns instead.
[[timing.macro_pin]]
name   = ["*u_ram/addr0*", "*u_ram/addr1*", "*u_ram/wmask0*"]
reason = "SRAM characterized to 0.04 ns only; held to the SDC's 0.5 ns"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement"

# ----------------------------------------------------------------------------
# Port budgets that the locked limits leave to the implementation
# ----------------------------------------------------------------------------

# Scan ports have 40% of their chain clock's period outside the block.
[[timing.port]]
name     = "scan_in*"
input_pct = [0.0, 40.0]

[[timing.port]]
name       = "scan_out*"
output_pct = [0.0, 40.0]

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name     = "car_*"
modes    = ["shift"]
input_ns = [0.0, 5.4]

[[timing.port]]
name      = "dac_*"
modes     = ["shift"]
output_ns = [0.0, 6.0]

[[timing.port]]
name     = "ring_in_*"
modes    = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 16.0]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Each raw reset asserts at once and is released through two flip-flops of
# its own domain. Test mode bypasses the synchronizers, so the entries hold
# for the functional mode only.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.release1", "u_reset.release2"]
modes  = ["func"]
reason = "rst_n released through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.release1", "u_ring_reset.release2"]
modes  = ["func"]
reason = "ring_rst_n released through the ring_clk reset synchronizer"

# Each domain sees the other's synchronized reset through a two-stage
# synchronizer of its own.
[[crossing]]
scheme = "reset"
from   = ["u_reset.release2", "u_ring_reset.release2"]
modes  = ["func"]
reason = "synchronized reset of one domain into a synchronizer of the other"

# Request and acknowledge of the ring handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.acknowledge", "u_ring.request"]
reason = "four-phase handshake levels, each held until the other side answers"

# Request fields are held from before the request rises until the
# acknowledge is seen, and the response fields from before the acknowledge
# rises until the request falls.
[[crossing]]
scheme = "qualified"
from   = ["u_ring.request_write", "u_ring.request_addr", "u_ring.request_wdata"]
reason = "request fields, taken once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.response_refused", "u_regs.response_rdata"]
reason = "response fields, taken once the synchronized acknowledge is seen"
