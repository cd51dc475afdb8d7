# Sign-off of the flat chip linden_rbb
include = "signoff/linden_rbb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/linden_rbb/results/ihp-sg13g2/linden_rbb/base/1_2_yosys.v"
odb = "build/linden_rbb/results/ihp-sg13g2/linden_rbb/base/6_final.odb"
gds = "build/linden_rbb/results/ihp-sg13g2/linden_rbb/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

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
reason = "the specification's 10 pF board load lies above the 16 mA pads' Liberty max_capacitance; they are held to their delay tables, which reach 10 pF"

[[timing.port]]
name = ["frame_pulse", "irq", "spi_miso", "mbist_done", "mbist_fail", "scan_out*"]
load_ff = 10000

# Scan and test ports, from the interface specification's port timing
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "mbist"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = ["rst_n", "mbist_en", "scan_in*", "smp_clk", "smp_i*", "smp_q*", "spi_sck", "spi_cs_n", "spi_mosi"]
modes = ["shift"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = ["frame_pulse", "irq", "spi_miso", "mbist_done", "mbist_fail", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# Scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the four chains are stitched by location after global placement"
