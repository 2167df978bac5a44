include = ["signoff/okabena_flr.limits.toml", "signoff/okabena_flr.power.toml"]
design = "design.json"

# A flat block of about 108,000 cells (synthesis, NUM_VF = 32; placed and routed about
# 140,000) with 18 SRAMs: every tool gets three times its time-out.
patience = 3

[files]
synth = "build/synth/okabena_flr.v"
odb = "build/final/okabena_flr.odb"
gds = "build/final/okabena_flr.gds"

# MACROS
[[macro]]
name = "flr_pll"
lef = "views/flr_pll.lef"
lib = { slow = "views/flr_pll_ss.lib", typical = "views/flr_pll_tt.lib", fast = "views/flr_pll_ff.lib" }
model = ["models/flr_pll.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x128"

# The PLL views are generated; the copies in views/ must equal a fresh run of the generator.
[[rebuilt]]
committed = "views/flr_pll*"
built = "build/pll/flr_pll*"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan flops, chains and their ports come in after synthesis.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted on the placed database; scan_in and scan_out are unused ports in the RTL"

# CONSTANT OUTPUTS
# Function numbers are 8 bits on every port (doc/interface.rst); with NUM_VF = 32
# there are 36 functions, so bits 7:6 of the two output function fields are 0.
[[allow]]
what = "constant_output"
names = ["iso_done_function[6]", "iso_done_function[7]", "iso_release_function[6]", "iso_release_function[7]"]
reason = "function numbers are 8 bits on every port; at NUM_VF = 32 (36 functions) bits 7:6 of iso_done_function and iso_release_function are always 0"

# CROSSINGS
# Test mode first: the reset synchronizers pass rst_n straight through and the chains shift on test_clk.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan shift the reset synchronizers are bypassed and the tester holds rst_n steady while the chains shift"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin; each domain (core, ring, and ref_clk) releases it through its own reset synchronizer; the ref_clk one reaches the PLL control flops only through the ref_clk flop u_clkrst.ref_reset_retimed; it also clears the PLL reset synchronizer"

# PLL lock is synchronized into both domains. Lock low, or the ring's copy of lock
# still low, clears the core lock and reset chains at once (CLKOUT stops while unlocked).
[[crossing]]
scheme = "synchroniser"
from = ["u_pll.LOCK"]
gated_by = ["u_pll.LOCK", "u_clkrst.u_lock_ring.data_out"]
reason = "PLL lock into the core domain (reset release) and the ring domain (STATUS.PLL_LOCK)"

[[crossing]]
scheme = "reset"
from = ["u_pll.LOCK", "u_clkrst.u_lock_ring.data_out"]
modes = ["func"]
reason = "lock low clears the core lock and reset synchronizers asynchronously; the clear releases once the ring domain has seen lock"

# PLL_CTRL into ref_clk (u_clkrst), from where u_pll/RST and FBDIV are ref_clk
# flop outputs: the reset bit through a two-flop synchronizer, the divider into
# a register loaded only while the synchronized reset and RST are 1.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_regs.pll_reset*"]
reason = "PLL_CTRL[0] into u_clkrst.u_pll_reset_sync on ref_clk, cleared by rst_n; u_pll/RST follows its output one ref_clk edge later"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_regs.pll_divider*"]
reason = "PLL_CTRL[13:8] into u_clkrst.pll_divider, loaded only at a ref_clk edge before which u_clkrst.u_pll_reset_sync's output and RST read 1, u_clkrst.ref_reset_retimed reads 0 and test_mode is 0; the ring divider changes only on a write made while PLL_CTRL[0] reads 1, at the latest at the ring edge that clears it, so it is stable for one ref_clk period before the last load"

# Configuration (ring to core) and status (core to ring): request and acknowledge
# through two-flop synchronizers, data held until the acknowledge returns.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_cfg_transfer.request*", "u_ring.u_cfg_transfer.acknowledge*", "u_ring.u_cfg_transfer.config_wanted*",
        "u_ring.u_status.request*", "u_ring.u_status.acknowledge*"]
reason = "request/acknowledge of the configuration transfer and the status snapshot"

# Scan outputs: the last flop of each ring-domain chain drives its scan_out
# port, which func.sdc times against core_clk like every test output.
[[crossing]]
scheme = "other"
from = ["u_ring.*"]
to = ["scan_out*"]
reason = "the last flop of each ring-domain scan chain drives its scan_out port; only the tester reads scan_out, in shift, where every chain runs on test_clk; in func nothing reads it. The tree stage stitches the chains again, so the last flop is any ring-domain flop (run r8: u_ring.u_status.ur_sent[24])"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_cfg_transfer.held*", "u_ring.u_status.held*"]
reason = "held data, loaded on the far side only when the synchronized request arrives"

# POWER
# Feed points: the bump map in signoff/okabena_flr.power.toml, generated by flow/bumps.tcl
# from the floorplan (doc/floorplan.rst derives its pitch).
[power]
mode = "func"
