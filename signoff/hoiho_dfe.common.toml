# hoiho_dfe sign-off settings shared by both grades, their closed layouts and ECOs

patience = 4

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and their chains stitched after the floorplan"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "raw resets enter through two-flop synchronizers in their own domains"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches between each chain's core-clock flops and its configuration-clock flops"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]"]
reason = "the widest register field is the 12-bit threshold, so the upper write-data bits are ignored, as the register map states"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.transfer_request", "u_coef_bcast.commit_pending", "u_coef_bcast.refresh_request", "u_coef_bcast.transfer_ack"]
reason = "handshake levels of the coefficient transfer and the commit status, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.committed_taps", "u_cfg_port.committed_thresholds"]
to = ["u_coef_bcast.shadow_taps", "u_coef_bcast.shadow_thresholds"]
reason = "the committed set is held stable while the transfer request is high, and the shadow loads only on the synchronized request's rise"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs feed only the scan chains, which begin at the tiles' scan inputs; scan_en holds every chain off in functional mode"
