# ------------------------------------------------------------------
# rxw_trial.toml   Sign-off of the metal-only ECO trial
# ------------------------------------------------------------------

# The trial applies a changed RTL to a copy of the final revision's
# released layout by the metal-only ECO stage. Its own figures are not
# recorded; it is judged by its frozen base layers, its equivalence to
# the resynthesized changed RTL, and its timing, routing and decks.

include = "signoff/rxw_final.limits.toml"
name    = "rxw_trial"
design  = "eco/trial/design.json"

# The trial's build folder. A case of the stage is judged in its own
# with -D eco=FOLDER.
[vars]
eco = "build/eco/trial"

[files]
synth = "$eco/synth/rxw.v"
def   = "$eco/finish/rxw.def"
gds   = "$eco/finish/rxw.gds"

# ------------------------------------------------------------------
# Frozen from the released layout
# ------------------------------------------------------------------

# A metal-only change keeps every cell, spare and fill in its place and
# the chip's interface as released. M8 and M9 with their vias carry the
# chip grid and stay as they are.
[frozen]
start  = "$eco/released/rxw.def"
keep   = ["base_layers", "pins", "pin_order", "ports", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a change after the base layers are fixed may alter only the metal layers"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rxw_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxw_shift.sdc"]

# ------------------------------------------------------------------
# Ports beside the specification's
# ------------------------------------------------------------------

# Clocks, resets and test controls come from the same drivers as the
# data ports. Scan ports carry 30% of their clock's period outside.

[[timing.port]]
name   = "*_clk"
modes  = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "*_rst_n"
modes  = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "scan_en"
modes    = ["func"]
input_ns = [0.0, 0.2]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "test_mode"
modes    = ["func"]
input_ns = [0.0, 0.2]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.2]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.2]
load_ff   = 5.0

# Shift runs every port at 100 MHz; the functional budgets stay as the
# least outside delays.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.305]
output_ns = [0.0, 0.340]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flip-flops become scan flip-flops after the floorplan and the chains are stitched after placement"

