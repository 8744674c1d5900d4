include = ["signoff/maupin_tr.limits.toml", "signoff/maupin_tr_bumps.toml"]
design = "design.json"
patience = 4

[vars]
tile_views = "build/tr_tile/abstract"
tile_gds = "build/tr_tile/6_final.gds"

[files]
synth = "build/maupin_tr/1_synth.v"
odb = "build/maupin_tr/6_final.odb"
gds = "build/maupin_tr/6_final.gds"

[[macro]]
name = "tr_tile"
lef = "$tile_views/tr_tile.lef"
gds = "$tile_gds"
lib = { slow = "$tile_views/tr_tile_SS.lib", typical = "$tile_views/tr_tile_TT.lib", fast = "$tile_views/tr_tile_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/maupin_tr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/maupin_tr_shift.sdc"]

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.425]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the compute reset asserts asynchronously at the two flops of the synchronizer u_reset_sync, which release it, and reaches every copy of the compute reset through the synchronizer's capture register"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request_reg"]
to = ["u_reg_block.u_request_sync.stage_1_reg"]
reason = "four-phase request from the AHB-Lite slave, cleared by the compute reset ahead of its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.acknowledge_reg"]
to = ["u_ahb_slave.u_acknowledge_sync.stage_1_reg"]
reason = "acknowledge of the register block, from a compute flop of its own"

[[crossing]]
scheme = "synchroniser"
from = ["compute_reset_n_reg"]
to = ["u_ahb_slave.u_compute_reset_sync.stage_1_reg"]
reason = "compute reset flag, so that the slave answers ERROR while the compute domain is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_address*_reg", "u_ahb_slave.request_write_reg", "u_ahb_slave.request_data*_reg"]
reason = "held address, direction and write data, stable while the request is high and read only once the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.read_data*_reg"]
reason = "held read word, loaded before the acknowledge rises and taken into HRDATA only once the acknowledge has passed its synchronizer"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan and chains 16 and 17 are stitched after global placement, while chains 0 to 15 run through the tiles"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst*", "ahb_hprot*", "ahb_hmastlock"]
reason = "AHB-Lite inputs that a word-only slave without protection or locking has no use for: the two low address bits (every register is a 32-bit word and HSIZE refuses a sub-word access), HTRANS[0] (SEQ and NONSEQ are alike to a slave that answers each transfer alone, IDLE and BUSY alike), the burst type, the protection bits and the lock"

# The tile port ECO (flow/top/eco_ports.tcl) works on the routed database of the shift-mode hold stage: it may only
# resize cells and add buffers, and leaves the ports, the clock tree, the pins and the outline as they were.
[frozen]
start = "build/maupin_tr/5_4_shift_hold.odb"
keep = ["ports", "logic", "clock_tree", "pins", "outline"]
reason = "the tile port ECO changes only the data paths at the tile ports"
