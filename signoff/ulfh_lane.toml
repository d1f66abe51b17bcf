include = "signoff/ulfh_lane.limits.toml"
design = "designs/ulfh_lane.json"

[files]
synth = "build/ulfh_lane/1_synth.v"
def = "build/ulfh_lane/final.def"
gds = "build/ulfh_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ulfh_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulfh_lane.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ulfh_lane.mbist.sdc"]

# PORT BUDGETS
# Every lane port but dl_* has a register at both ends, and the top keeps 450 ps of the
# period. dl_* meets the top's own 410 ps budget. iq_ready passes straight to the top's
# 325 ps port, and rst_async_n comes from the top's reset synchronizer.
[[timing.port]]
name = "dl_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "rst_async_n"
modes = ["func", "mbist"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "iq_ready"
modes = ["func", "mbist"]
output_ns = [0.0, 0.345]

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# In shift, the IQ, scan and daisy-chain ports run straight to the top's pins: the tester's
# 4 ns and 1 ns for the top's wires and buffers stand outside. The others meet a register
# of the top.
[[timing.port]]
name = "iq_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "dl_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

# The top's register files, whose wrappers stand among the lane's shared sources.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and stitches the four chains"

# MEMORY FAULTS
# One stuck data bit in each memory kind of the lane must show in bist_fail in the lane's
# MBIST run.
[[fault]]
patch = "tests/faults/stuck_ram_256x128.patch"
fails = "bench:run/test=mbist"

[[fault]]
patch = "tests/faults/stuck_ram_64x28.patch"
fails = "bench:run/test=mbist"

# POWER AND SUPPLY POINTS
# Power is taken over the workload run's busy span, from its first IQ beat to its last beat
# on lp_*, so that clearing and mapping the banks do not dilute the peak.
# The source lines below are generated from the top's M7 landings on the lane's M6 straps by flow/power_sources.py
# (make power-sources); make check-power-sources holds them to the grid.
[power]
sources.VDD = [["M6", 2.750, 4.740], ["M6", 5.250, 4.740], ["M6", 7.750, 4.740], ["M6", 10.250, 4.740], ["M6", 12.750, 4.740], ["M6", 15.250, 4.740], ["M6", 17.750, 4.740], ["M6", 20.250, 4.740], ["M6", 22.750, 4.740], ["M6", 25.250, 4.740], ["M6", 27.750, 4.740], ["M6", 30.250, 4.740], ["M6", 32.750, 4.740], ["M6", 35.250, 4.740], ["M6", 37.750, 4.740], ["M6", 40.250, 4.740], ["M6", 42.750, 4.740], ["M6", 45.250, 4.740], ["M6", 47.750, 4.740], ["M6", 50.250, 4.740], ["M6", 52.750, 4.740], ["M6", 55.250, 4.740], ["M6", 57.750, 4.740], ["M6", 60.250, 4.740], ["M6", 62.750, 4.740], ["M6", 65.250, 4.740], ["M6", 67.750, 4.740], ["M6", 70.250, 4.740], ["M6", 72.750, 4.740], ["M6", 75.250, 4.740], ["M6", 77.750, 4.740], ["M6", 80.250, 4.740], ["M6", 82.750, 4.740], ["M6", 85.250, 4.740], ["M6", 87.750, 4.740], ["M6", 90.250, 4.740], ["M6", 2.750, 10.140], ["M6", 5.250, 10.140], ["M6", 7.750, 10.140], ["M6", 10.250, 10.140], ["M6", 12.750, 10.140], ["M6", 15.250, 10.140], ["M6", 17.750, 10.140], ["M6", 20.250, 10.140], ["M6", 22.750, 10.140], ["M6", 25.250, 10.140], ["M6", 27.750, 10.140], ["M6", 30.250, 10.140], ["M6", 32.750, 10.140], ["M6", 35.250, 10.140], ["M6", 37.750, 10.140], ["M6", 40.250, 10.140], ["M6", 42.750, 10.140], ["M6", 45.250, 10.140], ["M6", 47.750, 10.140], ["M6", 50.250, 10.140], ["M6", 52.750, 10.140], ["M6", 55.250, 10.140], ["M6", 57.750, 10.140], ["M6", 60.250, 10.140], ["M6", 62.750, 10.140], ["M6", 65.250, 10.140], ["M6", 67.750, 10.140], ["M6", 70.250, 10.140], ["M6", 72.750, 10.140], ["M6", 75.250, 10.140], ["M6", 77.750, 10.140], ["M6", 80.250, 10.140], ["M6", 82.750, 10.140], ["M6", 85.250, 10.140], ["M6", 87.750, 10.140], ["M6", 90.250, 10.140], ["M6", 2.750, 15.540], ["M6", 5.250, 15.540], ["M6", 7.750, 15.540], ["M6", 10.250, 15.540], ["M6", 12.750, 15.540], ["M6", 15.250, 15.540], ["M6", 17.750, 15.540], ["M6", 20.250, 15.540], ["M6", 22.750, 15.540], ["M6", 25.250, 15.540], ["M6", 27.750, 15.540], ["M6", 30.250, 15.540], ["M6", 32.750, 15.540], ["M6", 35.250, 15.540], ["M6", 37.750, 15.540], ["M6", 40.250, 15.540], ["M6", 42.750, 15.540], ["M6", 45.250, 15.540], ["M6", 47.750, 15.540], ["M6", 50.250, 15.540], ["M6", 52.750, 15.540], ["M6", 55.250, 15.540], ["M6", 57.750, 15.540], ["M6", 60.250, 15.540], ["M6", 62.750, 15.540], ["M6", 65.250, 15.540], ["M6", 67.750, 15.540], ["M6", 70.250, 15.540], ["M6", 72.750, 15.540], ["M6", 75.250, 15.540], ["M6", 77.750, 15.540], ["M6", 80.250, 15.540], ["M6", 82.750, 15.540], ["M6", 85.250, 15.540], ["M6", 87.750, 15.540], ["M6", 90.250, 15.540], ["M6", 2.750, 20.940], ["M6", 5.250, 20.940], ["M6", 7.750, 20.940], ["M6", 10.250, 20.940], ["M6", 12.750, 20.940], ["M6", 15.250, 20.940], ["M6", 17.750, 20.940], ["M6", 20.250, 20.940], ["M6", 22.750, 20.940], ["M6", 25.250, 20.940], ["M6", 27.750, 20.940], ["M6", 30.250, 20.940], ["M6", 32.750, 20.940], ["M6", 35.250, 20.940], ["M6", 37.750, 20.940], ["M6", 40.250, 20.940], ["M6", 42.750, 20.940], ["M6", 45.250, 20.940], ["M6", 47.750, 20.940], ["M6", 50.250, 20.940], ["M6", 52.750, 20.940], ["M6", 55.250, 20.940], ["M6", 57.750, 20.940], ["M6", 60.250, 20.940], ["M6", 62.750, 20.940], ["M6", 65.250, 20.940], ["M6", 67.750, 20.940], ["M6", 70.250, 20.940], ["M6", 72.750, 20.940], ["M6", 75.250, 20.940], ["M6", 77.750, 20.940], ["M6", 80.250, 20.940], ["M6", 82.750, 20.940], ["M6", 85.250, 20.940], ["M6", 87.750, 20.940], ["M6", 90.250, 20.940], ["M6", 2.750, 26.340], ["M6", 5.250, 26.340], ["M6", 7.750, 26.340], ["M6", 10.250, 26.340], ["M6", 12.750, 26.340], ["M6", 15.250, 26.340], ["M6", 17.750, 26.340], ["M6", 20.250, 26.340], ["M6", 22.750, 26.340], ["M6", 25.250, 26.340], ["M6", 27.750, 26.340], ["M6", 30.250, 26.340], ["M6", 32.750, 26.340], ["M6", 35.250, 26.340], ["M6", 37.750, 26.340], ["M6", 40.250, 26.340], ["M6", 42.750, 26.340], ["M6", 45.250, 26.340], ["M6", 47.750, 26.340], ["M6", 50.250, 26.340], ["M6", 52.750, 26.340], ["M6", 55.250, 26.340], ["M6", 57.750, 26.340], ["M6", 60.250, 26.340], ["M6", 62.750, 26.340], ["M6", 65.250, 26.340], ["M6", 67.750, 26.340], ["M6", 70.250, 26.340], ["M6", 72.750, 26.340], ["M6", 75.250, 26.340], ["M6", 77.750, 26.340], ["M6", 80.250, 26.340], ["M6", 82.750, 26.340], ["M6", 85.250, 26.340], ["M6", 87.750, 26.340], ["M6", 90.250, 26.340], ["M6", 2.750, 31.740], ["M6", 5.250, 31.740], ["M6", 7.750, 31.740], ["M6", 10.250, 31.740], ["M6", 12.750, 31.740], ["M6", 15.250, 31.740], ["M6", 17.750, 31.740], ["M6", 20.250, 31.740], ["M6", 22.750, 31.740], ["M6", 25.250, 31.740], ["M6", 27.750, 31.740], ["M6", 30.250, 31.740], ["M6", 32.750, 31.740], ["M6", 35.250, 31.740], ["M6", 37.750, 31.740], ["M6", 40.250, 31.740], ["M6", 42.750, 31.740], ["M6", 45.250, 31.740], ["M6", 47.750, 31.740], ["M6", 50.250, 31.740], ["M6", 52.750, 31.740], ["M6", 55.250, 31.740], ["M6", 57.750, 31.740], ["M6", 60.250, 31.740], ["M6", 62.750, 31.740], ["M6", 65.250, 31.740], ["M6", 67.750, 31.740], ["M6", 70.250, 31.740], ["M6", 72.750, 31.740], ["M6", 75.250, 31.740], ["M6", 77.750, 31.740], ["M6", 80.250, 31.740], ["M6", 82.750, 31.740], ["M6", 85.250, 31.740], ["M6", 87.750, 31.740], ["M6", 90.250, 31.740], ["M6", 2.750, 37.140], ["M6", 5.250, 37.140], ["M6", 7.750, 37.140], ["M6", 10.250, 37.140], ["M6", 12.750, 37.140], ["M6", 15.250, 37.140], ["M6", 17.750, 37.140], ["M6", 20.250, 37.140], ["M6", 22.750, 37.140], ["M6", 25.250, 37.140], ["M6", 27.750, 37.140], ["M6", 30.250, 37.140], ["M6", 32.750, 37.140], ["M6", 35.250, 37.140], ["M6", 37.750, 37.140], ["M6", 40.250, 37.140], ["M6", 42.750, 37.140], ["M6", 45.250, 37.140], ["M6", 47.750, 37.140], ["M6", 50.250, 37.140], ["M6", 52.750, 37.140], ["M6", 55.250, 37.140], ["M6", 57.750, 37.140], ["M6", 60.250, 37.140], ["M6", 62.750, 37.140], ["M6", 65.250, 37.140], ["M6", 67.750, 37.140], ["M6", 70.250, 37.140], ["M6", 72.750, 37.140], ["M6", 75.250, 37.140], ["M6", 77.750, 37.140], ["M6", 80.250, 37.140], ["M6", 82.750, 37.140], ["M6", 85.250, 37.140], ["M6", 87.750, 37.140], ["M6", 90.250, 37.140], ["M6", 2.750, 42.540], ["M6", 5.250, 42.540], ["M6", 7.750, 42.540], ["M6", 10.250, 42.540], ["M6", 12.750, 42.540], ["M6", 15.250, 42.540], ["M6", 17.750, 42.540], ["M6", 20.250, 42.540], ["M6", 22.750, 42.540], ["M6", 25.250, 42.540], ["M6", 27.750, 42.540], ["M6", 30.250, 42.540], ["M6", 32.750, 42.540], ["M6", 35.250, 42.540], ["M6", 37.750, 42.540], ["M6", 40.250, 42.540], ["M6", 42.750, 42.540], ["M6", 45.250, 42.540], ["M6", 47.750, 42.540], ["M6", 50.250, 42.540], ["M6", 52.750, 42.540], ["M6", 55.250, 42.540], ["M6", 57.750, 42.540], ["M6", 60.250, 42.540], ["M6", 62.750, 42.540], ["M6", 65.250, 42.540], ["M6", 67.750, 42.540], ["M6", 70.250, 42.540], ["M6", 72.750, 42.540], ["M6", 75.250, 42.540], ["M6", 77.750, 42.540], ["M6", 80.250, 42.540], ["M6", 82.750, 42.540], ["M6", 85.250, 42.540], ["M6", 87.750, 42.540], ["M6", 90.250, 42.540], ["M6", 2.750, 47.940], ["M6", 5.250, 47.940], ["M6", 7.750, 47.940], ["M6", 10.250, 47.940], ["M6", 12.750, 47.940], ["M6", 15.250, 47.940], ["M6", 17.750, 47.940], ["M6", 20.250, 47.940], ["M6", 22.750, 47.940], ["M6", 25.250, 47.940], ["M6", 27.750, 47.940], ["M6", 30.250, 47.940], ["M6", 32.750, 47.940], ["M6", 35.250, 47.940], ["M6", 37.750, 47.940], ["M6", 40.250, 47.940], ["M6", 42.750, 47.940], ["M6", 45.250, 47.940], ["M6", 47.750, 47.940], ["M6", 50.250, 47.940], ["M6", 52.750, 47.940], ["M6", 55.250, 47.940], ["M6", 57.750, 47.940], ["M6", 60.250, 47.940], ["M6", 62.750, 47.940], ["M6", 65.250, 47.940], ["M6", 67.750, 47.940], ["M6", 70.250, 47.940], ["M6", 72.750, 47.940], ["M6", 75.250, 47.940], ["M6", 77.750, 47.940], ["M6", 80.250, 47.940], ["M6", 82.750, 47.940], ["M6", 85.250, 47.940], ["M6", 87.750, 47.940], ["M6", 90.250, 47.940], ["M6", 2.750, 53.340], ["M6", 5.250, 53.340], ["M6", 7.750, 53.340], ["M6", 10.250, 53.340], ["M6", 12.750, 53.340], ["M6", 15.250, 53.340], ["M6", 17.750, 53.340], ["M6", 20.250, 53.340], ["M6", 22.750, 53.340], ["M6", 25.250, 53.340], ["M6", 27.750, 53.340], ["M6", 30.250, 53.340], ["M6", 32.750, 53.340], ["M6", 35.250, 53.340], ["M6", 37.750, 53.340], ["M6", 40.250, 53.340], ["M6", 42.750, 53.340], ["M6", 45.250, 53.340], ["M6", 47.750, 53.340], ["M6", 50.250, 53.340], ["M6", 52.750, 53.340], ["M6", 55.250, 53.340], ["M6", 57.750, 53.340], ["M6", 60.250, 53.340], ["M6", 62.750, 53.340], ["M6", 65.250, 53.340], ["M6", 67.750, 53.340], ["M6", 70.250, 53.340], ["M6", 72.750, 53.340], ["M6", 75.250, 53.340], ["M6", 77.750, 53.340], ["M6", 80.250, 53.340], ["M6", 82.750, 53.340], ["M6", 85.250, 53.340], ["M6", 87.750, 53.340], ["M6", 90.250, 53.340], ["M6", 2.750, 58.740], ["M6", 5.250, 58.740], ["M6", 7.750, 58.740], ["M6", 10.250, 58.740], ["M6", 12.750, 58.740], ["M6", 15.250, 58.740], ["M6", 17.750, 58.740], ["M6", 20.250, 58.740], ["M6", 22.750, 58.740], ["M6", 25.250, 58.740], ["M6", 27.750, 58.740], ["M6", 30.250, 58.740], ["M6", 32.750, 58.740], ["M6", 35.250, 58.740], ["M6", 37.750, 58.740], ["M6", 40.250, 58.740], ["M6", 42.750, 58.740], ["M6", 45.250, 58.740], ["M6", 47.750, 58.740], ["M6", 50.250, 58.740], ["M6", 52.750, 58.740], ["M6", 55.250, 58.740], ["M6", 57.750, 58.740], ["M6", 60.250, 58.740], ["M6", 62.750, 58.740], ["M6", 65.250, 58.740], ["M6", 67.750, 58.740], ["M6", 70.250, 58.740], ["M6", 72.750, 58.740], ["M6", 75.250, 58.740], ["M6", 77.750, 58.740], ["M6", 80.250, 58.740], ["M6", 82.750, 58.740], ["M6", 85.250, 58.740], ["M6", 87.750, 58.740], ["M6", 90.250, 58.740], ["M6", 2.750, 64.140], ["M6", 5.250, 64.140], ["M6", 7.750, 64.140], ["M6", 10.250, 64.140], ["M6", 12.750, 64.140], ["M6", 15.250, 64.140], ["M6", 17.750, 64.140], ["M6", 20.250, 64.140], ["M6", 22.750, 64.140], ["M6", 25.250, 64.140], ["M6", 27.750, 64.140], ["M6", 30.250, 64.140], ["M6", 32.750, 64.140], ["M6", 35.250, 64.140], ["M6", 37.750, 64.140], ["M6", 40.250, 64.140], ["M6", 42.750, 64.140], ["M6", 45.250, 64.140], ["M6", 47.750, 64.140], ["M6", 50.250, 64.140], ["M6", 52.750, 64.140], ["M6", 55.250, 64.140], ["M6", 57.750, 64.140], ["M6", 60.250, 64.140], ["M6", 62.750, 64.140], ["M6", 65.250, 64.140], ["M6", 67.750, 64.140], ["M6", 70.250, 64.140], ["M6", 72.750, 64.140], ["M6", 75.250, 64.140], ["M6", 77.750, 64.140], ["M6", 80.250, 64.140], ["M6", 82.750, 64.140], ["M6", 85.250, 64.140], ["M6", 87.750, 64.140], ["M6", 90.250, 64.140], ["M6", 2.750, 69.540], ["M6", 5.250, 69.540], ["M6", 7.750, 69.540], ["M6", 10.250, 69.540], ["M6", 12.750, 69.540], ["M6", 15.250, 69.540], ["M6", 17.750, 69.540], ["M6", 20.250, 69.540], ["M6", 22.750, 69.540], ["M6", 25.250, 69.540], ["M6", 27.750, 69.540], ["M6", 30.250, 69.540], ["M6", 32.750, 69.540], ["M6", 35.250, 69.540], ["M6", 37.750, 69.540], ["M6", 40.250, 69.540], ["M6", 42.750, 69.540], ["M6", 45.250, 69.540], ["M6", 47.750, 69.540], ["M6", 50.250, 69.540], ["M6", 52.750, 69.540], ["M6", 55.250, 69.540], ["M6", 57.750, 69.540], ["M6", 60.250, 69.540], ["M6", 62.750, 69.540], ["M6", 65.250, 69.540], ["M6", 67.750, 69.540], ["M6", 70.250, 69.540], ["M6", 72.750, 69.540], ["M6", 75.250, 69.540], ["M6", 77.750, 69.540], ["M6", 80.250, 69.540], ["M6", 82.750, 69.540], ["M6", 85.250, 69.540], ["M6", 87.750, 69.540], ["M6", 90.250, 69.540], ["M6", 2.750, 74.940], ["M6", 5.250, 74.940], ["M6", 7.750, 74.940], ["M6", 10.250, 74.940], ["M6", 12.750, 74.940], ["M6", 15.250, 74.940], ["M6", 17.750, 74.940], ["M6", 20.250, 74.940], ["M6", 22.750, 74.940], ["M6", 25.250, 74.940], ["M6", 27.750, 74.940], ["M6", 30.250, 74.940], ["M6", 32.750, 74.940], ["M6", 35.250, 74.940], ["M6", 37.750, 74.940], ["M6", 40.250, 74.940], ["M6", 42.750, 74.940], ["M6", 45.250, 74.940], ["M6", 47.750, 74.940], ["M6", 50.250, 74.940], ["M6", 52.750, 74.940], ["M6", 55.250, 74.940], ["M6", 57.750, 74.940], ["M6", 60.250, 74.940], ["M6", 62.750, 74.940], ["M6", 65.250, 74.940], ["M6", 67.750, 74.940], ["M6", 70.250, 74.940], ["M6", 72.750, 74.940], ["M6", 75.250, 74.940], ["M6", 77.750, 74.940], ["M6", 80.250, 74.940], ["M6", 82.750, 74.940], ["M6", 85.250, 74.940], ["M6", 87.750, 74.940], ["M6", 90.250, 74.940], ["M6", 2.750, 80.340], ["M6", 5.250, 80.340], ["M6", 7.750, 80.340], ["M6", 10.250, 80.340], ["M6", 12.750, 80.340], ["M6", 15.250, 80.340], ["M6", 17.750, 80.340], ["M6", 20.250, 80.340], ["M6", 22.750, 80.340], ["M6", 25.250, 80.340], ["M6", 27.750, 80.340], ["M6", 30.250, 80.340], ["M6", 32.750, 80.340], ["M6", 35.250, 80.340], ["M6", 37.750, 80.340], ["M6", 40.250, 80.340], ["M6", 42.750, 80.340], ["M6", 45.250, 80.340], ["M6", 47.750, 80.340], ["M6", 50.250, 80.340], ["M6", 52.750, 80.340], ["M6", 55.250, 80.340], ["M6", 57.750, 80.340], ["M6", 60.250, 80.340], ["M6", 62.750, 80.340], ["M6", 65.250, 80.340], ["M6", 67.750, 80.340], ["M6", 70.250, 80.340], ["M6", 72.750, 80.340], ["M6", 75.250, 80.340], ["M6", 77.750, 80.340], ["M6", 80.250, 80.340], ["M6", 82.750, 80.340], ["M6", 85.250, 80.340], ["M6", 87.750, 80.340], ["M6", 90.250, 80.340], ["M6", 2.750, 85.740], ["M6", 5.250, 85.740], ["M6", 7.750, 85.740], ["M6", 10.250, 85.740], ["M6", 12.750, 85.740], ["M6", 15.250, 85.740], ["M6", 17.750, 85.740], ["M6", 20.250, 85.740], ["M6", 22.750, 85.740], ["M6", 25.250, 85.740], ["M6", 27.750, 85.740], ["M6", 30.250, 85.740], ["M6", 32.750, 85.740], ["M6", 35.250, 85.740], ["M6", 37.750, 85.740], ["M6", 40.250, 85.740], ["M6", 42.750, 85.740], ["M6", 45.250, 85.740], ["M6", 47.750, 85.740], ["M6", 50.250, 85.740], ["M6", 52.750, 85.740], ["M6", 55.250, 85.740], ["M6", 57.750, 85.740], ["M6", 60.250, 85.740], ["M6", 62.750, 85.740], ["M6", 65.250, 85.740], ["M6", 67.750, 85.740], ["M6", 70.250, 85.740], ["M6", 72.750, 85.740], ["M6", 75.250, 85.740], ["M6", 77.750, 85.740], ["M6", 80.250, 85.740], ["M6", 82.750, 85.740], ["M6", 85.250, 85.740], ["M6", 87.750, 85.740], ["M6", 90.250, 85.740], ["M6", 2.750, 91.140], ["M6", 5.250, 91.140], ["M6", 7.750, 91.140], ["M6", 10.250, 91.140], ["M6", 12.750, 91.140], ["M6", 15.250, 91.140], ["M6", 17.750, 91.140], ["M6", 20.250, 91.140], ["M6", 22.750, 91.140], ["M6", 25.250, 91.140], ["M6", 27.750, 91.140], ["M6", 30.250, 91.140], ["M6", 32.750, 91.140], ["M6", 35.250, 91.140], ["M6", 37.750, 91.140], ["M6", 40.250, 91.140], ["M6", 42.750, 91.140], ["M6", 45.250, 91.140], ["M6", 47.750, 91.140], ["M6", 50.250, 91.140], ["M6", 52.750, 91.140], ["M6", 55.250, 91.140], ["M6", 57.750, 91.140], ["M6", 60.250, 91.140], ["M6", 62.750, 91.140], ["M6", 65.250, 91.140], ["M6", 67.750, 91.140], ["M6", 70.250, 91.140], ["M6", 72.750, 91.140], ["M6", 75.250, 91.140], ["M6", 77.750, 91.140], ["M6", 80.250, 91.140], ["M6", 82.750, 91.140], ["M6", 85.250, 91.140], ["M6", 87.750, 91.140], ["M6", 90.250, 91.140], ["M6", 2.750, 96.540], ["M6", 5.250, 96.540], ["M6", 7.750, 96.540], ["M6", 10.250, 96.540], ["M6", 12.750, 96.540], ["M6", 15.250, 96.540], ["M6", 17.750, 96.540], ["M6", 20.250, 96.540], ["M6", 22.750, 96.540], ["M6", 25.250, 96.540], ["M6", 27.750, 96.540], ["M6", 30.250, 96.540], ["M6", 32.750, 96.540], ["M6", 35.250, 96.540], ["M6", 37.750, 96.540], ["M6", 40.250, 96.540], ["M6", 42.750, 96.540], ["M6", 45.250, 96.540], ["M6", 47.750, 96.540], ["M6", 50.250, 96.540], ["M6", 52.750, 96.540], ["M6", 55.250, 96.540], ["M6", 57.750, 96.540], ["M6", 60.250, 96.540], ["M6", 62.750, 96.540], ["M6", 65.250, 96.540], ["M6", 67.750, 96.540], ["M6", 70.250, 96.540], ["M6", 72.750, 96.540], ["M6", 75.250, 96.540], ["M6", 77.750, 96.540], ["M6", 80.250, 96.540], ["M6", 82.750, 96.540], ["M6", 85.250, 96.540], ["M6", 87.750, 96.540], ["M6", 90.250, 96.540], ["M6", 2.750, 101.940], ["M6", 5.250, 101.940], ["M6", 7.750, 101.940], ["M6", 10.250, 101.940], ["M6", 12.750, 101.940], ["M6", 15.250, 101.940], ["M6", 17.750, 101.940], ["M6", 20.250, 101.940], ["M6", 22.750, 101.940], ["M6", 25.250, 101.940], ["M6", 27.750, 101.940], ["M6", 30.250, 101.940], ["M6", 32.750, 101.940], ["M6", 35.250, 101.940], ["M6", 37.750, 101.940], ["M6", 40.250, 101.940], ["M6", 42.750, 101.940], ["M6", 45.250, 101.940], ["M6", 47.750, 101.940], ["M6", 50.250, 101.940], ["M6", 52.750, 101.940], ["M6", 55.250, 101.940], ["M6", 57.750, 101.940], ["M6", 60.250, 101.940], ["M6", 62.750, 101.940], ["M6", 65.250, 101.940], ["M6", 67.750, 101.940], ["M6", 70.250, 101.940], ["M6", 72.750, 101.940], ["M6", 75.250, 101.940], ["M6", 77.750, 101.940], ["M6", 80.250, 101.940], ["M6", 82.750, 101.940], ["M6", 85.250, 101.940], ["M6", 87.750, 101.940], ["M6", 90.250, 101.940], ["M6", 2.750, 107.340], ["M6", 5.250, 107.340], ["M6", 7.750, 107.340], ["M6", 10.250, 107.340], ["M6", 12.750, 107.340], ["M6", 15.250, 107.340], ["M6", 17.750, 107.340], ["M6", 20.250, 107.340], ["M6", 22.750, 107.340], ["M6", 25.250, 107.340], ["M6", 27.750, 107.340], ["M6", 30.250, 107.340], ["M6", 32.750, 107.340], ["M6", 35.250, 107.340], ["M6", 37.750, 107.340], ["M6", 40.250, 107.340], ["M6", 42.750, 107.340], ["M6", 45.250, 107.340], ["M6", 47.750, 107.340], ["M6", 50.250, 107.340], ["M6", 52.750, 107.340], ["M6", 55.250, 107.340], ["M6", 57.750, 107.340], ["M6", 60.250, 107.340], ["M6", 62.750, 107.340], ["M6", 65.250, 107.340], ["M6", 67.750, 107.340], ["M6", 70.250, 107.340], ["M6", 72.750, 107.340], ["M6", 75.250, 107.340], ["M6", 77.750, 107.340], ["M6", 80.250, 107.340], ["M6", 82.750, 107.340], ["M6", 85.250, 107.340], ["M6", 87.750, 107.340], ["M6", 90.250, 107.340], ["M6", 2.750, 112.740], ["M6", 5.250, 112.740], ["M6", 7.750, 112.740], ["M6", 10.250, 112.740], ["M6", 12.750, 112.740], ["M6", 15.250, 112.740], ["M6", 17.750, 112.740], ["M6", 20.250, 112.740], ["M6", 22.750, 112.740], ["M6", 25.250, 112.740], ["M6", 27.750, 112.740], ["M6", 30.250, 112.740], ["M6", 32.750, 112.740], ["M6", 35.250, 112.740], ["M6", 37.750, 112.740], ["M6", 40.250, 112.740], ["M6", 42.750, 112.740], ["M6", 45.250, 112.740], ["M6", 47.750, 112.740], ["M6", 50.250, 112.740], ["M6", 52.750, 112.740], ["M6", 55.250, 112.740], ["M6", 57.750, 112.740], ["M6", 60.250, 112.740], ["M6", 62.750, 112.740], ["M6", 65.250, 112.740], ["M6", 67.750, 112.740], ["M6", 70.250, 112.740], ["M6", 72.750, 112.740], ["M6", 75.250, 112.740], ["M6", 77.750, 112.740], ["M6", 80.250, 112.740], ["M6", 82.750, 112.740], ["M6", 85.250, 112.740], ["M6", 87.750, 112.740], ["M6", 90.250, 112.740], ["M6", 2.750, 118.140], ["M6", 5.250, 118.140], ["M6", 7.750, 118.140], ["M6", 10.250, 118.140], ["M6", 12.750, 118.140], ["M6", 15.250, 118.140], ["M6", 17.750, 118.140], ["M6", 20.250, 118.140], ["M6", 22.750, 118.140], ["M6", 25.250, 118.140], ["M6", 27.750, 118.140], ["M6", 30.250, 118.140], ["M6", 32.750, 118.140], ["M6", 35.250, 118.140], ["M6", 37.750, 118.140], ["M6", 40.250, 118.140], ["M6", 42.750, 118.140], ["M6", 45.250, 118.140], ["M6", 47.750, 118.140], ["M6", 50.250, 118.140], ["M6", 52.750, 118.140], ["M6", 55.250, 118.140], ["M6", 57.750, 118.140], ["M6", 60.250, 118.140], ["M6", 62.750, 118.140], ["M6", 65.250, 118.140], ["M6", 67.750, 118.140], ["M6", 70.250, 118.140], ["M6", 72.750, 118.140], ["M6", 75.250, 118.140], ["M6", 77.750, 118.140], ["M6", 80.250, 118.140], ["M6", 82.750, 118.140], ["M6", 85.250, 118.140], ["M6", 87.750, 118.140], ["M6", 90.250, 118.140]]
sources.VSS = [["M6", 1.500, 2.040], ["M6", 4.000, 2.040], ["M6", 6.500, 2.040], ["M6", 9.000, 2.040], ["M6", 11.500, 2.040], ["M6", 14.000, 2.040], ["M6", 16.500, 2.040], ["M6", 19.000, 2.040], ["M6", 21.500, 2.040], ["M6", 24.000, 2.040], ["M6", 26.500, 2.040], ["M6", 29.000, 2.040], ["M6", 31.500, 2.040], ["M6", 34.000, 2.040], ["M6", 36.500, 2.040], ["M6", 39.000, 2.040], ["M6", 41.500, 2.040], ["M6", 44.000, 2.040], ["M6", 46.500, 2.040], ["M6", 49.000, 2.040], ["M6", 51.500, 2.040], ["M6", 54.000, 2.040], ["M6", 56.500, 2.040], ["M6", 59.000, 2.040], ["M6", 61.500, 2.040], ["M6", 64.000, 2.040], ["M6", 66.500, 2.040], ["M6", 69.000, 2.040], ["M6", 71.500, 2.040], ["M6", 74.000, 2.040], ["M6", 76.500, 2.040], ["M6", 79.000, 2.040], ["M6", 81.500, 2.040], ["M6", 84.000, 2.040], ["M6", 86.500, 2.040], ["M6", 89.000, 2.040], ["M6", 1.500, 7.440], ["M6", 4.000, 7.440], ["M6", 6.500, 7.440], ["M6", 9.000, 7.440], ["M6", 11.500, 7.440], ["M6", 14.000, 7.440], ["M6", 16.500, 7.440], ["M6", 19.000, 7.440], ["M6", 21.500, 7.440], ["M6", 24.000, 7.440], ["M6", 26.500, 7.440], ["M6", 29.000, 7.440], ["M6", 31.500, 7.440], ["M6", 34.000, 7.440], ["M6", 36.500, 7.440], ["M6", 39.000, 7.440], ["M6", 41.500, 7.440], ["M6", 44.000, 7.440], ["M6", 46.500, 7.440], ["M6", 49.000, 7.440], ["M6", 51.500, 7.440], ["M6", 54.000, 7.440], ["M6", 56.500, 7.440], ["M6", 59.000, 7.440], ["M6", 61.500, 7.440], ["M6", 64.000, 7.440], ["M6", 66.500, 7.440], ["M6", 69.000, 7.440], ["M6", 71.500, 7.440], ["M6", 74.000, 7.440], ["M6", 76.500, 7.440], ["M6", 79.000, 7.440], ["M6", 81.500, 7.440], ["M6", 84.000, 7.440], ["M6", 86.500, 7.440], ["M6", 89.000, 7.440], ["M6", 1.500, 12.840], ["M6", 4.000, 12.840], ["M6", 6.500, 12.840], ["M6", 9.000, 12.840], ["M6", 11.500, 12.840], ["M6", 14.000, 12.840], ["M6", 16.500, 12.840], ["M6", 19.000, 12.840], ["M6", 21.500, 12.840], ["M6", 24.000, 12.840], ["M6", 26.500, 12.840], ["M6", 29.000, 12.840], ["M6", 31.500, 12.840], ["M6", 34.000, 12.840], ["M6", 36.500, 12.840], ["M6", 39.000, 12.840], ["M6", 41.500, 12.840], ["M6", 44.000, 12.840], ["M6", 46.500, 12.840], ["M6", 49.000, 12.840], ["M6", 51.500, 12.840], ["M6", 54.000, 12.840], ["M6", 56.500, 12.840], ["M6", 59.000, 12.840], ["M6", 61.500, 12.840], ["M6", 64.000, 12.840], ["M6", 66.500, 12.840], ["M6", 69.000, 12.840], ["M6", 71.500, 12.840], ["M6", 74.000, 12.840], ["M6", 76.500, 12.840], ["M6", 79.000, 12.840], ["M6", 81.500, 12.840], ["M6", 84.000, 12.840], ["M6", 86.500, 12.840], ["M6", 89.000, 12.840], ["M6", 1.500, 18.240], ["M6", 4.000, 18.240], ["M6", 6.500, 18.240], ["M6", 9.000, 18.240], ["M6", 11.500, 18.240], ["M6", 14.000, 18.240], ["M6", 16.500, 18.240], ["M6", 19.000, 18.240], ["M6", 21.500, 18.240], ["M6", 24.000, 18.240], ["M6", 26.500, 18.240], ["M6", 29.000, 18.240], ["M6", 31.500, 18.240], ["M6", 34.000, 18.240], ["M6", 36.500, 18.240], ["M6", 39.000, 18.240], ["M6", 41.500, 18.240], ["M6", 44.000, 18.240], ["M6", 46.500, 18.240], ["M6", 49.000, 18.240], ["M6", 51.500, 18.240], ["M6", 54.000, 18.240], ["M6", 56.500, 18.240], ["M6", 59.000, 18.240], ["M6", 61.500, 18.240], ["M6", 64.000, 18.240], ["M6", 66.500, 18.240], ["M6", 69.000, 18.240], ["M6", 71.500, 18.240], ["M6", 74.000, 18.240], ["M6", 76.500, 18.240], ["M6", 79.000, 18.240], ["M6", 81.500, 18.240], ["M6", 84.000, 18.240], ["M6", 86.500, 18.240], ["M6", 89.000, 18.240], ["M6", 1.500, 23.640], ["M6", 4.000, 23.640], ["M6", 6.500, 23.640], ["M6", 9.000, 23.640], ["M6", 11.500, 23.640], ["M6", 14.000, 23.640], ["M6", 16.500, 23.640], ["M6", 19.000, 23.640], ["M6", 21.500, 23.640], ["M6", 24.000, 23.640], ["M6", 26.500, 23.640], ["M6", 29.000, 23.640], ["M6", 31.500, 23.640], ["M6", 34.000, 23.640], ["M6", 36.500, 23.640], ["M6", 39.000, 23.640], ["M6", 41.500, 23.640], ["M6", 44.000, 23.640], ["M6", 46.500, 23.640], ["M6", 49.000, 23.640], ["M6", 51.500, 23.640], ["M6", 54.000, 23.640], ["M6", 56.500, 23.640], ["M6", 59.000, 23.640], ["M6", 61.500, 23.640], ["M6", 64.000, 23.640], ["M6", 66.500, 23.640], ["M6", 69.000, 23.640], ["M6", 71.500, 23.640], ["M6", 74.000, 23.640], ["M6", 76.500, 23.640], ["M6", 79.000, 23.640], ["M6", 81.500, 23.640], ["M6", 84.000, 23.640], ["M6", 86.500, 23.640], ["M6", 89.000, 23.640], ["M6", 1.500, 29.040], ["M6", 4.000, 29.040], ["M6", 6.500, 29.040], ["M6", 9.000, 29.040], ["M6", 11.500, 29.040], ["M6", 14.000, 29.040], ["M6", 16.500, 29.040], ["M6", 19.000, 29.040], ["M6", 21.500, 29.040], ["M6", 24.000, 29.040], ["M6", 26.500, 29.040], ["M6", 29.000, 29.040], ["M6", 31.500, 29.040], ["M6", 34.000, 29.040], ["M6", 36.500, 29.040], ["M6", 39.000, 29.040], ["M6", 41.500, 29.040], ["M6", 44.000, 29.040], ["M6", 46.500, 29.040], ["M6", 49.000, 29.040], ["M6", 51.500, 29.040], ["M6", 54.000, 29.040], ["M6", 56.500, 29.040], ["M6", 59.000, 29.040], ["M6", 61.500, 29.040], ["M6", 64.000, 29.040], ["M6", 66.500, 29.040], ["M6", 69.000, 29.040], ["M6", 71.500, 29.040], ["M6", 74.000, 29.040], ["M6", 76.500, 29.040], ["M6", 79.000, 29.040], ["M6", 81.500, 29.040], ["M6", 84.000, 29.040], ["M6", 86.500, 29.040], ["M6", 89.000, 29.040], ["M6", 1.500, 34.440], ["M6", 4.000, 34.440], ["M6", 6.500, 34.440], ["M6", 9.000, 34.440], ["M6", 11.500, 34.440], ["M6", 14.000, 34.440], ["M6", 16.500, 34.440], ["M6", 19.000, 34.440], ["M6", 21.500, 34.440], ["M6", 24.000, 34.440], ["M6", 26.500, 34.440], ["M6", 29.000, 34.440], ["M6", 31.500, 34.440], ["M6", 34.000, 34.440], ["M6", 36.500, 34.440], ["M6", 39.000, 34.440], ["M6", 41.500, 34.440], ["M6", 44.000, 34.440], ["M6", 46.500, 34.440], ["M6", 49.000, 34.440], ["M6", 51.500, 34.440], ["M6", 54.000, 34.440], ["M6", 56.500, 34.440], ["M6", 59.000, 34.440], ["M6", 61.500, 34.440], ["M6", 64.000, 34.440], ["M6", 66.500, 34.440], ["M6", 69.000, 34.440], ["M6", 71.500, 34.440], ["M6", 74.000, 34.440], ["M6", 76.500, 34.440], ["M6", 79.000, 34.440], ["M6", 81.500, 34.440], ["M6", 84.000, 34.440], ["M6", 86.500, 34.440], ["M6", 89.000, 34.440], ["M6", 1.500, 39.840], ["M6", 4.000, 39.840], ["M6", 6.500, 39.840], ["M6", 9.000, 39.840], ["M6", 11.500, 39.840], ["M6", 14.000, 39.840], ["M6", 16.500, 39.840], ["M6", 19.000, 39.840], ["M6", 21.500, 39.840], ["M6", 24.000, 39.840], ["M6", 26.500, 39.840], ["M6", 29.000, 39.840], ["M6", 31.500, 39.840], ["M6", 34.000, 39.840], ["M6", 36.500, 39.840], ["M6", 39.000, 39.840], ["M6", 41.500, 39.840], ["M6", 44.000, 39.840], ["M6", 46.500, 39.840], ["M6", 49.000, 39.840], ["M6", 51.500, 39.840], ["M6", 54.000, 39.840], ["M6", 56.500, 39.840], ["M6", 59.000, 39.840], ["M6", 61.500, 39.840], ["M6", 64.000, 39.840], ["M6", 66.500, 39.840], ["M6", 69.000, 39.840], ["M6", 71.500, 39.840], ["M6", 74.000, 39.840], ["M6", 76.500, 39.840], ["M6", 79.000, 39.840], ["M6", 81.500, 39.840], ["M6", 84.000, 39.840], ["M6", 86.500, 39.840], ["M6", 89.000, 39.840], ["M6", 1.500, 45.240], ["M6", 4.000, 45.240], ["M6", 6.500, 45.240], ["M6", 9.000, 45.240], ["M6", 11.500, 45.240], ["M6", 14.000, 45.240], ["M6", 16.500, 45.240], ["M6", 19.000, 45.240], ["M6", 21.500, 45.240], ["M6", 24.000, 45.240], ["M6", 26.500, 45.240], ["M6", 29.000, 45.240], ["M6", 31.500, 45.240], ["M6", 34.000, 45.240], ["M6", 36.500, 45.240], ["M6", 39.000, 45.240], ["M6", 41.500, 45.240], ["M6", 44.000, 45.240], ["M6", 46.500, 45.240], ["M6", 49.000, 45.240], ["M6", 51.500, 45.240], ["M6", 54.000, 45.240], ["M6", 56.500, 45.240], ["M6", 59.000, 45.240], ["M6", 61.500, 45.240], ["M6", 64.000, 45.240], ["M6", 66.500, 45.240], ["M6", 69.000, 45.240], ["M6", 71.500, 45.240], ["M6", 74.000, 45.240], ["M6", 76.500, 45.240], ["M6", 79.000, 45.240], ["M6", 81.500, 45.240], ["M6", 84.000, 45.240], ["M6", 86.500, 45.240], ["M6", 89.000, 45.240], ["M6", 1.500, 50.640], ["M6", 4.000, 50.640], ["M6", 6.500, 50.640], ["M6", 9.000, 50.640], ["M6", 11.500, 50.640], ["M6", 14.000, 50.640], ["M6", 16.500, 50.640], ["M6", 19.000, 50.640], ["M6", 21.500, 50.640], ["M6", 24.000, 50.640], ["M6", 26.500, 50.640], ["M6", 29.000, 50.640], ["M6", 31.500, 50.640], ["M6", 34.000, 50.640], ["M6", 36.500, 50.640], ["M6", 39.000, 50.640], ["M6", 41.500, 50.640], ["M6", 44.000, 50.640], ["M6", 46.500, 50.640], ["M6", 49.000, 50.640], ["M6", 51.500, 50.640], ["M6", 54.000, 50.640], ["M6", 56.500, 50.640], ["M6", 59.000, 50.640], ["M6", 61.500, 50.640], ["M6", 64.000, 50.640], ["M6", 66.500, 50.640], ["M6", 69.000, 50.640], ["M6", 71.500, 50.640], ["M6", 74.000, 50.640], ["M6", 76.500, 50.640], ["M6", 79.000, 50.640], ["M6", 81.500, 50.640], ["M6", 84.000, 50.640], ["M6", 86.500, 50.640], ["M6", 89.000, 50.640], ["M6", 1.500, 56.040], ["M6", 4.000, 56.040], ["M6", 6.500, 56.040], ["M6", 9.000, 56.040], ["M6", 11.500, 56.040], ["M6", 14.000, 56.040], ["M6", 16.500, 56.040], ["M6", 19.000, 56.040], ["M6", 21.500, 56.040], ["M6", 24.000, 56.040], ["M6", 26.500, 56.040], ["M6", 29.000, 56.040], ["M6", 31.500, 56.040], ["M6", 34.000, 56.040], ["M6", 36.500, 56.040], ["M6", 39.000, 56.040], ["M6", 41.500, 56.040], ["M6", 44.000, 56.040], ["M6", 46.500, 56.040], ["M6", 49.000, 56.040], ["M6", 51.500, 56.040], ["M6", 54.000, 56.040], ["M6", 56.500, 56.040], ["M6", 59.000, 56.040], ["M6", 61.500, 56.040], ["M6", 64.000, 56.040], ["M6", 66.500, 56.040], ["M6", 69.000, 56.040], ["M6", 71.500, 56.040], ["M6", 74.000, 56.040], ["M6", 76.500, 56.040], ["M6", 79.000, 56.040], ["M6", 81.500, 56.040], ["M6", 84.000, 56.040], ["M6", 86.500, 56.040], ["M6", 89.000, 56.040], ["M6", 1.500, 61.440], ["M6", 4.000, 61.440], ["M6", 6.500, 61.440], ["M6", 9.000, 61.440], ["M6", 11.500, 61.440], ["M6", 14.000, 61.440], ["M6", 16.500, 61.440], ["M6", 19.000, 61.440], ["M6", 21.500, 61.440], ["M6", 24.000, 61.440], ["M6", 26.500, 61.440], ["M6", 29.000, 61.440], ["M6", 31.500, 61.440], ["M6", 34.000, 61.440], ["M6", 36.500, 61.440], ["M6", 39.000, 61.440], ["M6", 41.500, 61.440], ["M6", 44.000, 61.440], ["M6", 46.500, 61.440], ["M6", 49.000, 61.440], ["M6", 51.500, 61.440], ["M6", 54.000, 61.440], ["M6", 56.500, 61.440], ["M6", 59.000, 61.440], ["M6", 61.500, 61.440], ["M6", 64.000, 61.440], ["M6", 66.500, 61.440], ["M6", 69.000, 61.440], ["M6", 71.500, 61.440], ["M6", 74.000, 61.440], ["M6", 76.500, 61.440], ["M6", 79.000, 61.440], ["M6", 81.500, 61.440], ["M6", 84.000, 61.440], ["M6", 86.500, 61.440], ["M6", 89.000, 61.440], ["M6", 1.500, 66.840], ["M6", 4.000, 66.840], ["M6", 6.500, 66.840], ["M6", 9.000, 66.840], ["M6", 11.500, 66.840], ["M6", 14.000, 66.840], ["M6", 16.500, 66.840], ["M6", 19.000, 66.840], ["M6", 21.500, 66.840], ["M6", 24.000, 66.840], ["M6", 26.500, 66.840], ["M6", 29.000, 66.840], ["M6", 31.500, 66.840], ["M6", 34.000, 66.840], ["M6", 36.500, 66.840], ["M6", 39.000, 66.840], ["M6", 41.500, 66.840], ["M6", 44.000, 66.840], ["M6", 46.500, 66.840], ["M6", 49.000, 66.840], ["M6", 51.500, 66.840], ["M6", 54.000, 66.840], ["M6", 56.500, 66.840], ["M6", 59.000, 66.840], ["M6", 61.500, 66.840], ["M6", 64.000, 66.840], ["M6", 66.500, 66.840], ["M6", 69.000, 66.840], ["M6", 71.500, 66.840], ["M6", 74.000, 66.840], ["M6", 76.500, 66.840], ["M6", 79.000, 66.840], ["M6", 81.500, 66.840], ["M6", 84.000, 66.840], ["M6", 86.500, 66.840], ["M6", 89.000, 66.840], ["M6", 1.500, 72.240], ["M6", 4.000, 72.240], ["M6", 6.500, 72.240], ["M6", 9.000, 72.240], ["M6", 11.500, 72.240], ["M6", 14.000, 72.240], ["M6", 16.500, 72.240], ["M6", 19.000, 72.240], ["M6", 21.500, 72.240], ["M6", 24.000, 72.240], ["M6", 26.500, 72.240], ["M6", 29.000, 72.240], ["M6", 31.500, 72.240], ["M6", 34.000, 72.240], ["M6", 36.500, 72.240], ["M6", 39.000, 72.240], ["M6", 41.500, 72.240], ["M6", 44.000, 72.240], ["M6", 46.500, 72.240], ["M6", 49.000, 72.240], ["M6", 51.500, 72.240], ["M6", 54.000, 72.240], ["M6", 56.500, 72.240], ["M6", 59.000, 72.240], ["M6", 61.500, 72.240], ["M6", 64.000, 72.240], ["M6", 66.500, 72.240], ["M6", 69.000, 72.240], ["M6", 71.500, 72.240], ["M6", 74.000, 72.240], ["M6", 76.500, 72.240], ["M6", 79.000, 72.240], ["M6", 81.500, 72.240], ["M6", 84.000, 72.240], ["M6", 86.500, 72.240], ["M6", 89.000, 72.240], ["M6", 1.500, 77.640], ["M6", 4.000, 77.640], ["M6", 6.500, 77.640], ["M6", 9.000, 77.640], ["M6", 11.500, 77.640], ["M6", 14.000, 77.640], ["M6", 16.500, 77.640], ["M6", 19.000, 77.640], ["M6", 21.500, 77.640], ["M6", 24.000, 77.640], ["M6", 26.500, 77.640], ["M6", 29.000, 77.640], ["M6", 31.500, 77.640], ["M6", 34.000, 77.640], ["M6", 36.500, 77.640], ["M6", 39.000, 77.640], ["M6", 41.500, 77.640], ["M6", 44.000, 77.640], ["M6", 46.500, 77.640], ["M6", 49.000, 77.640], ["M6", 51.500, 77.640], ["M6", 54.000, 77.640], ["M6", 56.500, 77.640], ["M6", 59.000, 77.640], ["M6", 61.500, 77.640], ["M6", 64.000, 77.640], ["M6", 66.500, 77.640], ["M6", 69.000, 77.640], ["M6", 71.500, 77.640], ["M6", 74.000, 77.640], ["M6", 76.500, 77.640], ["M6", 79.000, 77.640], ["M6", 81.500, 77.640], ["M6", 84.000, 77.640], ["M6", 86.500, 77.640], ["M6", 89.000, 77.640], ["M6", 1.500, 83.040], ["M6", 4.000, 83.040], ["M6", 6.500, 83.040], ["M6", 9.000, 83.040], ["M6", 11.500, 83.040], ["M6", 14.000, 83.040], ["M6", 16.500, 83.040], ["M6", 19.000, 83.040], ["M6", 21.500, 83.040], ["M6", 24.000, 83.040], ["M6", 26.500, 83.040], ["M6", 29.000, 83.040], ["M6", 31.500, 83.040], ["M6", 34.000, 83.040], ["M6", 36.500, 83.040], ["M6", 39.000, 83.040], ["M6", 41.500, 83.040], ["M6", 44.000, 83.040], ["M6", 46.500, 83.040], ["M6", 49.000, 83.040], ["M6", 51.500, 83.040], ["M6", 54.000, 83.040], ["M6", 56.500, 83.040], ["M6", 59.000, 83.040], ["M6", 61.500, 83.040], ["M6", 64.000, 83.040], ["M6", 66.500, 83.040], ["M6", 69.000, 83.040], ["M6", 71.500, 83.040], ["M6", 74.000, 83.040], ["M6", 76.500, 83.040], ["M6", 79.000, 83.040], ["M6", 81.500, 83.040], ["M6", 84.000, 83.040], ["M6", 86.500, 83.040], ["M6", 89.000, 83.040], ["M6", 1.500, 88.440], ["M6", 4.000, 88.440], ["M6", 6.500, 88.440], ["M6", 9.000, 88.440], ["M6", 11.500, 88.440], ["M6", 14.000, 88.440], ["M6", 16.500, 88.440], ["M6", 19.000, 88.440], ["M6", 21.500, 88.440], ["M6", 24.000, 88.440], ["M6", 26.500, 88.440], ["M6", 29.000, 88.440], ["M6", 31.500, 88.440], ["M6", 34.000, 88.440], ["M6", 36.500, 88.440], ["M6", 39.000, 88.440], ["M6", 41.500, 88.440], ["M6", 44.000, 88.440], ["M6", 46.500, 88.440], ["M6", 49.000, 88.440], ["M6", 51.500, 88.440], ["M6", 54.000, 88.440], ["M6", 56.500, 88.440], ["M6", 59.000, 88.440], ["M6", 61.500, 88.440], ["M6", 64.000, 88.440], ["M6", 66.500, 88.440], ["M6", 69.000, 88.440], ["M6", 71.500, 88.440], ["M6", 74.000, 88.440], ["M6", 76.500, 88.440], ["M6", 79.000, 88.440], ["M6", 81.500, 88.440], ["M6", 84.000, 88.440], ["M6", 86.500, 88.440], ["M6", 89.000, 88.440], ["M6", 1.500, 93.840], ["M6", 4.000, 93.840], ["M6", 6.500, 93.840], ["M6", 9.000, 93.840], ["M6", 11.500, 93.840], ["M6", 14.000, 93.840], ["M6", 16.500, 93.840], ["M6", 19.000, 93.840], ["M6", 21.500, 93.840], ["M6", 24.000, 93.840], ["M6", 26.500, 93.840], ["M6", 29.000, 93.840], ["M6", 31.500, 93.840], ["M6", 34.000, 93.840], ["M6", 36.500, 93.840], ["M6", 39.000, 93.840], ["M6", 41.500, 93.840], ["M6", 44.000, 93.840], ["M6", 46.500, 93.840], ["M6", 49.000, 93.840], ["M6", 51.500, 93.840], ["M6", 54.000, 93.840], ["M6", 56.500, 93.840], ["M6", 59.000, 93.840], ["M6", 61.500, 93.840], ["M6", 64.000, 93.840], ["M6", 66.500, 93.840], ["M6", 69.000, 93.840], ["M6", 71.500, 93.840], ["M6", 74.000, 93.840], ["M6", 76.500, 93.840], ["M6", 79.000, 93.840], ["M6", 81.500, 93.840], ["M6", 84.000, 93.840], ["M6", 86.500, 93.840], ["M6", 89.000, 93.840], ["M6", 1.500, 99.240], ["M6", 4.000, 99.240], ["M6", 6.500, 99.240], ["M6", 9.000, 99.240], ["M6", 11.500, 99.240], ["M6", 14.000, 99.240], ["M6", 16.500, 99.240], ["M6", 19.000, 99.240], ["M6", 21.500, 99.240], ["M6", 24.000, 99.240], ["M6", 26.500, 99.240], ["M6", 29.000, 99.240], ["M6", 31.500, 99.240], ["M6", 34.000, 99.240], ["M6", 36.500, 99.240], ["M6", 39.000, 99.240], ["M6", 41.500, 99.240], ["M6", 44.000, 99.240], ["M6", 46.500, 99.240], ["M6", 49.000, 99.240], ["M6", 51.500, 99.240], ["M6", 54.000, 99.240], ["M6", 56.500, 99.240], ["M6", 59.000, 99.240], ["M6", 61.500, 99.240], ["M6", 64.000, 99.240], ["M6", 66.500, 99.240], ["M6", 69.000, 99.240], ["M6", 71.500, 99.240], ["M6", 74.000, 99.240], ["M6", 76.500, 99.240], ["M6", 79.000, 99.240], ["M6", 81.500, 99.240], ["M6", 84.000, 99.240], ["M6", 86.500, 99.240], ["M6", 89.000, 99.240], ["M6", 1.500, 104.640], ["M6", 4.000, 104.640], ["M6", 6.500, 104.640], ["M6", 9.000, 104.640], ["M6", 11.500, 104.640], ["M6", 14.000, 104.640], ["M6", 16.500, 104.640], ["M6", 19.000, 104.640], ["M6", 21.500, 104.640], ["M6", 24.000, 104.640], ["M6", 26.500, 104.640], ["M6", 29.000, 104.640], ["M6", 31.500, 104.640], ["M6", 34.000, 104.640], ["M6", 36.500, 104.640], ["M6", 39.000, 104.640], ["M6", 41.500, 104.640], ["M6", 44.000, 104.640], ["M6", 46.500, 104.640], ["M6", 49.000, 104.640], ["M6", 51.500, 104.640], ["M6", 54.000, 104.640], ["M6", 56.500, 104.640], ["M6", 59.000, 104.640], ["M6", 61.500, 104.640], ["M6", 64.000, 104.640], ["M6", 66.500, 104.640], ["M6", 69.000, 104.640], ["M6", 71.500, 104.640], ["M6", 74.000, 104.640], ["M6", 76.500, 104.640], ["M6", 79.000, 104.640], ["M6", 81.500, 104.640], ["M6", 84.000, 104.640], ["M6", 86.500, 104.640], ["M6", 89.000, 104.640], ["M6", 1.500, 110.040], ["M6", 4.000, 110.040], ["M6", 6.500, 110.040], ["M6", 9.000, 110.040], ["M6", 11.500, 110.040], ["M6", 14.000, 110.040], ["M6", 16.500, 110.040], ["M6", 19.000, 110.040], ["M6", 21.500, 110.040], ["M6", 24.000, 110.040], ["M6", 26.500, 110.040], ["M6", 29.000, 110.040], ["M6", 31.500, 110.040], ["M6", 34.000, 110.040], ["M6", 36.500, 110.040], ["M6", 39.000, 110.040], ["M6", 41.500, 110.040], ["M6", 44.000, 110.040], ["M6", 46.500, 110.040], ["M6", 49.000, 110.040], ["M6", 51.500, 110.040], ["M6", 54.000, 110.040], ["M6", 56.500, 110.040], ["M6", 59.000, 110.040], ["M6", 61.500, 110.040], ["M6", 64.000, 110.040], ["M6", 66.500, 110.040], ["M6", 69.000, 110.040], ["M6", 71.500, 110.040], ["M6", 74.000, 110.040], ["M6", 76.500, 110.040], ["M6", 79.000, 110.040], ["M6", 81.500, 110.040], ["M6", 84.000, 110.040], ["M6", 86.500, 110.040], ["M6", 89.000, 110.040], ["M6", 1.500, 115.440], ["M6", 4.000, 115.440], ["M6", 6.500, 115.440], ["M6", 9.000, 115.440], ["M6", 11.500, 115.440], ["M6", 14.000, 115.440], ["M6", 16.500, 115.440], ["M6", 19.000, 115.440], ["M6", 21.500, 115.440], ["M6", 24.000, 115.440], ["M6", 26.500, 115.440], ["M6", 29.000, 115.440], ["M6", 31.500, 115.440], ["M6", 34.000, 115.440], ["M6", 36.500, 115.440], ["M6", 39.000, 115.440], ["M6", 41.500, 115.440], ["M6", 44.000, 115.440], ["M6", 46.500, 115.440], ["M6", 49.000, 115.440], ["M6", 51.500, 115.440], ["M6", 54.000, 115.440], ["M6", 56.500, 115.440], ["M6", 59.000, 115.440], ["M6", 61.500, 115.440], ["M6", 64.000, 115.440], ["M6", 66.500, 115.440], ["M6", 69.000, 115.440], ["M6", 71.500, 115.440], ["M6", 74.000, 115.440], ["M6", 76.500, 115.440], ["M6", 79.000, 115.440], ["M6", 81.500, 115.440], ["M6", 84.000, 115.440], ["M6", 86.500, 115.440], ["M6", 89.000, 115.440], ["M6", 1.500, 120.840], ["M6", 4.000, 120.840], ["M6", 6.500, 120.840], ["M6", 9.000, 120.840], ["M6", 11.500, 120.840], ["M6", 14.000, 120.840], ["M6", 16.500, 120.840], ["M6", 19.000, 120.840], ["M6", 21.500, 120.840], ["M6", 24.000, 120.840], ["M6", 26.500, 120.840], ["M6", 29.000, 120.840], ["M6", 31.500, 120.840], ["M6", 34.000, 120.840], ["M6", 36.500, 120.840], ["M6", 39.000, 120.840], ["M6", 41.500, 120.840], ["M6", 44.000, 120.840], ["M6", 46.500, 120.840], ["M6", 49.000, 120.840], ["M6", 51.500, 120.840], ["M6", 54.000, 120.840], ["M6", 56.500, 120.840], ["M6", 59.000, 120.840], ["M6", 61.500, 120.840], ["M6", 64.000, 120.840], ["M6", 66.500, 120.840], ["M6", 69.000, 120.840], ["M6", 71.500, 120.840], ["M6", 74.000, 120.840], ["M6", 76.500, 120.840], ["M6", 79.000, 120.840], ["M6", 81.500, 120.840], ["M6", 84.000, 120.840], ["M6", 86.500, 120.840], ["M6", 89.000, 120.840]]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
