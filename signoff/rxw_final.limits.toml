# ------------------------------------------------------------------
# rxw_final.limits.toml   Sign-off limits of the rxw final revision
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 160000                  # ceiling: twice the 80,000-cell estimate

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer        = "M7"         # M8 and M9 carry the chip grid
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 1.5, fakeram7_256x32 = 0.5 }

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.67817        # 1.47456 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0           # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

[[timing.port]]
name     = "fe_*"
modes    = ["func"]
input_ns = [0.0, 0.305]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name      = "fi_*"
modes     = ["func"]
output_ns = [0.0, 0.441]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name     = "fr_*"
modes    = ["func"]
input_ns = [0.0, 0.441]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name      = "ce_*"
modes     = ["func"]
output_ns = [0.0, 0.340]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "csr_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

[[goal]]
figure = "bench_ingress_per_cycle"      # samples accepted per lane per cycle
min    = 1.0

[[goal]]
figure = "bench_return_per_cycle"       # subcarriers delivered per lane per cycle
min    = 1.0

[[goal]]
figure = "bench_start_latency_cycles"   # last extension sample in to first windowed sample out
max    = 12

[[goal]]
figure = "die_area_um2"                 # outline frozen with the RTL: die 302.508 x 233.280 um
min    = 70569
max    = 70570
