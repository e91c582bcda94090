include = ["signoff/parsley_uba.limits.toml", "signoff/parsley_uba.power.toml"]
design = "design.json"

# test mode at the ports, which the top-level testbench holds low
[[extra_bench]]
top = "parsley_uba_capture_tb"
files = ["tb/parsley_uba_capture_tb.sv"]
plusargs = ["+test=capture"]

# the build folder and the layout stage judged: final, or an earlier one
# with -D stage=NAME
[vars]
flow = "build/flow"
stage = "final"

[files]
synth = "$flow/synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/final.gds"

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

# hand-off views, committed in views/ and rebuilt by make handoff
[[rebuilt]]
committed = "views/*.lef"
built = "$flow/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "$flow/handoff/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "$flow/handoff/*.sdc"

[[rebuilt]]
committed = "views/*.txt"
built = "$flow/handoff/*.txt"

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

# inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["desc_data[31]", "desc_data[62]", "desc_data[63]"]
reason = "reserved descriptor bits, which the interface ignores"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]"]
reason = "stream word bits [31:28], which the interface ignores"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock"]
reason = "AHB-Lite attributes that the slave ignores, as the interface states"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "only word accesses are supported, so the byte address bits are not used, and the slave treats SEQ as NONSEQ and BUSY as IDLE"

[[allow]]
what = "unread_input"
names = ["hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every writable register field and the preamble store words lie in bits [15:0]"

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
scheme = "static"
from = ["scan_en"]
reason = "case analysis holds scan_en in every mode that is searched; in a capture it falls once and each clock controller takes it through a two-flop synchronizer, which the controller pulse simulation covers"

# four-phase levels: buffer full and held, retire request and acknowledge, bridge request, acknowledge and busy, slot ready and release
[[crossing]]
scheme = "synchroniser"
from = ["retire_ack", "retire_req", "u_ahb.g_ready_sync[*].u_ready_sync.d", "u_cap.g_buffer[*].u_held_sync.d", "u_cap.g_buffer[*].u_writer.full", "u_cfg_bridge.acknowledge", "u_cfg_bridge.far_busy", "u_cfg_bridge.request", "u_cmp.g_release_sync[*].u_sync.d", "u_reg_bridge.acknowledge", "u_reg_bridge.far_busy", "u_reg_bridge.request"]
reason = "each level of a four-phase handshake enters a two-flop synchronizer in the receiving domain"

# data held from request to acknowledge
[[crossing]]
scheme = "qualified"
from = ["retire_record", "u_cap.u_queue.retire_power"]
to = ["u_cmp.u_report.retire_held"]
reason = "the retired descriptor's record is held while retire_req is high and taken after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["buf_record", "u_cap.g_buffer[*].u_writer.power"]
to = ["u_cmp.modulation", "u_cmp.record", "u_cmp.u_sequencer.p_addr"]
reason = "the burst record is held while buf_full is high and copied after the synchronized full level"

[[crossing]]
scheme = "qualified"
from = ["reg_f_wdata", "reg_f_write", "reg_f_addr"]
reason = "the register bridge holds address, data and direction from request to acknowledge; the compute side takes them after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["cfg_f_wdata", "cfg_f_write", "cfg_f_addr"]
reason = "the configuration bridge holds address, data and direction from request to acknowledge; the capture side takes them after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.far_rdata", "u_cfg_bridge.far_rdata"]
reason = "the far half holds the read data while its acknowledge is high; the host half takes it after the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["test_occ_en*"]
reason = "the capture enables are set before a pattern and held through it"
