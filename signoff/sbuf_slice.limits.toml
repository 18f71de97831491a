kind = "block"
kit = "asap7"
cells = 48000                  # twice the estimate of 24,000

[timing]
max_delay_ns = 0.888

# core clock, 1.125 GHz in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.025]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[limits]
ir_drop_pct = 1.0              # the slice's part of 3% per rail, with 2% at the top

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 6.0
fakeregfile_64x64 = 3.0
fakeram7_256x32 = 2.0
