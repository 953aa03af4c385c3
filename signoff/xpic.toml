# ------------------------------------------------------------------------------
# xpic.toml : sign-off configuration of the xpic block
# ------------------------------------------------------------------------------

include  = ["signoff/xpic.limits.toml", "signoff/xpic_macro_pins.toml", "signoff/xpic_power_sources.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/synth/xpic.v"
def   = "build/final/xpic.def"
gds   = "build/final/xpic.gds"

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# The kit's model prints every access; this one behaves alike without output.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/cts/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/xpic_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xpic_shift.sdc"]

# ------------------------------------------------------------------------------
# Functional ports in scan shift
# ------------------------------------------------------------------------------

# The tester drives and strobes the functional ports on the 25 MHz test clock
# during shift, with the functional budgets, so every port path stays timed.
[[timing.port]]
name     = "smp_*"
modes    = ["shift"]
input_ns = [0.0, 5.9]
driver   = "sky130_fd_sc_hd__buf_4"
load_ff  = 20

[[timing.port]]
name      = "desc_*"
modes     = ["shift"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "sym_*"
modes     = ["shift"]
input_ns  = [0.0, 4.7]
output_ns = [0.0, 4.7]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

# The resets are held inactive during shift; the tester drives them with the
# budget of its other inputs.
[[timing.port]]
name     = "rst_*"
modes    = ["shift"]
input_ns = [0.0, 16.0]
driver   = "sky130_fd_sc_hd__buf_4"
load_ff  = 20

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after the floorplan; the RTL declares the scan ports with the outputs tied low"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches (dlxtn) that the scan stitch puts where a chain changes clock domain; transparent in the low phase, they pass a bit half a cycle later"

[[allow]]
what   = "unread_input"
names  = ["apb_addr[0]", "apb_addr[1]"]
reason = "the registers are 32-bit words; the interface specification has the byte-offset bits ignored"

[[allow]]
what   = "unread_input"
names  = ["apb_enable"]
reason = "an access starts on apb_sel with apb_enable low and holds until apb_ready, so the access phase adds nothing (interface specification, section 5)"

[[allow]]
what   = "unread_input"
names  = ["desc_h_data[52]", "desc_h_data[53]", "desc_h_data[54]", "desc_h_data[55]", "desc_h_data[56]", "desc_h_data[57]",
          "desc_h_data[58]", "desc_h_data[59]", "desc_h_data[60]", "desc_h_data[61]", "desc_h_data[62]", "desc_h_data[63]",
          "desc_v_data[52]", "desc_v_data[53]", "desc_v_data[54]", "desc_v_data[55]", "desc_v_data[56]", "desc_v_data[57]",
          "desc_v_data[58]", "desc_v_data[59]", "desc_v_data[60]", "desc_v_data[61]", "desc_v_data[62]", "desc_v_data[63]"]
reason = "reserved bits 63:52 of the burst descriptor (interface specification)"

# ------------------------------------------------------------------------------
# Generated views
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "signoff/xpic_macro_pins.toml"
built     = "build/flow/macro_pins.toml"

[[rebuilt]]
committed = "signoff/xpic_power_sources.toml"
built     = "build/flow/power_sources.toml"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The static drop is judged at the slow corner, as the specification states;
# the grid is fed at both ends of every met5 strap (signoff/xpic_power_sources.toml).
[power]
corner = "ss_100C_1v60"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.u_bus.request_toggle", "u_apb.u_regs.ack_toggle", "u_capture.accept_q",
          "u_capture.u_accept_sync.stage2_q", "u_capture.u_fifo_h.read_gray_q",
          "u_capture.u_fifo_h.write_gray_q", "u_capture.u_fifo_v.read_gray_q",
          "u_capture.u_fifo_v.write_gray_q"]
reason = "APB request and acknowledge toggles, the capture enable handshake and the sample FIFOs' Gray pointers, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clocks.u_rst_apb.stage2_q", "u_clocks.u_rst_core.stage2_q", "u_clocks.u_rst_smp.stage2_q"]
reason = "a domain's synchronized reset tells the other domains that it is running, through a two-stage synchronizer in each"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_smp_n", "rst_apb_n"]
modes  = ["func"]
reason = "asynchronous resets, asserted at once and released through a two-stage reset synchronizer in their own domain"

[[crossing]]
scheme = "qualified"
from   = ["u_capture.u_fifo_h.storage_q", "u_capture.u_fifo_v.storage_q"]
reason = "sample FIFO words, read only below the synchronized write pointer, so a word is stable for two clk_smp cycles before clk_core takes it"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_bus.request_word", "u_apb.u_bus.request_wdata", "u_apb.u_bus.request_write"]
reason = "APB request fields, held from the request toggle until its acknowledge returns; clk_core takes them on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_regs.response_data"]
reason = "read data, held from the acknowledge toggle until the next request; pclk takes it on the synchronized acknowledge"
