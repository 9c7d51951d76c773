# ----------------------------------------------------------------
# srm_chip_common.toml  Sign-off settings shared by every release
# ----------------------------------------------------------------
# Modes, macros, crossings, corners and the scan and pin timing that
# follow the implementation. srm_chip.toml (release 1.0),
# srm_chip_eco.toml (release 1.1, the ECO on 1.0's layout) and
# srm_chip12.toml (release 2.0) include it.

# Every tool gets three times its default time-out. At this size a
# mutant's equivalence proof took about a minute, so the default left
# one equivalent mutant undecided in one run of eight.
patience = 3

# ----------------------------------------------------------------
# Modes
# ----------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/srm_chip_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/srm_chip_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/srm_chip_mbist.sdc"]

# ----------------------------------------------------------------
# Macros
# ----------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["spi_sck", "spi_cs_n", "spi_mosi"]
reason = "SPI is sampled with core_clk and is asynchronous to it"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "chip reset, asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_spi_regs.control", "u_core.u_spi_regs.dp_reset_q"]
modes  = ["func", "mbist"]
reason = "soft reset bits of the core domain, each released into the telecom, modem and core domains through their own reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_add_fifo.wr_gray", "u_core.u_add_fifo.rd_gray",
          "u_core.u_drop_fifo.wr_gray", "u_core.u_drop_fifo.rd_gray",
          "u_core.u_tx_fifo.wr_gray", "u_core.u_tx_fifo.rd_gray",
          "u_core.u_rx_fifo.wr_gray", "u_core.u_rx_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, each taken into the other end's domain by two flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_mdm_tx.prof_toggle_q"]
reason = "toggle that the modem transmitter raises when it latches a frame's profile, taken into the core domain by two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_add_fifo.storage", "u_core.u_drop_fifo.storage",
          "u_core.u_tx_fifo.storage", "u_core.u_rx_fifo.storage"]
reason = "FIFO words, read only at addresses that the synchronized write pointer shows written"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_mdm_tx.prof_word_q"]
to     = ["u_core.u_mapper.captured"]
reason = "latched profile word, held until the next frame and taken by the mapper only after the synchronized toggle changes"

# ----------------------------------------------------------------
# Corners: the pads' own Liberty beside the kit's cells
# ----------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------
# Scan and test logic that the layout adds
# ----------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = []
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow; the functional mode holds scan_en low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches between scan chain segments on different clocks"

# ----------------------------------------------------------------
# Pin timing
# ----------------------------------------------------------------

[[timing.offset]]
name   = ["u_core.u_mdm_tx.tx_data*", "u_core.u_mdm_tx.tx_sof*"]
reason = "the modem transmit registers have their own short branch of the mdm_clk tree, clocked ahead of the FIFO flops, to meet the 13 ns output budget (plan, section 6)"

[[timing.macro_pin]]
name   = ["u_pad_*/pad"]
reason = "the board's 10 pF load lies above the output pads' Liberty capacitance limit but within their delay tables"

# ----------------------------------------------------------------
# Platform views
# ----------------------------------------------------------------

# The kit's views with the pads and bond pads, which the layout's DEF
# names and which a run on the routed DEF does not load by itself
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
