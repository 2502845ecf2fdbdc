# ------------------------------------------------------------------
# rxw.toml   Sign-off configuration of the rxw block
# ------------------------------------------------------------------

include = "signoff/rxw.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/rxw.v"
def   = "build/flow/finish/rxw.def"
gds   = "build/flow/finish/rxw.gds"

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

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "reset pins, asserted asynchronously and released through rxw_reset_sync"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "test_mode takes the reset pins past the synchronizers while shifting"
