include = "signoff/tka.limits.toml"
design = "design.json"

[files]
synth = "build/tka/synth.v"
def = "build/spare_trial/tka/final.def"
gds = "build/spare_trial/tka/final.gds"

# A metal-only change keeps every cell of the released layout in its place,
# fill included, and its logic, clock tree and pins. Only the signal layers
# from V1 to M7 may differ, so the supply layers and their vias are kept.
[frozen]
start = "build/tka/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the trial edit only connects a spare buffer placed in the released layout into one register input, on the signal layers"

[[mode]]
name = "func"
sdc = ["constraints/tka_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tka_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# only func is listed, because test_mode bypasses the reset synchronizer and shift, with every scan enable held high, is not searched
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_stage*"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and clears both flip-flops of the core reset synchronizer, which release after two clk edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ctrl_enable*"]
to = ["u_enable_sync.stage1_q*"]
reason = "CTRL.ENABLE is a level that reaches the core through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.shards*", "u_regs.step*", "u_regs.vec_base_*"]
to = ["u_qload.copy_*"]
reason = "the configuration can change only while ENABLE is low, or in the hclk edge in which an AHB reset clears it with ENABLE; the core copies it only while the synchronized enable is high and puts the copy in force only after that enable has stayed high four more cycles, so a copy that may have caught a change is dropped"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_xfer.src_req*"]
to = ["u_status_xfer.u_req_sync.stage1_q*"]
reason = "the status request is a four-phase level into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_status_xfer.src_*_held*"]
reason = "the request fields are held from before the request rises until the acknowledge returns, and are read only behind the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_qload.config_taken*", "u_enable_sync.stage2_q*", "u_ingress.err_*", "u_insert.err_*", "u_qload.err_*", "u_rerank.err_*"]
to = ["u_status_sync.stage1_q*"]
reason = "the copy-taken status, the synchronized enable and the sticky error flags are levels, each through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.u_stage2"]
to = ["u_core_reset_seen.stage1_q*"]
reason = "the core reset is seen on hclk through a two-flop synchronizer, so that the status transfer can abandon a request"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_xfer.dst_ack*"]
to = ["u_status_xfer.u_ack_sync.stage1_q*"]
reason = "the status acknowledge is a four-phase level into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_status_xfer.dst_word_held*"]
to = ["u_status_xfer.src_rdata*"]
reason = "the status word is held from before the acknowledge rises, and is taken only behind the synchronized acknowledge"

[power]
workload = "test=workload"

# the insertion rate of the specification while the re-rank reads survivor
# IDs, from the cases at the end of the workload run
[[goal]]
figure = "bench_cycles_per_insert_one_leaf"
max = 2.02

[[goal]]
figure = "bench_cycles_per_insert_two_leaves"
max = 2.02

[[goal]]
figure = "bench_cycles_per_insert_fill_in_step"
max = 2.02

[[goal]]
figure = "bench_cycles_per_insert_five_slots_one_leaf"
max = 2.02

[[goal]]
figure = "bench_cycles_per_insert_five_slots_in_step"
max = 2.02

# ports that the interface fixes
[[allow]]
what = "constant_output"
names = ["ahb_hresp", "axi_arid", "axi_arlen", "axi_arsize", "axi_arburst", "axi_arlock", "axi_arcache", "axi_arprot", "res_data[63]"]
reason = "the slave always answers OKAY, and every vector read has the same ID, length, size, burst, lock, cache and protection values; result bit 63 is zero by the record format"

[[allow]]
what = "constant_output"
names = ["bnd_data[22]", "bnd_data[23]", "bnd_data[24]", "bnd_data[25]", "bnd_data[26]", "bnd_data[27]", "bnd_data[28]", "bnd_data[29]", "bnd_data[30]", "bnd_data[31]", "bnd_data[32]", "bnd_data[33]", "bnd_data[34]", "bnd_data[35]", "bnd_data[36]", "bnd_data[37]", "bnd_data[38]", "bnd_data[39]", "bnd_data[40]", "bnd_data[41]", "bnd_data[42]", "bnd_data[43]", "bnd_data[44]", "bnd_data[45]", "bnd_data[46]", "bnd_data[47]", "bnd_data[48]", "bnd_data[49]", "bnd_data[50]", "bnd_data[51]", "bnd_data[52]", "bnd_data[53]", "bnd_data[54]", "bnd_data[55]", "bnd_data[56]", "bnd_data[57]", "bnd_data[58]", "bnd_data[59]", "bnd_data[60]", "bnd_data[61]", "bnd_data[62]", "bnd_data[63]"]
reason = "bound message bits 63:22 are zero by the message format"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "registers are whole words at word addresses, every access is taken as 32 bits, and SEQ and NONSEQ are treated alike"

[[allow]]
what = "unread_input"
names = ["axi_rid", "axi_rlast", "axi_rresp[0]"]
reason = "reads are issued with one ID and fixed length, so data returns in order and the controller counts the four beats itself; only rresp[1] marks an error"

[[allow]]
what = "unread_input"
names = ["cand_data[62]", "cand_data[63]", "cand_data[126]", "cand_data[127]", "cand_data[190]", "cand_data[191]", "cand_data[254]", "cand_data[255]"]
reason = "bits 63:62 of each candidate record are zero by the record format and ignored"
