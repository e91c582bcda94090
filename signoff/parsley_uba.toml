include = "signoff/parsley_uba.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/detail.odb"

# modes, main mode first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# SRAMs from the kit
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# test port budgets: a quarter of the port's clock period on each side
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["s_axis_*", "desc_*", "bus_in*", "bus_out*", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock", "hready", "hwdata*", "hrdata*", "hreadyout", "hresp", "irq"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# scan, stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after placement"

# resets: synchronized in functional mode, driving the flops in test modes
[[crossing]]
scheme = "reset"
from = ["rst_cmp_n", "rst_cap_n", "hresetn"]
modes = ["func"]
reason = "each reset pin enters its own two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_cmp_n", "rst_cap_n", "hresetn"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers so that the tester drives every reset directly"

# test controls
[[crossing]]
scheme = "synchroniser"
from = ["scan_en"]
reason = "each clock controller synchronizes scan_en on its functional clock"

[[crossing]]
scheme = "static"
from = ["test_occ_en*"]
reason = "the capture enables are set before a pattern and held through it"
