# ----------------------------------------------------------------
# srm_chip_ports.sdc  Board drive, loads and port budgets of srm_chip
# ----------------------------------------------------------------
# Read by each mode file after its clocks and case analysis. Every
# budget counts from the clock edge at its pad.

# ================================================================
# Board
# ================================================================
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
# The SPI host's own line, specified at 8 pF
set_load 8.0 [get_ports spi_miso]
set_max_fanout 8 [current_design]

# ================================================================
# Port groups
# ================================================================
set add_inputs    [get_ports {add_data[*] add_j0}]
set drop_outputs  [get_ports {drop_data[*] drop_j0}]
set modem_inputs  [get_ports {mdm_tx_en mdm_rx_en mdm_rx_data[*] mdm_profile[*]}]
set modem_outputs [get_ports {mdm_tx_sof mdm_tx_data[*]}]
set async_inputs  [get_ports {spi_sck spi_cs_n spi_mosi rst_n}]
set async_outputs [get_ports {spi_miso irq}]

if {$sdc_mode ne "shift"} {

    # ============================================================
    # Telecom add and drop buses
    # ============================================================
    set_input_delay  -clock tel_clk  -max 5.1  $add_inputs
    set_input_delay  -clock tel_clk  -min 0.0  $add_inputs
    set_output_delay -clock drop_clk -max 5.8  $drop_outputs
    set_output_delay -clock drop_clk -min 0.0  $drop_outputs

    # ============================================================
    # Modem transmit and receive
    # ============================================================
    set_input_delay  -clock mdm_clk -max 13.0 $modem_inputs
    set_input_delay  -clock mdm_clk -min 2.0  $modem_inputs
    set_output_delay -clock mdm_clk -max 13.0 $modem_outputs
    set_output_delay -clock mdm_clk -min 0.0  $modem_outputs

} else {

    # ============================================================
    # Scan inputs and outputs
    # ============================================================
    # Chain k enters on mdm_rx_data[k] and leaves on mdm_tx_data[k],
    # with 40% of the tester period on each side.
    set scan_inputs  [get_ports {mdm_rx_data[*]}]
    set scan_outputs [get_ports {mdm_tx_data[*]}]
    set_input_delay  -clock mdm_clk -max 20.0 $scan_inputs
    set_input_delay  -clock mdm_clk -min 0.0  $scan_inputs
    set_output_delay -clock mdm_clk -max 20.0 $scan_outputs
    set_output_delay -clock mdm_clk -min 0.0  $scan_outputs

    # The other bus pins carry no data while the chains shift, as the
    # tester holds them, so they are bound like the asynchronous pins
    # below.
    set idle_inputs  [get_ports {add_data[*] add_j0 mdm_tx_en mdm_rx_en mdm_profile[*]}]
    set idle_outputs [get_ports {drop_data[*] drop_j0 mdm_tx_sof}]
    lappend async_inputs  {*}$idle_inputs
    lappend async_outputs {*}$idle_outputs
}

# ================================================================
# SPI, interrupt and reset
# ================================================================
# The delays name core_clk only so that every port has one; the bounds
# below replace them.
set_input_delay  -clock core_clk 0.0 $async_inputs
set_output_delay -clock core_clk 0.0 $async_outputs

# The SPI pins are sampled by two-flop synchronizers in the core domain,
# since the master's clock is unrelated to core_clk. rst_n is asserted
# asynchronously and released through a reset synchronizer in each
# domain. Each keeps an 8 ns bound from its pad and no hold check.
set_max_delay 8.0 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# spi_miso and irq are read by a host on its own clock, so they are bound
# like the inputs and have no hold check.
set_max_delay 8.0 -ignore_clock_latency -to $async_outputs
set_false_path -hold -to $async_outputs
