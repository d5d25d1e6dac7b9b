# clk_cfg is clk_core divided by two outside the block, with rising edges on those of clk_core
related_clocks = [["clk_cfg", "clk_core"]]

[[mode]]
name = "func"
sdc = ["constraints/clocks_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clocks_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/clocks_capture.sdc"]

# run-time copies of the kit's abstracts with an antenna gate area on each input pin, made by the flow
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/ror_top/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/ror_top/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views limit these pins to 0.04 ns of slew, which no kit cell meets on a net of that length, so they are held to the 1.5 ns limit of the constraints"

# reset states: a raw reset port through two flops with no clear, in another domain or in its own
[[crossing]]
scheme = "synchroniser"
from = ["rst_smp_n", "rst_core_n", "rst_cfg_n"]
to = ["u_smp_peer_sync.*", "u_core_peer_sync.*", "u_cfg_smp_sync.*", "u_core_cfg_sync.*", "u_core_own_sync.*", "u_cfg_own_sync.*"]
reason = "reset state of a domain, which changes only on the edges of the clock that samples it, for the synchronous clears of the flops that another domain reads, as the specification's clocks and resets section states"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the domain's own two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_core_n", "rst_cfg_n"]
modes = ["shift", "capture"]
reason = "the test controller holds the resets inactive in shift and capture, and the reset synchronizers are on no scan chain"

# four-phase handshakes of each channel: request and acknowledge through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["g_chan*.u_chan.u_xfer_*.req", "g_chan*.u_chan.u_xfer_*.ack"]
reason = "request and acknowledge of the dump, write and switch crossings"

[[crossing]]
scheme = "qualified"
from = ["g_chan*.u_chan.u_xfer_dump.data*", "g_chan*.u_chan.u_xfer_write.held_*"]
reason = "data held by the sending end until acknowledged, taken on the synchronized request"

# Capture trigger. Once the chains are stitched the search holds scan_en at 0, so the entry is taken
# on its reason, and the clock controller simulation covers the trigger.
[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["capture"]
reason = "scan_en falls with scan_clk low and starts the two functional pulses through each controller's two-flop synchronizer, and it holds the test enables of the clock gates and scan flops steady while the pulses run"

# In capture the clk_cfg registers run on scan_clk against the clk_core pulses. The test controller gives
# the scan_clk capture edge at least 100 ns from the pulses, and the constraints bound these paths.
[[crossing]]
scheme = "other"
from = ["u_axi_regs.*"]
modes = ["capture"]
reason = "clk_cfg registers on scan_clk in capture, whose edge comes at least 100 ns from the clk_core pulses"

[[crossing]]
scheme = "other"
from = ["u_chan_bus.*", "u_model_eval.*", "u_recorder.*", "u_core_own_sync.*"]
to = ["u_axi_regs.*", "u_core_to_cfg.*"]
modes = ["capture"]
reason = "clk_core registers read by the clk_cfg registers, which run on scan_clk in capture at least 100 ns from the clk_core pulses"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "addresses are word aligned and bits 1:0 are ignored, as the interface description states"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement, and the RTL holds the scan ports with the outputs tied low"
