# ------------------------------------------------------------------------------
# synth.tcl : synthesis of the block at the slow corner
# ------------------------------------------------------------------------------

lassign $argv out_dir sdc cell_lib memory_lib tech_lef cell_lef memory_lef
set sources [lrange $argv 7 end]

set_thread_count 4

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

read_liberty $cell_lib
read_liberty $memory_lib
read_lef $tech_lef $cell_lef $memory_lef

# Probe and low-power cells are barred as in the kit's flow. Gates without a
# test enable are barred too, so that every inferred clock gate is a sdlclkp.
set_dont_use {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dlclkp_*
}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_2

# Sign-off times with 5% OCV, and the planned tree loses about 0.3 ns between
# registers. Without these figures the netlist was built just fast enough for
# ideal clocks: at commit 8085c09 a window's 32-bit read counter came out as a
# ripple of and3_1 cells and missed by 2.9 ns after the routed repair. The
# skew is a share of the clock latency set below (0.075 of 3.9 ns).
set_layout_estimate -figures {derate 0.05 skew 0.075}

# Only clk_core is gated. The clk_smp and pclk trees are built from their
# ports alone, so a gate there drives its registers with no tree: at commit
# cefe051 synthesis gated the sample FIFOs and the APB request registers
# (63 gates it had left out before), and sign-off read 4.7 ns of clock slew
# behind them.
set_clock_gating -except {u_capture.u_fifo_h.* u_capture.u_fifo_v.* u_apb.u_bus.*}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_rtl -top xpic {*}$sources
read_sdc -read_dir constraints -read_dir /opt/signoff $sdc

# The port budgets count from the registers' mean clock arrival, but
# synthesis gave the registers its own tree of about 3.9 ns and the ports
# none, so every port path read 3.9 ns short. The clock was then taken as
# missed by 10% on the path to sym_v_valid, and register paths were built
# for that reach (runs/r63_clock_stage_repair.rst). A latency of the planned
# tree's insertion puts ports and registers on one footing.
set_clock_latency 3.9 [get_clocks {clk_core clk_smp pclk}]

# The stages and hints guide the equivalence proof and leave the netlist as it
# is, byte for byte. At the high effort the netlist at N = 4 meets the clock
# by the layout estimate with 0.04 ns to spare, where the default effort
# missed it by 0.21 ns, for the same area; it takes about five minutes.
synthesize -effort high -stages $out_dir/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_netlist $out_dir/xpic.v
write_hints $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks > $out_dir/paths.rpt
