kind = "block"
kit = "asap7"
cells = 70000                      # twice the lane estimate

[limits]
ir_drop_pct = 0.5                  # lane share of the 2% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
sram2p_128x64 = 2.86               # 2.5 mW at 1.05 GHz, scaled to full rate at 1.2 GHz
sram2p_64x64 = 2.86

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833                  # 1.2 GHz speed grade
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]
