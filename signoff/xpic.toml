# ------------------------------------------------------------------------------
# xpic.toml : sign-off configuration of the xpic block
# ------------------------------------------------------------------------------

include  = ["signoff/xpic.limits.toml", "signoff/xpic_macro_pins.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/synth/xpic.v"
def   = "build/flow/placed.def"

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# The kit's model prints every access; this one behaves alike without output.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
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
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after the floorplan; the RTL declares the scan ports with the outputs tied low"

# ------------------------------------------------------------------------------
# Generated views
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "signoff/xpic_macro_pins.toml"
built     = "build/flow/macro_pins.toml"
