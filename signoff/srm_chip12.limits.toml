# srm_chip, twelve containers: limits from the Burgee-SRM specification (slow corner 1.08 V 125 C, hold also at fast)

kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000                        # ceiling: twice the planned 31,000 instances at twelve containers

[limits]
ir_drop_pct = 1.6                    # 2% at 1.25 x peak power, judged here at 1.0 x the workload

[power]
mode   = "func"
corner = "slow_1p08V_125C"

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"      # TopMetal2 carries supply only

[decks]
density = true                       # the chip is filled

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc   = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc   = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"

[timing]
max_delay_ns = 8.0                   # crossings and asynchronous inputs, under one core period

# Functional and MBIST modes: setup uncertainty 3% of each period, hold 50 ps

[[timing.clock]]
name           = "core_clk"
modes          = ["func", "mbist"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "tel_clk"
modes          = ["func", "mbist"]
period_ns      = 12.86
uncertainty_ns = [0.05, 0.386]

[[timing.clock]]
name           = "drop_clk"
modes          = ["func", "mbist"]
period_ns      = 12.86
uncertainty_ns = [0.05, 0.386]

[[timing.clock]]
name           = "mdm_clk"
modes          = ["func", "mbist"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift: every clock pin at 20 MHz

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

# Board loads: the specification's 10 pF on the modem pins and, as a
# board rule, on the telecom buses and irq. spi_miso drives the SPI host's
# own line, specified at 8 pF: the kit's tri-state pads are characterized
# to 10 pF at the pad, whose own pin adds 0.35 pF.

[[timing.port]]
name    = "spi_miso"
load_ff = 8000

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10000

# Modem, system-synchronous on mdm_clk

[[timing.port]]
name      = "mdm_tx_*"
modes     = ["func", "mbist"]
input_ns  = [2.0, 13.0]
output_ns = [0.0, 13.0]
against   = "pin"

[[timing.port]]
name     = "mdm_rx_*"
modes    = ["func", "mbist"]
input_ns = [2.0, 13.0]
against  = "pin"

[[timing.port]]
name     = "mdm_profile*"
modes    = ["func", "mbist"]
input_ns = [2.0, 13.0]
against  = "pin"

# Telecom bus, forwarded clock in (add) and out (drop)

[[timing.port]]
name     = "add_data*"
modes    = ["func", "mbist"]
input_ns = [0.0, 5.1]
against  = "pin"

[[timing.port]]
name     = "add_j0"
modes    = ["func", "mbist"]
input_ns = [0.0, 5.1]
against  = "pin"

[[timing.port]]
name      = "drop_data*"
modes     = ["func", "mbist"]
output_ns = [0.0, 5.8]
against   = "pin"

[[timing.port]]
name      = "drop_j0"
modes     = ["func", "mbist"]
output_ns = [0.0, 5.8]
against   = "pin"

# Scan shift: chains enter on the modem receive data pads and leave on the transmit data pads

[[timing.port]]
name      = "mdm_rx_data*"
modes     = ["shift"]
input_pct = [0.0, 40.0]
against   = "pin"

[[timing.port]]
name       = "mdm_tx_data*"
modes      = ["shift"]
output_pct = [0.0, 40.0]
against    = "pin"

# Throughput of the sustained workload, per carried container

[[goal]]
figure = "bench_containers"
min    = 12
max    = 12

[[goal]]
figure = "container_payload_mbps"
value  = "bench_payload_mbps / bench_containers"
min    = 48.93                        # half a byte a frame below 48.96; a justification in the window moves one byte

# Outline, from release 2.0's RTL freeze: a square die of 2,399 um. At
# twelve containers the core at 52% starting utilization sets it, 1,678.5
# um for 788,763 um2 of standard cells and 676,273 um2 of SRAM, larger
# than the 1,644 um core that the ring of 21 pads a side leaves

[[goal]]
figure = "die_area_um2"
max    = 5755201
