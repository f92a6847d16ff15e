include = "signoff/tka.limits.toml"
design = "design.json"

[files]
synth = "build/tka/synth.v"
def = "build/tka/final.def"
gds = "build/tka/final.gds"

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
reason = "the configuration can change only while ENABLE and its synchronized copy are low, and the core copies it only while the synchronized enable is high"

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
