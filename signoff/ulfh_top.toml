include = "signoff/ulfh_top.limits.toml"
design = "design.json"

[files]
synth = "build/ulfh_top/1_synth.v"
def = "build/ulfh_top/final.def"
gds = "build/ulfh_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ulfh_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulfh_top.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ulfh_top.mbist.sdc"]

# PORT BUDGETS
# The scan ports are idle in mission mode and keep a quarter of the core period outside,
# as the lanes' chain ends stand far from their pins on the north edge.
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# CLOCK AND RESET CROSSINGS
# clk_core and clk_reg have no phase relation. Single bits cross through two-stage
# synchronizers, words through handshakes that hold them, and each reset is released by
# a synchronizer in its own domain.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset.u_core_sync.u_stage1", "u_reset.u_core_sync.u_stage2", "u_reset.u_core_up_sync.u_stage1", "u_reset.u_core_up_sync.u_stage2"]
reason = "the core reset's synchronizer, and the flag that tells clk_reg that the core is in reset"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reset.u_reg_sync.u_stage1", "u_reset.u_reg_sync.u_stage2"]
reason = "the register reset's synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset.release_delay[1]", "u_reset.u_core_sync.u_stage2"]
to = ["u_reset.u_core_up_sync.u_stage1", "u_reset.u_core_up_sync.u_stage2"]
reason = "the core reset, asserted asynchronously, clears the clk_reg flag's synchronizer, which releases it on clk_reg"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_slice_table.u_ram.mode", "u_ingress.u_slice_table.u_ram.write_request", "u_ingress.u_slice_table.u_ram.write_done", "u_regs.u_bridge.bridge_ack", "u_regs.u_port.bridge_req"]
gated_by = ["u_ingress.u_reset_stage.staged_n[6]"]
reason = "the slice table's MBIST mode and write toggle handshake, and the register bridge's request and acknowledge, each through its own two-stage synchronizer; the acknowledge's synchronizer clears with the ingress's staged core reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.bridge_addr", "u_regs.u_port.bridge_wdata", "u_regs.u_port.bridge_we"]
to = ["u_regs.u_bridge.access_addr", "u_regs.u_bridge.access_wdata", "u_regs.u_bridge.access_we"]
reason = "held on clk_reg from the request until the acknowledge; the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_bridge.bridge_rdata"]
to = ["u_regs.u_port.rdata_hold"]
reason = "held on clk_core with the acknowledge; the register port takes it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_slice_table.u_ram.held_address", "u_ingress.u_slice_table.u_ram.held_data"]
to = ["u_ingress.u_slice_table.u_ram.u_macro.waddr_in", "u_ingress.u_slice_table.u_ram.u_macro.wdata_in"]
reason = "the MBIST engine's write, held on clk_core from its toggle until the acknowledge; the slice table's write port takes it with the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func", "mbist"]
reason = "the asynchronous assertion of a reset, through its synchronizer's clear and through the ready and valid gates of the ports; every register it reaches this way is being reset synchronously at that moment, so a value caught during the assertion is overwritten before the release, which is synchronous"

# In shift, test_mode bypasses the reset synchronizers and scan_en is free, so the crossing
# search (which takes scan_en as 0, as in capture) follows each reset port straight to its
# registers.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "under scan test, test_mode bypasses the reset synchronizers and the tester drives both resets on the edges of its own clocks, as it drives scan_en, within the budget that the shift constraints give every tester input; the shift slack check times them so, setup and hold and recovery and removal, and they are asynchronous only in mission mode"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["cp_tdata[16]", "cp_tdata[17]", "cp_tdata[18]", "cp_tdata[19]", "cp_tkeep[0]", "cp_tkeep[2]", "cp_tkeep[3]", "cp_tkeep[4]", "cp_tkeep[5]", "cp_tkeep[6]", "cp_tkeep[7]"]
reason = "bits 16 to 19 of a beat carry only fields that the parser does not check (MAC address, the eCPRI flags, filterIndex and sectionId), and the length of a message's tail is read from byte 1 of cp_tkeep alone"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

# The lane as a hardened block, by the views of its routed database.
[[macro]]
name = "ulfh_lane"
lef = "build/ulfh_lane/ulfh_lane.lef"
gds = "build/ulfh_lane/final.gds"
lib = { slow = "build/ulfh_lane/ulfh_lane_SS.lib", typical = "build/ulfh_lane/ulfh_lane_TT.lib", fast = "build/ulfh_lane/ulfh_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops, stitches the top's 21 chains and joins the lanes' chains to their ports"

# MEMORY FAULTS
# One stuck data bit in each memory kind of the top, which MBIST must report in
# BIST_FAIL in test=regs.
[[fault]]
patch = "tests/faults/stuck_regfile_128x64.patch"
fails = "bench:run/test=regs"

[[fault]]
patch = "tests/faults/stuck_regfile_64x64.patch"
fails = "bench:run/test=regs"

# The 256x128 model serves the lanes and the sequence memory alike, so BIST_FAIL shows the
# sequence memory's bits 30 and 31 beside the lanes'.
[[fault]]
patch = "tests/faults/stuck_ram_256x128.patch"
fails = "bench:run/test=regs"

# SUPPLY POINTS
# The source lines below are generated from the bump array by flow/power_sources.py
# (make power-sources); make check-power-sources holds them to the grid.
[power]
sources.VDD = [["M9", 19.580, 20.500], ["M9", 19.580, 22.000], ["M9", 19.580, 23.500], ["M9", 19.580, 25.000], ["M9", 19.580, 26.500], ["M9", 19.580, 28.000], ["M9", 19.580, 29.500], ["M9", 24.580, 19.000], ["M9", 24.580, 20.500], ["M9", 24.580, 22.000], ["M9", 24.580, 23.500], ["M9", 24.580, 25.000], ["M9", 24.580, 26.500], ["M9", 24.580, 28.000], ["M9", 24.580, 29.500], ["M9", 24.580, 31.000], ["M9", 29.580, 20.500], ["M9", 29.580, 22.000], ["M9", 29.580, 23.500], ["M9", 29.580, 25.000], ["M9", 29.580, 26.500], ["M9", 29.580, 28.000], ["M9", 29.580, 29.500], ["M9", 19.580, 120.500], ["M9", 19.580, 122.000], ["M9", 19.580, 123.500], ["M9", 19.580, 125.000], ["M9", 19.580, 126.500], ["M9", 19.580, 128.000], ["M9", 19.580, 129.500], ["M9", 24.580, 119.000], ["M9", 24.580, 120.500], ["M9", 24.580, 122.000], ["M9", 24.580, 123.500], ["M9", 24.580, 125.000], ["M9", 24.580, 126.500], ["M9", 24.580, 128.000], ["M9", 24.580, 129.500], ["M9", 24.580, 131.000], ["M9", 29.580, 120.500], ["M9", 29.580, 122.000], ["M9", 29.580, 123.500], ["M9", 29.580, 125.000], ["M9", 29.580, 126.500], ["M9", 29.580, 128.000], ["M9", 29.580, 129.500], ["M9", 19.580, 220.500], ["M9", 19.580, 222.000], ["M9", 19.580, 223.500], ["M9", 19.580, 225.000], ["M9", 19.580, 226.500], ["M9", 19.580, 228.000], ["M9", 19.580, 229.500], ["M9", 24.580, 219.000], ["M9", 24.580, 220.500], ["M9", 24.580, 222.000], ["M9", 24.580, 223.500], ["M9", 24.580, 225.000], ["M9", 24.580, 226.500], ["M9", 24.580, 228.000], ["M9", 24.580, 229.500], ["M9", 24.580, 231.000], ["M9", 29.580, 220.500], ["M9", 29.580, 222.000], ["M9", 29.580, 223.500], ["M9", 29.580, 225.000], ["M9", 29.580, 226.500], ["M9", 29.580, 228.000], ["M9", 29.580, 229.500], ["M9", 69.580, 70.500], ["M9", 69.580, 72.000], ["M9", 69.580, 73.500], ["M9", 69.580, 75.000], ["M9", 69.580, 76.500], ["M9", 69.580, 78.000], ["M9", 69.580, 79.500], ["M9", 74.580, 69.000], ["M9", 74.580, 70.500], ["M9", 74.580, 72.000], ["M9", 74.580, 73.500], ["M9", 74.580, 75.000], ["M9", 74.580, 76.500], ["M9", 74.580, 78.000], ["M9", 74.580, 79.500], ["M9", 74.580, 81.000], ["M9", 79.580, 70.500], ["M9", 79.580, 72.000], ["M9", 79.580, 73.500], ["M9", 79.580, 75.000], ["M9", 79.580, 76.500], ["M9", 79.580, 78.000], ["M9", 79.580, 79.500], ["M9", 69.580, 170.500], ["M9", 69.580, 172.000], ["M9", 69.580, 173.500], ["M9", 69.580, 175.000], ["M9", 69.580, 176.500], ["M9", 69.580, 178.000], ["M9", 69.580, 179.500], ["M9", 74.580, 169.000], ["M9", 74.580, 170.500], ["M9", 74.580, 172.000], ["M9", 74.580, 173.500], ["M9", 74.580, 175.000], ["M9", 74.580, 176.500], ["M9", 74.580, 178.000], ["M9", 74.580, 179.500], ["M9", 74.580, 181.000], ["M9", 79.580, 170.500], ["M9", 79.580, 172.000], ["M9", 79.580, 173.500], ["M9", 79.580, 175.000], ["M9", 79.580, 176.500], ["M9", 79.580, 178.000], ["M9", 79.580, 179.500], ["M9", 119.580, 20.500], ["M9", 119.580, 22.000], ["M9", 119.580, 23.500], ["M9", 119.580, 25.000], ["M9", 119.580, 26.500], ["M9", 119.580, 28.000], ["M9", 119.580, 29.500], ["M9", 124.580, 19.000], ["M9", 124.580, 20.500], ["M9", 124.580, 22.000], ["M9", 124.580, 23.500], ["M9", 124.580, 25.000], ["M9", 124.580, 26.500], ["M9", 124.580, 28.000], ["M9", 124.580, 29.500], ["M9", 124.580, 31.000], ["M9", 129.580, 20.500], ["M9", 129.580, 22.000], ["M9", 129.580, 23.500], ["M9", 129.580, 25.000], ["M9", 129.580, 26.500], ["M9", 129.580, 28.000], ["M9", 129.580, 29.500], ["M9", 119.580, 120.500], ["M9", 119.580, 122.000], ["M9", 119.580, 123.500], ["M9", 119.580, 125.000], ["M9", 119.580, 126.500], ["M9", 119.580, 128.000], ["M9", 119.580, 129.500], ["M9", 124.580, 119.000], ["M9", 124.580, 120.500], ["M9", 124.580, 122.000], ["M9", 124.580, 123.500], ["M9", 124.580, 125.000], ["M9", 124.580, 126.500], ["M9", 124.580, 128.000], ["M9", 124.580, 129.500], ["M9", 124.580, 131.000], ["M9", 129.580, 120.500], ["M9", 129.580, 122.000], ["M9", 129.580, 123.500], ["M9", 129.580, 125.000], ["M9", 129.580, 126.500], ["M9", 129.580, 128.000], ["M9", 129.580, 129.500], ["M9", 119.580, 220.500], ["M9", 119.580, 222.000], ["M9", 119.580, 223.500], ["M9", 119.580, 225.000], ["M9", 119.580, 226.500], ["M9", 119.580, 228.000], ["M9", 119.580, 229.500], ["M9", 124.580, 219.000], ["M9", 124.580, 220.500], ["M9", 124.580, 222.000], ["M9", 124.580, 223.500], ["M9", 124.580, 225.000], ["M9", 124.580, 226.500], ["M9", 124.580, 228.000], ["M9", 124.580, 229.500], ["M9", 124.580, 231.000], ["M9", 129.580, 220.500], ["M9", 129.580, 222.000], ["M9", 129.580, 223.500], ["M9", 129.580, 225.000], ["M9", 129.580, 226.500], ["M9", 129.580, 228.000], ["M9", 129.580, 229.500], ["M9", 169.580, 70.500], ["M9", 169.580, 72.000], ["M9", 169.580, 73.500], ["M9", 169.580, 75.000], ["M9", 169.580, 76.500], ["M9", 169.580, 78.000], ["M9", 169.580, 79.500], ["M9", 174.580, 69.000], ["M9", 174.580, 70.500], ["M9", 174.580, 72.000], ["M9", 174.580, 73.500], ["M9", 174.580, 75.000], ["M9", 174.580, 76.500], ["M9", 174.580, 78.000], ["M9", 174.580, 79.500], ["M9", 174.580, 81.000], ["M9", 179.580, 70.500], ["M9", 179.580, 72.000], ["M9", 179.580, 73.500], ["M9", 179.580, 75.000], ["M9", 179.580, 76.500], ["M9", 179.580, 78.000], ["M9", 179.580, 79.500], ["M9", 169.580, 170.500], ["M9", 169.580, 172.000], ["M9", 169.580, 173.500], ["M9", 169.580, 175.000], ["M9", 169.580, 176.500], ["M9", 169.580, 178.000], ["M9", 169.580, 179.500], ["M9", 174.580, 169.000], ["M9", 174.580, 170.500], ["M9", 174.580, 172.000], ["M9", 174.580, 173.500], ["M9", 174.580, 175.000], ["M9", 174.580, 176.500], ["M9", 174.580, 178.000], ["M9", 174.580, 179.500], ["M9", 174.580, 181.000], ["M9", 179.580, 170.500], ["M9", 179.580, 172.000], ["M9", 179.580, 173.500], ["M9", 179.580, 175.000], ["M9", 179.580, 176.500], ["M9", 179.580, 178.000], ["M9", 179.580, 179.500], ["M9", 219.580, 20.500], ["M9", 219.580, 22.000], ["M9", 219.580, 23.500], ["M9", 219.580, 25.000], ["M9", 219.580, 26.500], ["M9", 219.580, 28.000], ["M9", 219.580, 29.500], ["M9", 224.580, 19.000], ["M9", 224.580, 20.500], ["M9", 224.580, 22.000], ["M9", 224.580, 23.500], ["M9", 224.580, 25.000], ["M9", 224.580, 26.500], ["M9", 224.580, 28.000], ["M9", 224.580, 29.500], ["M9", 224.580, 31.000], ["M9", 229.580, 20.500], ["M9", 229.580, 22.000], ["M9", 229.580, 23.500], ["M9", 229.580, 25.000], ["M9", 229.580, 26.500], ["M9", 229.580, 28.000], ["M9", 229.580, 29.500], ["M9", 219.580, 120.500], ["M9", 219.580, 122.000], ["M9", 219.580, 123.500], ["M9", 219.580, 125.000], ["M9", 219.580, 126.500], ["M9", 219.580, 128.000], ["M9", 219.580, 129.500], ["M9", 224.580, 119.000], ["M9", 224.580, 120.500], ["M9", 224.580, 122.000], ["M9", 224.580, 123.500], ["M9", 224.580, 125.000], ["M9", 224.580, 126.500], ["M9", 224.580, 128.000], ["M9", 224.580, 129.500], ["M9", 224.580, 131.000], ["M9", 229.580, 120.500], ["M9", 229.580, 122.000], ["M9", 229.580, 123.500], ["M9", 229.580, 125.000], ["M9", 229.580, 126.500], ["M9", 229.580, 128.000], ["M9", 229.580, 129.500], ["M9", 219.580, 220.500], ["M9", 219.580, 222.000], ["M9", 219.580, 223.500], ["M9", 219.580, 225.000], ["M9", 219.580, 226.500], ["M9", 219.580, 228.000], ["M9", 219.580, 229.500], ["M9", 224.580, 219.000], ["M9", 224.580, 220.500], ["M9", 224.580, 222.000], ["M9", 224.580, 223.500], ["M9", 224.580, 225.000], ["M9", 224.580, 226.500], ["M9", 224.580, 228.000], ["M9", 224.580, 229.500], ["M9", 224.580, 231.000], ["M9", 229.580, 220.500], ["M9", 229.580, 222.000], ["M9", 229.580, 223.500], ["M9", 229.580, 225.000], ["M9", 229.580, 226.500], ["M9", 229.580, 228.000], ["M9", 229.580, 229.500], ["M9", 269.580, 70.500], ["M9", 269.580, 72.000], ["M9", 269.580, 73.500], ["M9", 269.580, 75.000], ["M9", 269.580, 76.500], ["M9", 269.580, 78.000], ["M9", 269.580, 79.500], ["M9", 274.580, 69.000], ["M9", 274.580, 70.500], ["M9", 274.580, 72.000], ["M9", 274.580, 73.500], ["M9", 274.580, 75.000], ["M9", 274.580, 76.500], ["M9", 274.580, 78.000], ["M9", 274.580, 79.500], ["M9", 274.580, 81.000], ["M9", 279.580, 70.500], ["M9", 279.580, 72.000], ["M9", 279.580, 73.500], ["M9", 279.580, 75.000], ["M9", 279.580, 76.500], ["M9", 279.580, 78.000], ["M9", 279.580, 79.500], ["M9", 269.580, 170.500], ["M9", 269.580, 172.000], ["M9", 269.580, 173.500], ["M9", 269.580, 175.000], ["M9", 269.580, 176.500], ["M9", 269.580, 178.000], ["M9", 269.580, 179.500], ["M9", 274.580, 169.000], ["M9", 274.580, 170.500], ["M9", 274.580, 172.000], ["M9", 274.580, 173.500], ["M9", 274.580, 175.000], ["M9", 274.580, 176.500], ["M9", 274.580, 178.000], ["M9", 274.580, 179.500], ["M9", 274.580, 181.000], ["M9", 279.580, 170.500], ["M9", 279.580, 172.000], ["M9", 279.580, 173.500], ["M9", 279.580, 175.000], ["M9", 279.580, 176.500], ["M9", 279.580, 178.000], ["M9", 279.580, 179.500], ["M9", 319.580, 20.500], ["M9", 319.580, 22.000], ["M9", 319.580, 23.500], ["M9", 319.580, 25.000], ["M9", 319.580, 26.500], ["M9", 319.580, 28.000], ["M9", 319.580, 29.500], ["M9", 324.580, 19.000], ["M9", 324.580, 20.500], ["M9", 324.580, 22.000], ["M9", 324.580, 23.500], ["M9", 324.580, 25.000], ["M9", 324.580, 26.500], ["M9", 324.580, 28.000], ["M9", 324.580, 29.500], ["M9", 324.580, 31.000], ["M9", 329.580, 20.500], ["M9", 329.580, 22.000], ["M9", 329.580, 23.500], ["M9", 329.580, 25.000], ["M9", 329.580, 26.500], ["M9", 329.580, 28.000], ["M9", 329.580, 29.500], ["M9", 319.580, 120.500], ["M9", 319.580, 122.000], ["M9", 319.580, 123.500], ["M9", 319.580, 125.000], ["M9", 319.580, 126.500], ["M9", 319.580, 128.000], ["M9", 319.580, 129.500], ["M9", 324.580, 119.000], ["M9", 324.580, 120.500], ["M9", 324.580, 122.000], ["M9", 324.580, 123.500], ["M9", 324.580, 125.000], ["M9", 324.580, 126.500], ["M9", 324.580, 128.000], ["M9", 324.580, 129.500], ["M9", 324.580, 131.000], ["M9", 329.580, 120.500], ["M9", 329.580, 122.000], ["M9", 329.580, 123.500], ["M9", 329.580, 125.000], ["M9", 329.580, 126.500], ["M9", 329.580, 128.000], ["M9", 329.580, 129.500], ["M9", 319.580, 220.500], ["M9", 319.580, 222.000], ["M9", 319.580, 223.500], ["M9", 319.580, 225.000], ["M9", 319.580, 226.500], ["M9", 319.580, 228.000], ["M9", 319.580, 229.500], ["M9", 324.580, 219.000], ["M9", 324.580, 220.500], ["M9", 324.580, 222.000], ["M9", 324.580, 223.500], ["M9", 324.580, 225.000], ["M9", 324.580, 226.500], ["M9", 324.580, 228.000], ["M9", 324.580, 229.500], ["M9", 324.580, 231.000], ["M9", 329.580, 220.500], ["M9", 329.580, 222.000], ["M9", 329.580, 223.500], ["M9", 329.580, 225.000], ["M9", 329.580, 226.500], ["M9", 329.580, 228.000], ["M9", 329.580, 229.500], ["M9", 369.580, 70.500], ["M9", 369.580, 72.000], ["M9", 369.580, 73.500], ["M9", 369.580, 75.000], ["M9", 369.580, 76.500], ["M9", 369.580, 78.000], ["M9", 369.580, 79.500], ["M9", 374.580, 69.000], ["M9", 374.580, 70.500], ["M9", 374.580, 72.000], ["M9", 374.580, 73.500], ["M9", 374.580, 75.000], ["M9", 374.580, 76.500], ["M9", 374.580, 78.000], ["M9", 374.580, 79.500], ["M9", 374.580, 81.000], ["M9", 379.580, 70.500], ["M9", 379.580, 72.000], ["M9", 379.580, 73.500], ["M9", 379.580, 75.000], ["M9", 379.580, 76.500], ["M9", 379.580, 78.000], ["M9", 379.580, 79.500], ["M9", 369.580, 170.500], ["M9", 369.580, 172.000], ["M9", 369.580, 173.500], ["M9", 369.580, 175.000], ["M9", 369.580, 176.500], ["M9", 369.580, 178.000], ["M9", 369.580, 179.500], ["M9", 374.580, 169.000], ["M9", 374.580, 170.500], ["M9", 374.580, 172.000], ["M9", 374.580, 173.500], ["M9", 374.580, 175.000], ["M9", 374.580, 176.500], ["M9", 374.580, 178.000], ["M9", 374.580, 179.500], ["M9", 374.580, 181.000], ["M9", 379.580, 170.500], ["M9", 379.580, 172.000], ["M9", 379.580, 173.500], ["M9", 379.580, 175.000], ["M9", 379.580, 176.500], ["M9", 379.580, 178.000], ["M9", 379.580, 179.500]]
sources.VSS = [["M9", 22.080, 69.000], ["M9", 22.080, 70.500], ["M9", 22.080, 72.000], ["M9", 22.080, 73.500], ["M9", 22.080, 75.000], ["M9", 22.080, 76.500], ["M9", 22.080, 78.000], ["M9", 22.080, 79.500], ["M9", 22.080, 81.000], ["M9", 27.080, 69.000], ["M9", 27.080, 70.500], ["M9", 27.080, 72.000], ["M9", 27.080, 73.500], ["M9", 27.080, 75.000], ["M9", 27.080, 76.500], ["M9", 27.080, 78.000], ["M9", 27.080, 79.500], ["M9", 27.080, 81.000], ["M9", 32.080, 73.500], ["M9", 32.080, 75.000], ["M9", 32.080, 76.500], ["M9", 22.080, 169.000], ["M9", 22.080, 170.500], ["M9", 22.080, 172.000], ["M9", 22.080, 173.500], ["M9", 22.080, 175.000], ["M9", 22.080, 176.500], ["M9", 22.080, 178.000], ["M9", 22.080, 179.500], ["M9", 22.080, 181.000], ["M9", 27.080, 169.000], ["M9", 27.080, 170.500], ["M9", 27.080, 172.000], ["M9", 27.080, 173.500], ["M9", 27.080, 175.000], ["M9", 27.080, 176.500], ["M9", 27.080, 178.000], ["M9", 27.080, 179.500], ["M9", 27.080, 181.000], ["M9", 32.080, 173.500], ["M9", 32.080, 175.000], ["M9", 32.080, 176.500], ["M9", 72.080, 19.000], ["M9", 72.080, 20.500], ["M9", 72.080, 22.000], ["M9", 72.080, 23.500], ["M9", 72.080, 25.000], ["M9", 72.080, 26.500], ["M9", 72.080, 28.000], ["M9", 72.080, 29.500], ["M9", 72.080, 31.000], ["M9", 77.080, 19.000], ["M9", 77.080, 20.500], ["M9", 77.080, 22.000], ["M9", 77.080, 23.500], ["M9", 77.080, 25.000], ["M9", 77.080, 26.500], ["M9", 77.080, 28.000], ["M9", 77.080, 29.500], ["M9", 77.080, 31.000], ["M9", 82.080, 23.500], ["M9", 82.080, 25.000], ["M9", 82.080, 26.500], ["M9", 72.080, 119.000], ["M9", 72.080, 120.500], ["M9", 72.080, 122.000], ["M9", 72.080, 123.500], ["M9", 72.080, 125.000], ["M9", 72.080, 126.500], ["M9", 72.080, 128.000], ["M9", 72.080, 129.500], ["M9", 72.080, 131.000], ["M9", 77.080, 119.000], ["M9", 77.080, 120.500], ["M9", 77.080, 122.000], ["M9", 77.080, 123.500], ["M9", 77.080, 125.000], ["M9", 77.080, 126.500], ["M9", 77.080, 128.000], ["M9", 77.080, 129.500], ["M9", 77.080, 131.000], ["M9", 82.080, 123.500], ["M9", 82.080, 125.000], ["M9", 82.080, 126.500], ["M9", 72.080, 219.000], ["M9", 72.080, 220.500], ["M9", 72.080, 222.000], ["M9", 72.080, 223.500], ["M9", 72.080, 225.000], ["M9", 72.080, 226.500], ["M9", 72.080, 228.000], ["M9", 72.080, 229.500], ["M9", 72.080, 231.000], ["M9", 77.080, 219.000], ["M9", 77.080, 220.500], ["M9", 77.080, 222.000], ["M9", 77.080, 223.500], ["M9", 77.080, 225.000], ["M9", 77.080, 226.500], ["M9", 77.080, 228.000], ["M9", 77.080, 229.500], ["M9", 77.080, 231.000], ["M9", 82.080, 223.500], ["M9", 82.080, 225.000], ["M9", 82.080, 226.500], ["M9", 122.080, 69.000], ["M9", 122.080, 70.500], ["M9", 122.080, 72.000], ["M9", 122.080, 73.500], ["M9", 122.080, 75.000], ["M9", 122.080, 76.500], ["M9", 122.080, 78.000], ["M9", 122.080, 79.500], ["M9", 122.080, 81.000], ["M9", 127.080, 69.000], ["M9", 127.080, 70.500], ["M9", 127.080, 72.000], ["M9", 127.080, 73.500], ["M9", 127.080, 75.000], ["M9", 127.080, 76.500], ["M9", 127.080, 78.000], ["M9", 127.080, 79.500], ["M9", 127.080, 81.000], ["M9", 132.080, 73.500], ["M9", 132.080, 75.000], ["M9", 132.080, 76.500], ["M9", 122.080, 169.000], ["M9", 122.080, 170.500], ["M9", 122.080, 172.000], ["M9", 122.080, 173.500], ["M9", 122.080, 175.000], ["M9", 122.080, 176.500], ["M9", 122.080, 178.000], ["M9", 122.080, 179.500], ["M9", 122.080, 181.000], ["M9", 127.080, 169.000], ["M9", 127.080, 170.500], ["M9", 127.080, 172.000], ["M9", 127.080, 173.500], ["M9", 127.080, 175.000], ["M9", 127.080, 176.500], ["M9", 127.080, 178.000], ["M9", 127.080, 179.500], ["M9", 127.080, 181.000], ["M9", 132.080, 173.500], ["M9", 132.080, 175.000], ["M9", 132.080, 176.500], ["M9", 172.080, 19.000], ["M9", 172.080, 20.500], ["M9", 172.080, 22.000], ["M9", 172.080, 23.500], ["M9", 172.080, 25.000], ["M9", 172.080, 26.500], ["M9", 172.080, 28.000], ["M9", 172.080, 29.500], ["M9", 172.080, 31.000], ["M9", 177.080, 19.000], ["M9", 177.080, 20.500], ["M9", 177.080, 22.000], ["M9", 177.080, 23.500], ["M9", 177.080, 25.000], ["M9", 177.080, 26.500], ["M9", 177.080, 28.000], ["M9", 177.080, 29.500], ["M9", 177.080, 31.000], ["M9", 182.080, 23.500], ["M9", 182.080, 25.000], ["M9", 182.080, 26.500], ["M9", 172.080, 119.000], ["M9", 172.080, 120.500], ["M9", 172.080, 122.000], ["M9", 172.080, 123.500], ["M9", 172.080, 125.000], ["M9", 172.080, 126.500], ["M9", 172.080, 128.000], ["M9", 172.080, 129.500], ["M9", 172.080, 131.000], ["M9", 177.080, 119.000], ["M9", 177.080, 120.500], ["M9", 177.080, 122.000], ["M9", 177.080, 123.500], ["M9", 177.080, 125.000], ["M9", 177.080, 126.500], ["M9", 177.080, 128.000], ["M9", 177.080, 129.500], ["M9", 177.080, 131.000], ["M9", 182.080, 123.500], ["M9", 182.080, 125.000], ["M9", 182.080, 126.500], ["M9", 172.080, 219.000], ["M9", 172.080, 220.500], ["M9", 172.080, 222.000], ["M9", 172.080, 223.500], ["M9", 172.080, 225.000], ["M9", 172.080, 226.500], ["M9", 172.080, 228.000], ["M9", 172.080, 229.500], ["M9", 172.080, 231.000], ["M9", 177.080, 219.000], ["M9", 177.080, 220.500], ["M9", 177.080, 222.000], ["M9", 177.080, 223.500], ["M9", 177.080, 225.000], ["M9", 177.080, 226.500], ["M9", 177.080, 228.000], ["M9", 177.080, 229.500], ["M9", 177.080, 231.000], ["M9", 182.080, 223.500], ["M9", 182.080, 225.000], ["M9", 182.080, 226.500], ["M9", 222.080, 69.000], ["M9", 222.080, 70.500], ["M9", 222.080, 72.000], ["M9", 222.080, 73.500], ["M9", 222.080, 75.000], ["M9", 222.080, 76.500], ["M9", 222.080, 78.000], ["M9", 222.080, 79.500], ["M9", 222.080, 81.000], ["M9", 227.080, 69.000], ["M9", 227.080, 70.500], ["M9", 227.080, 72.000], ["M9", 227.080, 73.500], ["M9", 227.080, 75.000], ["M9", 227.080, 76.500], ["M9", 227.080, 78.000], ["M9", 227.080, 79.500], ["M9", 227.080, 81.000], ["M9", 232.080, 73.500], ["M9", 232.080, 75.000], ["M9", 232.080, 76.500], ["M9", 222.080, 169.000], ["M9", 222.080, 170.500], ["M9", 222.080, 172.000], ["M9", 222.080, 173.500], ["M9", 222.080, 175.000], ["M9", 222.080, 176.500], ["M9", 222.080, 178.000], ["M9", 222.080, 179.500], ["M9", 222.080, 181.000], ["M9", 227.080, 169.000], ["M9", 227.080, 170.500], ["M9", 227.080, 172.000], ["M9", 227.080, 173.500], ["M9", 227.080, 175.000], ["M9", 227.080, 176.500], ["M9", 227.080, 178.000], ["M9", 227.080, 179.500], ["M9", 227.080, 181.000], ["M9", 232.080, 173.500], ["M9", 232.080, 175.000], ["M9", 232.080, 176.500], ["M9", 272.080, 19.000], ["M9", 272.080, 20.500], ["M9", 272.080, 22.000], ["M9", 272.080, 23.500], ["M9", 272.080, 25.000], ["M9", 272.080, 26.500], ["M9", 272.080, 28.000], ["M9", 272.080, 29.500], ["M9", 272.080, 31.000], ["M9", 277.080, 19.000], ["M9", 277.080, 20.500], ["M9", 277.080, 22.000], ["M9", 277.080, 23.500], ["M9", 277.080, 25.000], ["M9", 277.080, 26.500], ["M9", 277.080, 28.000], ["M9", 277.080, 29.500], ["M9", 277.080, 31.000], ["M9", 282.080, 23.500], ["M9", 282.080, 25.000], ["M9", 282.080, 26.500], ["M9", 272.080, 119.000], ["M9", 272.080, 120.500], ["M9", 272.080, 122.000], ["M9", 272.080, 123.500], ["M9", 272.080, 125.000], ["M9", 272.080, 126.500], ["M9", 272.080, 128.000], ["M9", 272.080, 129.500], ["M9", 272.080, 131.000], ["M9", 277.080, 119.000], ["M9", 277.080, 120.500], ["M9", 277.080, 122.000], ["M9", 277.080, 123.500], ["M9", 277.080, 125.000], ["M9", 277.080, 126.500], ["M9", 277.080, 128.000], ["M9", 277.080, 129.500], ["M9", 277.080, 131.000], ["M9", 282.080, 123.500], ["M9", 282.080, 125.000], ["M9", 282.080, 126.500], ["M9", 272.080, 219.000], ["M9", 272.080, 220.500], ["M9", 272.080, 222.000], ["M9", 272.080, 223.500], ["M9", 272.080, 225.000], ["M9", 272.080, 226.500], ["M9", 272.080, 228.000], ["M9", 272.080, 229.500], ["M9", 272.080, 231.000], ["M9", 277.080, 219.000], ["M9", 277.080, 220.500], ["M9", 277.080, 222.000], ["M9", 277.080, 223.500], ["M9", 277.080, 225.000], ["M9", 277.080, 226.500], ["M9", 277.080, 228.000], ["M9", 277.080, 229.500], ["M9", 277.080, 231.000], ["M9", 282.080, 223.500], ["M9", 282.080, 225.000], ["M9", 282.080, 226.500], ["M9", 322.080, 69.000], ["M9", 322.080, 70.500], ["M9", 322.080, 72.000], ["M9", 322.080, 73.500], ["M9", 322.080, 75.000], ["M9", 322.080, 76.500], ["M9", 322.080, 78.000], ["M9", 322.080, 79.500], ["M9", 322.080, 81.000], ["M9", 327.080, 69.000], ["M9", 327.080, 70.500], ["M9", 327.080, 72.000], ["M9", 327.080, 73.500], ["M9", 327.080, 75.000], ["M9", 327.080, 76.500], ["M9", 327.080, 78.000], ["M9", 327.080, 79.500], ["M9", 327.080, 81.000], ["M9", 332.080, 73.500], ["M9", 332.080, 75.000], ["M9", 332.080, 76.500], ["M9", 322.080, 169.000], ["M9", 322.080, 170.500], ["M9", 322.080, 172.000], ["M9", 322.080, 173.500], ["M9", 322.080, 175.000], ["M9", 322.080, 176.500], ["M9", 322.080, 178.000], ["M9", 322.080, 179.500], ["M9", 322.080, 181.000], ["M9", 327.080, 169.000], ["M9", 327.080, 170.500], ["M9", 327.080, 172.000], ["M9", 327.080, 173.500], ["M9", 327.080, 175.000], ["M9", 327.080, 176.500], ["M9", 327.080, 178.000], ["M9", 327.080, 179.500], ["M9", 327.080, 181.000], ["M9", 332.080, 173.500], ["M9", 332.080, 175.000], ["M9", 332.080, 176.500], ["M9", 372.080, 19.000], ["M9", 372.080, 20.500], ["M9", 372.080, 22.000], ["M9", 372.080, 23.500], ["M9", 372.080, 25.000], ["M9", 372.080, 26.500], ["M9", 372.080, 28.000], ["M9", 372.080, 29.500], ["M9", 372.080, 31.000], ["M9", 377.080, 19.000], ["M9", 377.080, 20.500], ["M9", 377.080, 22.000], ["M9", 377.080, 23.500], ["M9", 377.080, 25.000], ["M9", 377.080, 26.500], ["M9", 377.080, 28.000], ["M9", 377.080, 29.500], ["M9", 377.080, 31.000], ["M9", 382.080, 23.500], ["M9", 382.080, 25.000], ["M9", 382.080, 26.500], ["M9", 372.080, 119.000], ["M9", 372.080, 120.500], ["M9", 372.080, 122.000], ["M9", 372.080, 123.500], ["M9", 372.080, 125.000], ["M9", 372.080, 126.500], ["M9", 372.080, 128.000], ["M9", 372.080, 129.500], ["M9", 372.080, 131.000], ["M9", 377.080, 119.000], ["M9", 377.080, 120.500], ["M9", 377.080, 122.000], ["M9", 377.080, 123.500], ["M9", 377.080, 125.000], ["M9", 377.080, 126.500], ["M9", 377.080, 128.000], ["M9", 377.080, 129.500], ["M9", 377.080, 131.000], ["M9", 382.080, 123.500], ["M9", 382.080, 125.000], ["M9", 382.080, 126.500], ["M9", 372.080, 219.000], ["M9", 372.080, 220.500], ["M9", 372.080, 222.000], ["M9", 372.080, 223.500], ["M9", 372.080, 225.000], ["M9", 372.080, 226.500], ["M9", 372.080, 228.000], ["M9", 372.080, 229.500], ["M9", 372.080, 231.000], ["M9", 377.080, 219.000], ["M9", 377.080, 220.500], ["M9", 377.080, 222.000], ["M9", 377.080, 223.500], ["M9", 377.080, 225.000], ["M9", 377.080, 226.500], ["M9", 377.080, 228.000], ["M9", 377.080, 229.500], ["M9", 377.080, 231.000], ["M9", 382.080, 223.500], ["M9", 382.080, 225.000], ["M9", 382.080, 226.500]]

# COVERAGE
# DEFENSIVE DEFAULTS
[[coverage.exclude]]
module = "ulfh_core_regs"
text = ["default: begin"]
reason = "the access state has five codes in three bits and only those five are ever assigned"

[[coverage.exclude]]
module = "ulfh_reg_bridge"
text = ["default: begin"]
reason = "the bridge state has three codes in two bits and only those three are ever assigned"

[[coverage.exclude]]
module = "ulfh_map_expander"
text = ["default: phase <= RUN;"]
reason = "the slot phase has six codes in three bits and only those six are ever assigned"

[[coverage.exclude]]
module = "ulfh_pending_queue"
text = ["default: state <= IDLE;"]
reason = "the scan state has seven codes in three bits and only those seven are ever assigned"

[[coverage.exclude]]
module = "ulfh_lane_status"
text = ["default: selected = 32'd0;"]
reason = "the core registers select a lane counter only for offsets 0 to 4, so selects 5 to 7 never reach the lane"

# CONFIGURATION LIMITS
[[coverage.exclude]]
module = "ulfh_lane_input"
text = ["assign prb_limit = (max_prb > 7'd64)"]
reason = "CTRL stores a max_prb write above 64 as 64, so the lane never receives more than 64"

# MBIST FAIL PATH
[[coverage.exclude]]
module = "ulfh_mbist_march"
text = ["if (|group_mismatch) begin"]
reason = "a read mismatch needs a defective memory, and the memory models are fault-free. The [[fault]] entries that stick one bit in each memory kind, in this configuration and the lane's, show that MBIST reports it"

# SCAN ONLY
[[coverage.exclude]]
module = "ulfh_reset_gen"
text = ["= test_mode ?"]
reason = "test_mode is 1 only in scan, where the resets come straight from their ports; functional runs hold it at 0"

[[coverage.exclude]]
module = "ulfh_reset_stage"
text = ["assign rst_n = test_mode ?"]
reason = "test_mode is 1 only in scan, where the reset comes straight from its port; functional runs hold it at 0"

[[coverage.exclude]]
module = "ulfh_pending_queue"
text = ["else if (state == LOAD)"]
reason = "the held entry's clock gate opens only in reset or LOAD unless test_mode forces it open, so the hold arm is reached only in scan"

[[coverage.exclude]]
module = "ulfh_immediate_list"
text = ["else if (push && (write_ptr == i[PW-1:0]))"]
reason = "each entry's clock gate opens only in reset or on a push to that entry unless test_mode forces it open, so the hold arm is reached only in scan"

[[coverage.exclude]]
module = "ulfh_map_expander"
text = ["end else if (request_lanes[lane]) begin"]
reason = "the request register's clock gate opens only in reset or on a request unless test_mode forces it open, so the hold arm is reached only in scan"

[[coverage.exclude]]
module = "ulfh_slice_table"
text = ["else if (granted != 3'b000)"]
reason = "the read data's clock gate opens only in reset or after a grant unless test_mode forces it open, so the hold arm is reached only in scan"
