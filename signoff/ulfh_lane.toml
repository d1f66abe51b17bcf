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

# The top's register files, for the bench, which runs the lane inside the top.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# The lane's own testbench, which drives the lane ports directly.
[[extra_bench]]
top = "ulfh_lane_tb"
files = ["tb/ulfh_tb_pkg.sv", "tb/ulfh_lane_tb.sv"]
plusargs = ["+test=traffic", "+test=mbist", "+test=reset"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and stitches the four chains"

# SUPPLY POINTS
# The source lines below are generated from the top's M7 landings on the lane's M6 straps by flow/power_sources.py
# (make power-sources); make check-power-sources holds them to the grid.
[power]
sources.VDD = [["M6", 3.596, 4.740], ["M6", 13.596, 4.740], ["M6", 23.596, 4.740], ["M6", 33.596, 4.740], ["M6", 43.596, 4.740], ["M6", 53.596, 4.740], ["M6", 63.596, 4.740], ["M6", 73.596, 4.740], ["M6", 83.596, 4.740], ["M6", 3.596, 10.140], ["M6", 13.596, 10.140], ["M6", 23.596, 10.140], ["M6", 33.596, 10.140], ["M6", 43.596, 10.140], ["M6", 53.596, 10.140], ["M6", 63.596, 10.140], ["M6", 73.596, 10.140], ["M6", 83.596, 10.140], ["M6", 3.596, 15.540], ["M6", 13.596, 15.540], ["M6", 23.596, 15.540], ["M6", 33.596, 15.540], ["M6", 43.596, 15.540], ["M6", 53.596, 15.540], ["M6", 63.596, 15.540], ["M6", 73.596, 15.540], ["M6", 83.596, 15.540], ["M6", 3.596, 20.940], ["M6", 13.596, 20.940], ["M6", 23.596, 20.940], ["M6", 33.596, 20.940], ["M6", 43.596, 20.940], ["M6", 53.596, 20.940], ["M6", 63.596, 20.940], ["M6", 73.596, 20.940], ["M6", 83.596, 20.940], ["M6", 3.596, 26.340], ["M6", 13.596, 26.340], ["M6", 23.596, 26.340], ["M6", 33.596, 26.340], ["M6", 43.596, 26.340], ["M6", 53.596, 26.340], ["M6", 63.596, 26.340], ["M6", 73.596, 26.340], ["M6", 83.596, 26.340], ["M6", 3.596, 31.740], ["M6", 13.596, 31.740], ["M6", 23.596, 31.740], ["M6", 33.596, 31.740], ["M6", 43.596, 31.740], ["M6", 53.596, 31.740], ["M6", 63.596, 31.740], ["M6", 73.596, 31.740], ["M6", 83.596, 31.740], ["M6", 3.596, 37.140], ["M6", 13.596, 37.140], ["M6", 23.596, 37.140], ["M6", 33.596, 37.140], ["M6", 43.596, 37.140], ["M6", 53.596, 37.140], ["M6", 63.596, 37.140], ["M6", 73.596, 37.140], ["M6", 83.596, 37.140], ["M6", 3.596, 42.540], ["M6", 13.596, 42.540], ["M6", 23.596, 42.540], ["M6", 33.596, 42.540], ["M6", 43.596, 42.540], ["M6", 53.596, 42.540], ["M6", 63.596, 42.540], ["M6", 73.596, 42.540], ["M6", 83.596, 42.540], ["M6", 3.596, 47.940], ["M6", 13.596, 47.940], ["M6", 23.596, 47.940], ["M6", 33.596, 47.940], ["M6", 43.596, 47.940], ["M6", 53.596, 47.940], ["M6", 63.596, 47.940], ["M6", 73.596, 47.940], ["M6", 83.596, 47.940], ["M6", 3.596, 53.340], ["M6", 13.596, 53.340], ["M6", 23.596, 53.340], ["M6", 33.596, 53.340], ["M6", 43.596, 53.340], ["M6", 53.596, 53.340], ["M6", 63.596, 53.340], ["M6", 73.596, 53.340], ["M6", 83.596, 53.340], ["M6", 3.596, 58.740], ["M6", 13.596, 58.740], ["M6", 23.596, 58.740], ["M6", 33.596, 58.740], ["M6", 43.596, 58.740], ["M6", 53.596, 58.740], ["M6", 63.596, 58.740], ["M6", 73.596, 58.740], ["M6", 83.596, 58.740], ["M6", 3.596, 64.140], ["M6", 13.596, 64.140], ["M6", 23.596, 64.140], ["M6", 33.596, 64.140], ["M6", 43.596, 64.140], ["M6", 53.596, 64.140], ["M6", 63.596, 64.140], ["M6", 73.596, 64.140], ["M6", 83.596, 64.140], ["M6", 3.596, 69.540], ["M6", 13.596, 69.540], ["M6", 23.596, 69.540], ["M6", 33.596, 69.540], ["M6", 43.596, 69.540], ["M6", 53.596, 69.540], ["M6", 63.596, 69.540], ["M6", 73.596, 69.540], ["M6", 83.596, 69.540], ["M6", 3.596, 74.940], ["M6", 13.596, 74.940], ["M6", 23.596, 74.940], ["M6", 33.596, 74.940], ["M6", 43.596, 74.940], ["M6", 53.596, 74.940], ["M6", 63.596, 74.940], ["M6", 73.596, 74.940], ["M6", 83.596, 74.940], ["M6", 3.596, 80.340], ["M6", 13.596, 80.340], ["M6", 23.596, 80.340], ["M6", 33.596, 80.340], ["M6", 43.596, 80.340], ["M6", 53.596, 80.340], ["M6", 63.596, 80.340], ["M6", 73.596, 80.340], ["M6", 83.596, 80.340], ["M6", 3.596, 85.740], ["M6", 13.596, 85.740], ["M6", 23.596, 85.740], ["M6", 33.596, 85.740], ["M6", 43.596, 85.740], ["M6", 53.596, 85.740], ["M6", 63.596, 85.740], ["M6", 73.596, 85.740], ["M6", 83.596, 85.740], ["M6", 3.596, 91.140], ["M6", 13.596, 91.140], ["M6", 23.596, 91.140], ["M6", 33.596, 91.140], ["M6", 43.596, 91.140], ["M6", 53.596, 91.140], ["M6", 63.596, 91.140], ["M6", 73.596, 91.140], ["M6", 83.596, 91.140], ["M6", 3.596, 96.540], ["M6", 13.596, 96.540], ["M6", 23.596, 96.540], ["M6", 33.596, 96.540], ["M6", 43.596, 96.540], ["M6", 53.596, 96.540], ["M6", 63.596, 96.540], ["M6", 73.596, 96.540], ["M6", 83.596, 96.540], ["M6", 3.596, 101.940], ["M6", 13.596, 101.940], ["M6", 23.596, 101.940], ["M6", 33.596, 101.940], ["M6", 43.596, 101.940], ["M6", 53.596, 101.940], ["M6", 63.596, 101.940], ["M6", 73.596, 101.940], ["M6", 83.596, 101.940], ["M6", 3.596, 107.340], ["M6", 13.596, 107.340], ["M6", 23.596, 107.340], ["M6", 33.596, 107.340], ["M6", 43.596, 107.340], ["M6", 53.596, 107.340], ["M6", 63.596, 107.340], ["M6", 73.596, 107.340], ["M6", 83.596, 107.340], ["M6", 3.596, 112.740], ["M6", 13.596, 112.740], ["M6", 23.596, 112.740], ["M6", 33.596, 112.740], ["M6", 43.596, 112.740], ["M6", 53.596, 112.740], ["M6", 63.596, 112.740], ["M6", 73.596, 112.740], ["M6", 83.596, 112.740], ["M6", 3.596, 118.140], ["M6", 13.596, 118.140], ["M6", 23.596, 118.140], ["M6", 33.596, 118.140], ["M6", 43.596, 118.140], ["M6", 53.596, 118.140], ["M6", 63.596, 118.140], ["M6", 73.596, 118.140], ["M6", 83.596, 118.140]]
sources.VSS = [["M6", 8.596, 2.040], ["M6", 18.596, 2.040], ["M6", 28.596, 2.040], ["M6", 38.596, 2.040], ["M6", 48.596, 2.040], ["M6", 58.596, 2.040], ["M6", 68.596, 2.040], ["M6", 78.596, 2.040], ["M6", 88.596, 2.040], ["M6", 8.596, 7.440], ["M6", 18.596, 7.440], ["M6", 28.596, 7.440], ["M6", 38.596, 7.440], ["M6", 48.596, 7.440], ["M6", 58.596, 7.440], ["M6", 68.596, 7.440], ["M6", 78.596, 7.440], ["M6", 88.596, 7.440], ["M6", 8.596, 12.840], ["M6", 18.596, 12.840], ["M6", 28.596, 12.840], ["M6", 38.596, 12.840], ["M6", 48.596, 12.840], ["M6", 58.596, 12.840], ["M6", 68.596, 12.840], ["M6", 78.596, 12.840], ["M6", 88.596, 12.840], ["M6", 8.596, 18.240], ["M6", 18.596, 18.240], ["M6", 28.596, 18.240], ["M6", 38.596, 18.240], ["M6", 48.596, 18.240], ["M6", 58.596, 18.240], ["M6", 68.596, 18.240], ["M6", 78.596, 18.240], ["M6", 88.596, 18.240], ["M6", 8.596, 23.640], ["M6", 18.596, 23.640], ["M6", 28.596, 23.640], ["M6", 38.596, 23.640], ["M6", 48.596, 23.640], ["M6", 58.596, 23.640], ["M6", 68.596, 23.640], ["M6", 78.596, 23.640], ["M6", 88.596, 23.640], ["M6", 8.596, 29.040], ["M6", 18.596, 29.040], ["M6", 28.596, 29.040], ["M6", 38.596, 29.040], ["M6", 48.596, 29.040], ["M6", 58.596, 29.040], ["M6", 68.596, 29.040], ["M6", 78.596, 29.040], ["M6", 88.596, 29.040], ["M6", 8.596, 34.440], ["M6", 18.596, 34.440], ["M6", 28.596, 34.440], ["M6", 38.596, 34.440], ["M6", 48.596, 34.440], ["M6", 58.596, 34.440], ["M6", 68.596, 34.440], ["M6", 78.596, 34.440], ["M6", 88.596, 34.440], ["M6", 8.596, 39.840], ["M6", 18.596, 39.840], ["M6", 28.596, 39.840], ["M6", 38.596, 39.840], ["M6", 48.596, 39.840], ["M6", 58.596, 39.840], ["M6", 68.596, 39.840], ["M6", 78.596, 39.840], ["M6", 88.596, 39.840], ["M6", 8.596, 45.240], ["M6", 18.596, 45.240], ["M6", 28.596, 45.240], ["M6", 38.596, 45.240], ["M6", 48.596, 45.240], ["M6", 58.596, 45.240], ["M6", 68.596, 45.240], ["M6", 78.596, 45.240], ["M6", 88.596, 45.240], ["M6", 8.596, 50.640], ["M6", 18.596, 50.640], ["M6", 28.596, 50.640], ["M6", 38.596, 50.640], ["M6", 48.596, 50.640], ["M6", 58.596, 50.640], ["M6", 68.596, 50.640], ["M6", 78.596, 50.640], ["M6", 88.596, 50.640], ["M6", 8.596, 56.040], ["M6", 18.596, 56.040], ["M6", 28.596, 56.040], ["M6", 38.596, 56.040], ["M6", 48.596, 56.040], ["M6", 58.596, 56.040], ["M6", 68.596, 56.040], ["M6", 78.596, 56.040], ["M6", 88.596, 56.040], ["M6", 8.596, 61.440], ["M6", 18.596, 61.440], ["M6", 28.596, 61.440], ["M6", 38.596, 61.440], ["M6", 48.596, 61.440], ["M6", 58.596, 61.440], ["M6", 68.596, 61.440], ["M6", 78.596, 61.440], ["M6", 88.596, 61.440], ["M6", 8.596, 66.840], ["M6", 18.596, 66.840], ["M6", 28.596, 66.840], ["M6", 38.596, 66.840], ["M6", 48.596, 66.840], ["M6", 58.596, 66.840], ["M6", 68.596, 66.840], ["M6", 78.596, 66.840], ["M6", 88.596, 66.840], ["M6", 8.596, 72.240], ["M6", 18.596, 72.240], ["M6", 28.596, 72.240], ["M6", 38.596, 72.240], ["M6", 48.596, 72.240], ["M6", 58.596, 72.240], ["M6", 68.596, 72.240], ["M6", 78.596, 72.240], ["M6", 88.596, 72.240], ["M6", 8.596, 77.640], ["M6", 18.596, 77.640], ["M6", 28.596, 77.640], ["M6", 38.596, 77.640], ["M6", 48.596, 77.640], ["M6", 58.596, 77.640], ["M6", 68.596, 77.640], ["M6", 78.596, 77.640], ["M6", 88.596, 77.640], ["M6", 8.596, 83.040], ["M6", 18.596, 83.040], ["M6", 28.596, 83.040], ["M6", 38.596, 83.040], ["M6", 48.596, 83.040], ["M6", 58.596, 83.040], ["M6", 68.596, 83.040], ["M6", 78.596, 83.040], ["M6", 88.596, 83.040], ["M6", 8.596, 88.440], ["M6", 18.596, 88.440], ["M6", 28.596, 88.440], ["M6", 38.596, 88.440], ["M6", 48.596, 88.440], ["M6", 58.596, 88.440], ["M6", 68.596, 88.440], ["M6", 78.596, 88.440], ["M6", 88.596, 88.440], ["M6", 8.596, 93.840], ["M6", 18.596, 93.840], ["M6", 28.596, 93.840], ["M6", 38.596, 93.840], ["M6", 48.596, 93.840], ["M6", 58.596, 93.840], ["M6", 68.596, 93.840], ["M6", 78.596, 93.840], ["M6", 88.596, 93.840], ["M6", 8.596, 99.240], ["M6", 18.596, 99.240], ["M6", 28.596, 99.240], ["M6", 38.596, 99.240], ["M6", 48.596, 99.240], ["M6", 58.596, 99.240], ["M6", 68.596, 99.240], ["M6", 78.596, 99.240], ["M6", 88.596, 99.240], ["M6", 8.596, 104.640], ["M6", 18.596, 104.640], ["M6", 28.596, 104.640], ["M6", 38.596, 104.640], ["M6", 48.596, 104.640], ["M6", 58.596, 104.640], ["M6", 68.596, 104.640], ["M6", 78.596, 104.640], ["M6", 88.596, 104.640], ["M6", 8.596, 110.040], ["M6", 18.596, 110.040], ["M6", 28.596, 110.040], ["M6", 38.596, 110.040], ["M6", 48.596, 110.040], ["M6", 58.596, 110.040], ["M6", 68.596, 110.040], ["M6", 78.596, 110.040], ["M6", 88.596, 110.040], ["M6", 8.596, 115.440], ["M6", 18.596, 115.440], ["M6", 28.596, 115.440], ["M6", 38.596, 115.440], ["M6", 48.596, 115.440], ["M6", 58.596, 115.440], ["M6", 68.596, 115.440], ["M6", 78.596, 115.440], ["M6", 88.596, 115.440], ["M6", 8.596, 120.840], ["M6", 18.596, 120.840], ["M6", 28.596, 120.840], ["M6", 38.596, 120.840], ["M6", 48.596, 120.840], ["M6", 58.596, 120.840], ["M6", 68.596, 120.840], ["M6", 78.596, 120.840], ["M6", 88.596, 120.840]]
