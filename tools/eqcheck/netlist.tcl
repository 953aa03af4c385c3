# ------------------------------------------------------------------------------
# netlist.tcl : Verilog netlist of a layout database
# ------------------------------------------------------------------------------

set kit $::env(PDK_ROOT)/sky130A/libs.ref

read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

read_db $::env(EQ_DB)

write_verilog $::env(EQ_OUT)
