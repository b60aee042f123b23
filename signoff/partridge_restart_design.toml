# partridge release 2.2 (BIST restart), as configured for sign-off at both
# speed grades: release 2.1's settings with the patched RTL's synthesis as the
# synthesized netlist. The modes, the layout folder and the [frozen] table
# stand in each grade's own file.

# The design description of the grade, whose first clock sets the period at
# which the bench runs
design = "$design"

[files]
synth = "build/restart/synth/partridge.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# With a DEF, sign-off reads only the cells' LEF of the kit, so the pads and
# their bond pads are added here. The files are those of the kit.
[platform]
lef = [
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

# Pad views, beside the cells of each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAMs from the kit
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[timing.macro_pin]]
name = [
    "u_pad_hit_busy/pad",
    "u_pad_seed_clk/pad",
    "u_pad_seed_valid/pad",
    "u_pad_trigger_accept/pad",
    "u_pad_seed_data_*/pad",
    "u_pad_spi_miso/pad",
]
reason = "the board load of 5 pF is above the output pad's Liberty limit of 2.1 pF, but inside its delay tables, which reach 15 pF"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo_x.write_pointer_gray", "u_core.u_fifo_y.write_pointer_gray"]
reason = "FIFO write pointer in Gray code, two flops on the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo_x.read_pointer_gray", "u_core.u_fifo_y.read_pointer_gray"]
reason = "FIFO read pointer in Gray code, two flops on the link clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.toggle_q"]
reason = "SPI request toggle, two flops on the core clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.read_q", "u_core.u_spi.address_q", "u_core.u_spi.write_data_q"]
reason = "request held in the SPI domain and copied once its synchronized toggle has arrived"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.ack_toggle_q"]
reason = "SPI acknowledge toggle, two flops on the SPI clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.ack_read_data_q"]
reason = "read data held in the core domain and loaded only after the synchronized acknowledge has arrived"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.active_q"]
reason = "BIST-active level, two flops on the link clock"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func", "bist"]
reason = "the SPI registers are cleared by rst_n directly, which is released only while spi_cs_n is high, so spi_sclk is stopped"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "chip reset, asserted asynchronously and released through a reset synchronizer in the core and link domains"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode rst_n bypasses the reset synchronizers, and the tester changes it only with the test clock stopped, a period from any edge (specification, Modes)"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "mode pin, held by the board or the tester for the whole of a mode; the tester changes it only in reset with the clocks stopped"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func", "shift", "bist"]
reason = "held low by the board in func and bist, and high by the tester for the shift cycles; capture times it as a test input on core_clk"

# The supplies are fed from the VDD and VSS pins that the layout puts on the
# bond pads of the six pads of each rail, which sign-off takes as the sources
# of a chip with pads. power.sources is needed only if those pins move.

# Scan flops and chains are added by the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan is inserted after synthesis, and the netlist equals the RTL with the scan enable and test mode low"
