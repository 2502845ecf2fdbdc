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
# Hand-off views
# ------------------------------------------------------------------

# The committed small views (make update-views) against those that
# make views has just built from this layout
[[rebuilt]]
committed = "views/base/rxw.lef"
built     = "build/flow/views/rxw.lef"

[[rebuilt]]
committed = "views/base/rxw_*.lib"
built     = "build/flow/views/rxw_*.lib"

[[rebuilt]]
committed = "views/base/rxw_*.sdc"
built     = "build/flow/views/rxw_*.sdc"

[[rebuilt]]
committed = "views/base/rxw_pin_order.txt"
built     = "build/flow/views/rxw_pin_order.txt"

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
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["fr_exp"]
reason = "the FFT return exponent is reserved for the final revision and ignored in the base"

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

# The register port's request and acknowledge levels each cross through
# a two-stage synchronizer; address, data, the write flag and the read
# data are held stable while the level that qualifies them crosses.
[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.request_level", "u_csr.acknowledge_level"]
reason = "four-phase handshake levels of the register port"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.request_address", "u_csr.request_data", "u_csr.request_write", "u_csr.read_data"]
reason = "held by the sending side until the synchronized level has been answered"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# The chip feeds the block through bumps over its M9 straps: each rail
# has one bump at every other strap, 43.2 um apart both ways, the two
# rails staggered by half that. A bump pad of about 16 um covers its
# strap over three points 6 um apart. Power and drop take the activity
# of the bench's sustained workload.
[power]
workload = "test=workload"
sources.VDD = [
    ["M9",    6.28,  15.60], ["M9",    6.28,  21.60], ["M9",    6.28,  27.60],
    ["M9",    6.28,  58.80], ["M9",    6.28,  64.80], ["M9",    6.28,  70.80],
    ["M9",    6.28, 102.00], ["M9",    6.28, 108.00], ["M9",    6.28, 114.00],
    ["M9",    6.28, 145.20], ["M9",    6.28, 151.20], ["M9",    6.28, 157.20],
    ["M9",    6.28, 188.40], ["M9",    6.28, 194.40], ["M9",    6.28, 200.40],
    ["M9",   49.48,  15.60], ["M9",   49.48,  21.60], ["M9",   49.48,  27.60],
    ["M9",   49.48,  58.80], ["M9",   49.48,  64.80], ["M9",   49.48,  70.80],
    ["M9",   49.48, 102.00], ["M9",   49.48, 108.00], ["M9",   49.48, 114.00],
    ["M9",   49.48, 145.20], ["M9",   49.48, 151.20], ["M9",   49.48, 157.20],
    ["M9",   49.48, 188.40], ["M9",   49.48, 194.40], ["M9",   49.48, 200.40],
    ["M9",   92.68,  15.60], ["M9",   92.68,  21.60], ["M9",   92.68,  27.60],
    ["M9",   92.68,  58.80], ["M9",   92.68,  64.80], ["M9",   92.68,  70.80],
    ["M9",   92.68, 102.00], ["M9",   92.68, 108.00], ["M9",   92.68, 114.00],
    ["M9",   92.68, 145.20], ["M9",   92.68, 151.20], ["M9",   92.68, 157.20],
    ["M9",   92.68, 188.40], ["M9",   92.68, 194.40], ["M9",   92.68, 200.40],
    ["M9",  135.88,  15.60], ["M9",  135.88,  21.60], ["M9",  135.88,  27.60],
    ["M9",  135.88,  58.80], ["M9",  135.88,  64.80], ["M9",  135.88,  70.80],
    ["M9",  135.88, 102.00], ["M9",  135.88, 108.00], ["M9",  135.88, 114.00],
    ["M9",  135.88, 145.20], ["M9",  135.88, 151.20], ["M9",  135.88, 157.20],
    ["M9",  135.88, 188.40], ["M9",  135.88, 194.40], ["M9",  135.88, 200.40],
    ["M9",  179.08,  15.60], ["M9",  179.08,  21.60], ["M9",  179.08,  27.60],
    ["M9",  179.08,  58.80], ["M9",  179.08,  64.80], ["M9",  179.08,  70.80],
    ["M9",  179.08, 102.00], ["M9",  179.08, 108.00], ["M9",  179.08, 114.00],
    ["M9",  179.08, 145.20], ["M9",  179.08, 151.20], ["M9",  179.08, 157.20],
    ["M9",  179.08, 188.40], ["M9",  179.08, 194.40], ["M9",  179.08, 200.40],
    ["M9",  222.28,  15.60], ["M9",  222.28,  21.60], ["M9",  222.28,  27.60],
    ["M9",  222.28,  58.80], ["M9",  222.28,  64.80], ["M9",  222.28,  70.80],
    ["M9",  222.28, 102.00], ["M9",  222.28, 108.00], ["M9",  222.28, 114.00],
    ["M9",  222.28, 145.20], ["M9",  222.28, 151.20], ["M9",  222.28, 157.20],
    ["M9",  222.28, 188.40], ["M9",  222.28, 194.40], ["M9",  222.28, 200.40],
    ["M9",  265.48,  15.60], ["M9",  265.48,  21.60], ["M9",  265.48,  27.60],
    ["M9",  265.48,  58.80], ["M9",  265.48,  64.80], ["M9",  265.48,  70.80],
    ["M9",  265.48, 102.00], ["M9",  265.48, 108.00], ["M9",  265.48, 114.00],
    ["M9",  265.48, 145.20], ["M9",  265.48, 151.20], ["M9",  265.48, 157.20],
    ["M9",  265.48, 188.40], ["M9",  265.48, 194.40], ["M9",  265.48, 200.40],
]
sources.VSS = [
    ["M9",   24.68,  37.20], ["M9",   24.68,  43.20], ["M9",   24.68,  49.20],
    ["M9",   24.68,  80.40], ["M9",   24.68,  86.40], ["M9",   24.68,  92.40],
    ["M9",   24.68, 123.60], ["M9",   24.68, 129.60], ["M9",   24.68, 135.60],
    ["M9",   24.68, 166.80], ["M9",   24.68, 172.80], ["M9",   24.68, 178.80],
    ["M9",   24.68, 210.00], ["M9",   24.68, 216.00], ["M9",   24.68, 222.00],
    ["M9",   67.88,  37.20], ["M9",   67.88,  43.20], ["M9",   67.88,  49.20],
    ["M9",   67.88,  80.40], ["M9",   67.88,  86.40], ["M9",   67.88,  92.40],
    ["M9",   67.88, 123.60], ["M9",   67.88, 129.60], ["M9",   67.88, 135.60],
    ["M9",   67.88, 166.80], ["M9",   67.88, 172.80], ["M9",   67.88, 178.80],
    ["M9",   67.88, 210.00], ["M9",   67.88, 216.00], ["M9",   67.88, 222.00],
    ["M9",  111.08,  37.20], ["M9",  111.08,  43.20], ["M9",  111.08,  49.20],
    ["M9",  111.08,  80.40], ["M9",  111.08,  86.40], ["M9",  111.08,  92.40],
    ["M9",  111.08, 123.60], ["M9",  111.08, 129.60], ["M9",  111.08, 135.60],
    ["M9",  111.08, 166.80], ["M9",  111.08, 172.80], ["M9",  111.08, 178.80],
    ["M9",  111.08, 210.00], ["M9",  111.08, 216.00], ["M9",  111.08, 222.00],
    ["M9",  154.28,  37.20], ["M9",  154.28,  43.20], ["M9",  154.28,  49.20],
    ["M9",  154.28,  80.40], ["M9",  154.28,  86.40], ["M9",  154.28,  92.40],
    ["M9",  154.28, 123.60], ["M9",  154.28, 129.60], ["M9",  154.28, 135.60],
    ["M9",  154.28, 166.80], ["M9",  154.28, 172.80], ["M9",  154.28, 178.80],
    ["M9",  154.28, 210.00], ["M9",  154.28, 216.00], ["M9",  154.28, 222.00],
    ["M9",  197.48,  37.20], ["M9",  197.48,  43.20], ["M9",  197.48,  49.20],
    ["M9",  197.48,  80.40], ["M9",  197.48,  86.40], ["M9",  197.48,  92.40],
    ["M9",  197.48, 123.60], ["M9",  197.48, 129.60], ["M9",  197.48, 135.60],
    ["M9",  197.48, 166.80], ["M9",  197.48, 172.80], ["M9",  197.48, 178.80],
    ["M9",  197.48, 210.00], ["M9",  197.48, 216.00], ["M9",  197.48, 222.00],
    ["M9",  240.68,  37.20], ["M9",  240.68,  43.20], ["M9",  240.68,  49.20],
    ["M9",  240.68,  80.40], ["M9",  240.68,  86.40], ["M9",  240.68,  92.40],
    ["M9",  240.68, 123.60], ["M9",  240.68, 129.60], ["M9",  240.68, 135.60],
    ["M9",  240.68, 166.80], ["M9",  240.68, 172.80], ["M9",  240.68, 178.80],
    ["M9",  240.68, 210.00], ["M9",  240.68, 216.00], ["M9",  240.68, 222.00],
    ["M9",  283.88,  37.20], ["M9",  283.88,  43.20], ["M9",  283.88,  49.20],
    ["M9",  283.88,  80.40], ["M9",  283.88,  86.40], ["M9",  283.88,  92.40],
    ["M9",  283.88, 123.60], ["M9",  283.88, 129.60], ["M9",  283.88, 135.60],
    ["M9",  283.88, 166.80], ["M9",  283.88, 172.80], ["M9",  283.88, 178.80],
    ["M9",  283.88, 210.00], ["M9",  283.88, 216.00], ["M9",  283.88, 222.00],
]
