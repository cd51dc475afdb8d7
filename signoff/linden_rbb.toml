# Sign-off of the flat chip linden_rbb
include = "signoff/linden_rbb.limits.toml"
design = "design.json"
patience = 4

# The whole flow from synthesis; the final database is the ECO stage's. synth
# is the RTL's own synthesis, which equiv compares the final netlist with.
[vars]
variant = "eco"

[files]
synth = "build/linden_rbb/results/ihp-sg13g2/linden_rbb/base/1_2_yosys.v"
odb = "build/linden_rbb/results/ihp-sg13g2/linden_rbb/$variant/6_final.odb"
gds = "build/linden_rbb/results/ihp-sg13g2/linden_rbb/$variant/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "8.333" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_NS = "8.333" }

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { CORE_PERIOD_NS = "8.333" }

# Corners, with the pad ring's Liberty at each
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# DRC with the kit's main rules, as the release bars take them at this size.
# The extra rules passed on release 1.1's GDS by hand (run 22), where their longest part took 1 h 14 min.
[decks]
extra_rules = false

# Memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Board load on the output pads
[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_frame_pulse/pad", "u_pad_mbist_done/pad", "u_pad_mbist_fail/pad",
        "u_pad_scan_out_0/pad", "u_pad_scan_out_1/pad", "u_pad_scan_out_2/pad", "u_pad_scan_out_3/pad"]
reason = "the specification's board loads (10 pF, 9.74 pF on spi_miso) lie above the 16 mA pads' Liberty max_capacitance; they are held to their delay tables, which reach 10 pF on the tri-state pad"

[[timing.port]]
name = ["spi_miso"]
load_ff = 9740

[[timing.port]]
name = ["frame_pulse", "irq", "mbist_done", "mbist_fail", "scan_out*"]
load_ff = 10000

# Scan and test ports, from the interface specification's port timing
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "mbist"]
input_ns = [5.0, 10.0]

# Shift: the tester drives scan_in, strobes scan_out and holds or masks the other pins
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = ["scan_out*", "spi_miso"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# Scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the four chains are stitched by location after global placement"

# Clock-domain crossings (the specification's 'Clock domain crossings')
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.frozen_sample", "u_core.u_capture.request_core", "u_core.u_fifo.read_binary[3]", "u_core.u_fifo.read_gray",
        "u_core.u_fifo.write_binary[3]", "u_core.u_fifo.write_gray", "u_core.u_host.u_register_access.answer_toggle",
        "u_core.u_host.u_register_file.frame_toggle", "u_core.u_host.u_register_file.irq_level",
        "u_core.u_host.u_spi_port.consumed_toggle", "u_core.u_host.u_spi_port.request_toggle"]
reason = "levels, toggles and Gray pointers that cross through two-flop synchronizers; the FIFO pointers' top bit is the same flop in binary and Gray"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clocks.u_core_reset.stage", "u_core.u_clocks.u_sample_por_reset.stage",
      "u_core.u_clocks.u_sample_reset.stage", "u_core.u_clocks.u_spi_reset.stage"]
reason = "rst_n asserts at once and is released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["spi_cs_n"]
to = ["u_core.u_host.u_register_access.u_chip_select_sync.stage"]
reason = "the core watches spi_cs_n through a synchronizer to enable the SPI port after reset"

[[crossing]]
scheme = "reset"
from = ["u_core.u_host.u_register_file.g_setting[0].value[2]"]
reason = "CONTROL.capture_reset asserts the sample domain's reset at once, so it acts with smp_clk stopped, and is released through the sample reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host.u_spi_port.request_write", "u_core.u_host.u_spi_port.request_data", "u_core.u_host.u_spi_port.request_address"]
reason = "command, address and write data held on the SPI side until the core, told by the synchronized request toggle, has taken them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host.u_register_access.answer_data"]
reason = "read data held by the core and loaded on the SPI side only once the synchronized read-valid toggle shows it"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo.entries"]
reason = "FIFO words, read only once the synchronized Gray write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_capture.held_count"]
reason = "the held pointer and count, loaded into the core once the synchronized frozen level rises; they do not change while it is high"

[[crossing]]
scheme = "other"
from = ["u_core.u_host.u_register_access.spi_enable"]
to = ["u_core.u_host.u_spi_port.accepted"]
reason = "spi_enable changes only while spi_cs_n is high, except when the host starts a transfer too soon after rst_n; it is sampled at a transfer's first edge and first used at its eighth, so such a transfer is ignored whole"

[[crossing]]
scheme = "other"
from = ["u_core.u_clocks.u_core_reset.stage[1]"]
reason = "the core's synchronized reset also resets the SPI shift logic; it is released during a transfer only after rst_n cut that transfer, which is then ignored whole because spi_enable is low at its first edge"

[[crossing]]
scheme = "static"
from = ["u_core.u_mbist.command_*"]
reason = "the MBIST command keeps its reset value outside MBIST; in MBIST the port-A collars run on the sample tree, which is then clk_core"

[[crossing]]
scheme = "static"
from = ["u_core.u_capture.u_bank*.u_collar_a.error"]
reason = "the port-A collars' error flags are held clear outside MBIST; in MBIST they run on clk_core like the sequencer that reads them"

[[crossing]]
scheme = "other"
modes = ["mbist"]
from = ["smp_i", "smp_q"]
reason = "in MBIST the sample domain runs on clk_core and is held in reset, so the sample pins reach only registers whose loads are in reset"

[[crossing]]
scheme = "other"
modes = ["mbist"]
from = ["u_core.u_host.u_event_output.irq", "u_core.u_host.u_event_output.frame_pulse"]
reason = "in MBIST the event registers run on clk_core; irq and frame_pulse are levels and pulses that the host takes against smp_clk, bounded in the mbist constraints"
