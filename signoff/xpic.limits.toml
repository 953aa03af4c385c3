# ------------------------------------------------------------------------------
# xpic.limits.toml : XPIC sign-off limits from the specification
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"
cells = 176000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 9.4

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 9.4118
uncertainty_ns = [0.05, 0.283]

[[timing.clock]]
name           = "clk_smp"
modes          = ["func"]
period_ns      = 13.0209
uncertainty_ns = [0.05, 0.391]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name     = "smp_*"
modes    = ["func"]
input_ns = [0.0, 5.9]
driver   = "sky130_fd_sc_hd__buf_4"
load_ff  = 20

[[timing.port]]
name      = "desc_*"
modes     = ["func"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "sym_*"
modes     = ["func"]
input_ns  = [0.0, 4.7]
output_ns = [0.0, 4.7]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name    = "*"
modes   = ["func", "shift"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# ------------------------------------------------------------------------------
# Layout and power
# ------------------------------------------------------------------------------

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# ------------------------------------------------------------------------------
# Sustained rate: one 512-symbol burst pair per 25,600/N clk_core cycles
# ------------------------------------------------------------------------------

[[goal]]
figure = "pair_cycles_times_lanes"
value  = "bench_pair_cycles * bench_lanes"
max    = 25600

# ------------------------------------------------------------------------------
# Outline, frozen with the RTL: 2,585.2 um x 2,585.2 um
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 6683260
