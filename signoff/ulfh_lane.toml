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
sources.VDD = [["M6", 4.000, 4.740], ["M6", 9.000, 4.740], ["M6", 14.000, 4.740], ["M6", 19.000, 4.740], ["M6", 24.000, 4.740], ["M6", 29.000, 4.740], ["M6", 34.000, 4.740], ["M6", 39.000, 4.740], ["M6", 44.000, 4.740], ["M6", 49.000, 4.740], ["M6", 54.000, 4.740], ["M6", 59.000, 4.740], ["M6", 64.000, 4.740], ["M6", 69.000, 4.740], ["M6", 74.000, 4.740], ["M6", 79.000, 4.740], ["M6", 84.000, 4.740], ["M6", 89.000, 4.740], ["M6", 4.000, 10.140], ["M6", 9.000, 10.140], ["M6", 14.000, 10.140], ["M6", 19.000, 10.140], ["M6", 24.000, 10.140], ["M6", 29.000, 10.140], ["M6", 34.000, 10.140], ["M6", 39.000, 10.140], ["M6", 44.000, 10.140], ["M6", 49.000, 10.140], ["M6", 54.000, 10.140], ["M6", 59.000, 10.140], ["M6", 64.000, 10.140], ["M6", 69.000, 10.140], ["M6", 74.000, 10.140], ["M6", 79.000, 10.140], ["M6", 84.000, 10.140], ["M6", 89.000, 10.140], ["M6", 4.000, 15.540], ["M6", 9.000, 15.540], ["M6", 14.000, 15.540], ["M6", 19.000, 15.540], ["M6", 24.000, 15.540], ["M6", 29.000, 15.540], ["M6", 34.000, 15.540], ["M6", 39.000, 15.540], ["M6", 44.000, 15.540], ["M6", 49.000, 15.540], ["M6", 54.000, 15.540], ["M6", 59.000, 15.540], ["M6", 64.000, 15.540], ["M6", 69.000, 15.540], ["M6", 74.000, 15.540], ["M6", 79.000, 15.540], ["M6", 84.000, 15.540], ["M6", 89.000, 15.540], ["M6", 4.000, 20.940], ["M6", 9.000, 20.940], ["M6", 14.000, 20.940], ["M6", 19.000, 20.940], ["M6", 24.000, 20.940], ["M6", 29.000, 20.940], ["M6", 34.000, 20.940], ["M6", 39.000, 20.940], ["M6", 44.000, 20.940], ["M6", 49.000, 20.940], ["M6", 54.000, 20.940], ["M6", 59.000, 20.940], ["M6", 64.000, 20.940], ["M6", 69.000, 20.940], ["M6", 74.000, 20.940], ["M6", 79.000, 20.940], ["M6", 84.000, 20.940], ["M6", 89.000, 20.940], ["M6", 4.000, 26.340], ["M6", 9.000, 26.340], ["M6", 14.000, 26.340], ["M6", 19.000, 26.340], ["M6", 24.000, 26.340], ["M6", 29.000, 26.340], ["M6", 34.000, 26.340], ["M6", 39.000, 26.340], ["M6", 44.000, 26.340], ["M6", 49.000, 26.340], ["M6", 54.000, 26.340], ["M6", 59.000, 26.340], ["M6", 64.000, 26.340], ["M6", 69.000, 26.340], ["M6", 74.000, 26.340], ["M6", 79.000, 26.340], ["M6", 84.000, 26.340], ["M6", 89.000, 26.340], ["M6", 4.000, 31.740], ["M6", 9.000, 31.740], ["M6", 14.000, 31.740], ["M6", 19.000, 31.740], ["M6", 24.000, 31.740], ["M6", 29.000, 31.740], ["M6", 34.000, 31.740], ["M6", 39.000, 31.740], ["M6", 44.000, 31.740], ["M6", 49.000, 31.740], ["M6", 54.000, 31.740], ["M6", 59.000, 31.740], ["M6", 64.000, 31.740], ["M6", 69.000, 31.740], ["M6", 74.000, 31.740], ["M6", 79.000, 31.740], ["M6", 84.000, 31.740], ["M6", 89.000, 31.740], ["M6", 4.000, 37.140], ["M6", 9.000, 37.140], ["M6", 14.000, 37.140], ["M6", 19.000, 37.140], ["M6", 24.000, 37.140], ["M6", 29.000, 37.140], ["M6", 34.000, 37.140], ["M6", 39.000, 37.140], ["M6", 44.000, 37.140], ["M6", 49.000, 37.140], ["M6", 54.000, 37.140], ["M6", 59.000, 37.140], ["M6", 64.000, 37.140], ["M6", 69.000, 37.140], ["M6", 74.000, 37.140], ["M6", 79.000, 37.140], ["M6", 84.000, 37.140], ["M6", 89.000, 37.140], ["M6", 4.000, 42.540], ["M6", 9.000, 42.540], ["M6", 14.000, 42.540], ["M6", 19.000, 42.540], ["M6", 24.000, 42.540], ["M6", 29.000, 42.540], ["M6", 34.000, 42.540], ["M6", 39.000, 42.540], ["M6", 44.000, 42.540], ["M6", 49.000, 42.540], ["M6", 54.000, 42.540], ["M6", 59.000, 42.540], ["M6", 64.000, 42.540], ["M6", 69.000, 42.540], ["M6", 74.000, 42.540], ["M6", 79.000, 42.540], ["M6", 84.000, 42.540], ["M6", 89.000, 42.540], ["M6", 4.000, 47.940], ["M6", 9.000, 47.940], ["M6", 14.000, 47.940], ["M6", 19.000, 47.940], ["M6", 24.000, 47.940], ["M6", 29.000, 47.940], ["M6", 34.000, 47.940], ["M6", 39.000, 47.940], ["M6", 44.000, 47.940], ["M6", 49.000, 47.940], ["M6", 54.000, 47.940], ["M6", 59.000, 47.940], ["M6", 64.000, 47.940], ["M6", 69.000, 47.940], ["M6", 74.000, 47.940], ["M6", 79.000, 47.940], ["M6", 84.000, 47.940], ["M6", 89.000, 47.940], ["M6", 4.000, 53.340], ["M6", 9.000, 53.340], ["M6", 14.000, 53.340], ["M6", 19.000, 53.340], ["M6", 24.000, 53.340], ["M6", 29.000, 53.340], ["M6", 34.000, 53.340], ["M6", 39.000, 53.340], ["M6", 44.000, 53.340], ["M6", 49.000, 53.340], ["M6", 54.000, 53.340], ["M6", 59.000, 53.340], ["M6", 64.000, 53.340], ["M6", 69.000, 53.340], ["M6", 74.000, 53.340], ["M6", 79.000, 53.340], ["M6", 84.000, 53.340], ["M6", 89.000, 53.340], ["M6", 4.000, 58.740], ["M6", 9.000, 58.740], ["M6", 14.000, 58.740], ["M6", 19.000, 58.740], ["M6", 24.000, 58.740], ["M6", 29.000, 58.740], ["M6", 34.000, 58.740], ["M6", 39.000, 58.740], ["M6", 44.000, 58.740], ["M6", 49.000, 58.740], ["M6", 54.000, 58.740], ["M6", 59.000, 58.740], ["M6", 64.000, 58.740], ["M6", 69.000, 58.740], ["M6", 74.000, 58.740], ["M6", 79.000, 58.740], ["M6", 84.000, 58.740], ["M6", 89.000, 58.740], ["M6", 4.000, 64.140], ["M6", 9.000, 64.140], ["M6", 14.000, 64.140], ["M6", 19.000, 64.140], ["M6", 24.000, 64.140], ["M6", 29.000, 64.140], ["M6", 34.000, 64.140], ["M6", 39.000, 64.140], ["M6", 44.000, 64.140], ["M6", 49.000, 64.140], ["M6", 54.000, 64.140], ["M6", 59.000, 64.140], ["M6", 64.000, 64.140], ["M6", 69.000, 64.140], ["M6", 74.000, 64.140], ["M6", 79.000, 64.140], ["M6", 84.000, 64.140], ["M6", 89.000, 64.140], ["M6", 4.000, 69.540], ["M6", 9.000, 69.540], ["M6", 14.000, 69.540], ["M6", 19.000, 69.540], ["M6", 24.000, 69.540], ["M6", 29.000, 69.540], ["M6", 34.000, 69.540], ["M6", 39.000, 69.540], ["M6", 44.000, 69.540], ["M6", 49.000, 69.540], ["M6", 54.000, 69.540], ["M6", 59.000, 69.540], ["M6", 64.000, 69.540], ["M6", 69.000, 69.540], ["M6", 74.000, 69.540], ["M6", 79.000, 69.540], ["M6", 84.000, 69.540], ["M6", 89.000, 69.540], ["M6", 4.000, 74.940], ["M6", 9.000, 74.940], ["M6", 14.000, 74.940], ["M6", 19.000, 74.940], ["M6", 24.000, 74.940], ["M6", 29.000, 74.940], ["M6", 34.000, 74.940], ["M6", 39.000, 74.940], ["M6", 44.000, 74.940], ["M6", 49.000, 74.940], ["M6", 54.000, 74.940], ["M6", 59.000, 74.940], ["M6", 64.000, 74.940], ["M6", 69.000, 74.940], ["M6", 74.000, 74.940], ["M6", 79.000, 74.940], ["M6", 84.000, 74.940], ["M6", 89.000, 74.940], ["M6", 4.000, 80.340], ["M6", 9.000, 80.340], ["M6", 14.000, 80.340], ["M6", 19.000, 80.340], ["M6", 24.000, 80.340], ["M6", 29.000, 80.340], ["M6", 34.000, 80.340], ["M6", 39.000, 80.340], ["M6", 44.000, 80.340], ["M6", 49.000, 80.340], ["M6", 54.000, 80.340], ["M6", 59.000, 80.340], ["M6", 64.000, 80.340], ["M6", 69.000, 80.340], ["M6", 74.000, 80.340], ["M6", 79.000, 80.340], ["M6", 84.000, 80.340], ["M6", 89.000, 80.340], ["M6", 4.000, 85.740], ["M6", 9.000, 85.740], ["M6", 14.000, 85.740], ["M6", 19.000, 85.740], ["M6", 24.000, 85.740], ["M6", 29.000, 85.740], ["M6", 34.000, 85.740], ["M6", 39.000, 85.740], ["M6", 44.000, 85.740], ["M6", 49.000, 85.740], ["M6", 54.000, 85.740], ["M6", 59.000, 85.740], ["M6", 64.000, 85.740], ["M6", 69.000, 85.740], ["M6", 74.000, 85.740], ["M6", 79.000, 85.740], ["M6", 84.000, 85.740], ["M6", 89.000, 85.740], ["M6", 4.000, 91.140], ["M6", 9.000, 91.140], ["M6", 14.000, 91.140], ["M6", 19.000, 91.140], ["M6", 24.000, 91.140], ["M6", 29.000, 91.140], ["M6", 34.000, 91.140], ["M6", 39.000, 91.140], ["M6", 44.000, 91.140], ["M6", 49.000, 91.140], ["M6", 54.000, 91.140], ["M6", 59.000, 91.140], ["M6", 64.000, 91.140], ["M6", 69.000, 91.140], ["M6", 74.000, 91.140], ["M6", 79.000, 91.140], ["M6", 84.000, 91.140], ["M6", 89.000, 91.140], ["M6", 4.000, 96.540], ["M6", 9.000, 96.540], ["M6", 14.000, 96.540], ["M6", 19.000, 96.540], ["M6", 24.000, 96.540], ["M6", 29.000, 96.540], ["M6", 34.000, 96.540], ["M6", 39.000, 96.540], ["M6", 44.000, 96.540], ["M6", 49.000, 96.540], ["M6", 54.000, 96.540], ["M6", 59.000, 96.540], ["M6", 64.000, 96.540], ["M6", 69.000, 96.540], ["M6", 74.000, 96.540], ["M6", 79.000, 96.540], ["M6", 84.000, 96.540], ["M6", 89.000, 96.540], ["M6", 4.000, 101.940], ["M6", 9.000, 101.940], ["M6", 14.000, 101.940], ["M6", 19.000, 101.940], ["M6", 24.000, 101.940], ["M6", 29.000, 101.940], ["M6", 34.000, 101.940], ["M6", 39.000, 101.940], ["M6", 44.000, 101.940], ["M6", 49.000, 101.940], ["M6", 54.000, 101.940], ["M6", 59.000, 101.940], ["M6", 64.000, 101.940], ["M6", 69.000, 101.940], ["M6", 74.000, 101.940], ["M6", 79.000, 101.940], ["M6", 84.000, 101.940], ["M6", 89.000, 101.940], ["M6", 4.000, 107.340], ["M6", 9.000, 107.340], ["M6", 14.000, 107.340], ["M6", 19.000, 107.340], ["M6", 24.000, 107.340], ["M6", 29.000, 107.340], ["M6", 34.000, 107.340], ["M6", 39.000, 107.340], ["M6", 44.000, 107.340], ["M6", 49.000, 107.340], ["M6", 54.000, 107.340], ["M6", 59.000, 107.340], ["M6", 64.000, 107.340], ["M6", 69.000, 107.340], ["M6", 74.000, 107.340], ["M6", 79.000, 107.340], ["M6", 84.000, 107.340], ["M6", 89.000, 107.340], ["M6", 4.000, 112.740], ["M6", 9.000, 112.740], ["M6", 14.000, 112.740], ["M6", 19.000, 112.740], ["M6", 24.000, 112.740], ["M6", 29.000, 112.740], ["M6", 34.000, 112.740], ["M6", 39.000, 112.740], ["M6", 44.000, 112.740], ["M6", 49.000, 112.740], ["M6", 54.000, 112.740], ["M6", 59.000, 112.740], ["M6", 64.000, 112.740], ["M6", 69.000, 112.740], ["M6", 74.000, 112.740], ["M6", 79.000, 112.740], ["M6", 84.000, 112.740], ["M6", 89.000, 112.740], ["M6", 4.000, 118.140], ["M6", 9.000, 118.140], ["M6", 14.000, 118.140], ["M6", 19.000, 118.140], ["M6", 24.000, 118.140], ["M6", 29.000, 118.140], ["M6", 34.000, 118.140], ["M6", 39.000, 118.140], ["M6", 44.000, 118.140], ["M6", 49.000, 118.140], ["M6", 54.000, 118.140], ["M6", 59.000, 118.140], ["M6", 64.000, 118.140], ["M6", 69.000, 118.140], ["M6", 74.000, 118.140], ["M6", 79.000, 118.140], ["M6", 84.000, 118.140], ["M6", 89.000, 118.140]]
sources.VSS = [["M6", 1.500, 2.040], ["M6", 6.500, 2.040], ["M6", 11.500, 2.040], ["M6", 16.500, 2.040], ["M6", 21.500, 2.040], ["M6", 26.500, 2.040], ["M6", 31.500, 2.040], ["M6", 36.500, 2.040], ["M6", 41.500, 2.040], ["M6", 46.500, 2.040], ["M6", 51.500, 2.040], ["M6", 56.500, 2.040], ["M6", 61.500, 2.040], ["M6", 66.500, 2.040], ["M6", 71.500, 2.040], ["M6", 76.500, 2.040], ["M6", 81.500, 2.040], ["M6", 86.500, 2.040], ["M6", 1.500, 7.440], ["M6", 6.500, 7.440], ["M6", 11.500, 7.440], ["M6", 16.500, 7.440], ["M6", 21.500, 7.440], ["M6", 26.500, 7.440], ["M6", 31.500, 7.440], ["M6", 36.500, 7.440], ["M6", 41.500, 7.440], ["M6", 46.500, 7.440], ["M6", 51.500, 7.440], ["M6", 56.500, 7.440], ["M6", 61.500, 7.440], ["M6", 66.500, 7.440], ["M6", 71.500, 7.440], ["M6", 76.500, 7.440], ["M6", 81.500, 7.440], ["M6", 86.500, 7.440], ["M6", 1.500, 12.840], ["M6", 6.500, 12.840], ["M6", 11.500, 12.840], ["M6", 16.500, 12.840], ["M6", 21.500, 12.840], ["M6", 26.500, 12.840], ["M6", 31.500, 12.840], ["M6", 36.500, 12.840], ["M6", 41.500, 12.840], ["M6", 46.500, 12.840], ["M6", 51.500, 12.840], ["M6", 56.500, 12.840], ["M6", 61.500, 12.840], ["M6", 66.500, 12.840], ["M6", 71.500, 12.840], ["M6", 76.500, 12.840], ["M6", 81.500, 12.840], ["M6", 86.500, 12.840], ["M6", 1.500, 18.240], ["M6", 6.500, 18.240], ["M6", 11.500, 18.240], ["M6", 16.500, 18.240], ["M6", 21.500, 18.240], ["M6", 26.500, 18.240], ["M6", 31.500, 18.240], ["M6", 36.500, 18.240], ["M6", 41.500, 18.240], ["M6", 46.500, 18.240], ["M6", 51.500, 18.240], ["M6", 56.500, 18.240], ["M6", 61.500, 18.240], ["M6", 66.500, 18.240], ["M6", 71.500, 18.240], ["M6", 76.500, 18.240], ["M6", 81.500, 18.240], ["M6", 86.500, 18.240], ["M6", 1.500, 23.640], ["M6", 6.500, 23.640], ["M6", 11.500, 23.640], ["M6", 16.500, 23.640], ["M6", 21.500, 23.640], ["M6", 26.500, 23.640], ["M6", 31.500, 23.640], ["M6", 36.500, 23.640], ["M6", 41.500, 23.640], ["M6", 46.500, 23.640], ["M6", 51.500, 23.640], ["M6", 56.500, 23.640], ["M6", 61.500, 23.640], ["M6", 66.500, 23.640], ["M6", 71.500, 23.640], ["M6", 76.500, 23.640], ["M6", 81.500, 23.640], ["M6", 86.500, 23.640], ["M6", 1.500, 29.040], ["M6", 6.500, 29.040], ["M6", 11.500, 29.040], ["M6", 16.500, 29.040], ["M6", 21.500, 29.040], ["M6", 26.500, 29.040], ["M6", 31.500, 29.040], ["M6", 36.500, 29.040], ["M6", 41.500, 29.040], ["M6", 46.500, 29.040], ["M6", 51.500, 29.040], ["M6", 56.500, 29.040], ["M6", 61.500, 29.040], ["M6", 66.500, 29.040], ["M6", 71.500, 29.040], ["M6", 76.500, 29.040], ["M6", 81.500, 29.040], ["M6", 86.500, 29.040], ["M6", 1.500, 34.440], ["M6", 6.500, 34.440], ["M6", 11.500, 34.440], ["M6", 16.500, 34.440], ["M6", 21.500, 34.440], ["M6", 26.500, 34.440], ["M6", 31.500, 34.440], ["M6", 36.500, 34.440], ["M6", 41.500, 34.440], ["M6", 46.500, 34.440], ["M6", 51.500, 34.440], ["M6", 56.500, 34.440], ["M6", 61.500, 34.440], ["M6", 66.500, 34.440], ["M6", 71.500, 34.440], ["M6", 76.500, 34.440], ["M6", 81.500, 34.440], ["M6", 86.500, 34.440], ["M6", 1.500, 39.840], ["M6", 6.500, 39.840], ["M6", 11.500, 39.840], ["M6", 16.500, 39.840], ["M6", 21.500, 39.840], ["M6", 26.500, 39.840], ["M6", 31.500, 39.840], ["M6", 36.500, 39.840], ["M6", 41.500, 39.840], ["M6", 46.500, 39.840], ["M6", 51.500, 39.840], ["M6", 56.500, 39.840], ["M6", 61.500, 39.840], ["M6", 66.500, 39.840], ["M6", 71.500, 39.840], ["M6", 76.500, 39.840], ["M6", 81.500, 39.840], ["M6", 86.500, 39.840], ["M6", 1.500, 45.240], ["M6", 6.500, 45.240], ["M6", 11.500, 45.240], ["M6", 16.500, 45.240], ["M6", 21.500, 45.240], ["M6", 26.500, 45.240], ["M6", 31.500, 45.240], ["M6", 36.500, 45.240], ["M6", 41.500, 45.240], ["M6", 46.500, 45.240], ["M6", 51.500, 45.240], ["M6", 56.500, 45.240], ["M6", 61.500, 45.240], ["M6", 66.500, 45.240], ["M6", 71.500, 45.240], ["M6", 76.500, 45.240], ["M6", 81.500, 45.240], ["M6", 86.500, 45.240], ["M6", 1.500, 50.640], ["M6", 6.500, 50.640], ["M6", 11.500, 50.640], ["M6", 16.500, 50.640], ["M6", 21.500, 50.640], ["M6", 26.500, 50.640], ["M6", 31.500, 50.640], ["M6", 36.500, 50.640], ["M6", 41.500, 50.640], ["M6", 46.500, 50.640], ["M6", 51.500, 50.640], ["M6", 56.500, 50.640], ["M6", 61.500, 50.640], ["M6", 66.500, 50.640], ["M6", 71.500, 50.640], ["M6", 76.500, 50.640], ["M6", 81.500, 50.640], ["M6", 86.500, 50.640], ["M6", 1.500, 56.040], ["M6", 6.500, 56.040], ["M6", 11.500, 56.040], ["M6", 16.500, 56.040], ["M6", 21.500, 56.040], ["M6", 26.500, 56.040], ["M6", 31.500, 56.040], ["M6", 36.500, 56.040], ["M6", 41.500, 56.040], ["M6", 46.500, 56.040], ["M6", 51.500, 56.040], ["M6", 56.500, 56.040], ["M6", 61.500, 56.040], ["M6", 66.500, 56.040], ["M6", 71.500, 56.040], ["M6", 76.500, 56.040], ["M6", 81.500, 56.040], ["M6", 86.500, 56.040], ["M6", 1.500, 61.440], ["M6", 6.500, 61.440], ["M6", 11.500, 61.440], ["M6", 16.500, 61.440], ["M6", 21.500, 61.440], ["M6", 26.500, 61.440], ["M6", 31.500, 61.440], ["M6", 36.500, 61.440], ["M6", 41.500, 61.440], ["M6", 46.500, 61.440], ["M6", 51.500, 61.440], ["M6", 56.500, 61.440], ["M6", 61.500, 61.440], ["M6", 66.500, 61.440], ["M6", 71.500, 61.440], ["M6", 76.500, 61.440], ["M6", 81.500, 61.440], ["M6", 86.500, 61.440], ["M6", 1.500, 66.840], ["M6", 6.500, 66.840], ["M6", 11.500, 66.840], ["M6", 16.500, 66.840], ["M6", 21.500, 66.840], ["M6", 26.500, 66.840], ["M6", 31.500, 66.840], ["M6", 36.500, 66.840], ["M6", 41.500, 66.840], ["M6", 46.500, 66.840], ["M6", 51.500, 66.840], ["M6", 56.500, 66.840], ["M6", 61.500, 66.840], ["M6", 66.500, 66.840], ["M6", 71.500, 66.840], ["M6", 76.500, 66.840], ["M6", 81.500, 66.840], ["M6", 86.500, 66.840], ["M6", 1.500, 72.240], ["M6", 6.500, 72.240], ["M6", 11.500, 72.240], ["M6", 16.500, 72.240], ["M6", 21.500, 72.240], ["M6", 26.500, 72.240], ["M6", 31.500, 72.240], ["M6", 36.500, 72.240], ["M6", 41.500, 72.240], ["M6", 46.500, 72.240], ["M6", 51.500, 72.240], ["M6", 56.500, 72.240], ["M6", 61.500, 72.240], ["M6", 66.500, 72.240], ["M6", 71.500, 72.240], ["M6", 76.500, 72.240], ["M6", 81.500, 72.240], ["M6", 86.500, 72.240], ["M6", 1.500, 77.640], ["M6", 6.500, 77.640], ["M6", 11.500, 77.640], ["M6", 16.500, 77.640], ["M6", 21.500, 77.640], ["M6", 26.500, 77.640], ["M6", 31.500, 77.640], ["M6", 36.500, 77.640], ["M6", 41.500, 77.640], ["M6", 46.500, 77.640], ["M6", 51.500, 77.640], ["M6", 56.500, 77.640], ["M6", 61.500, 77.640], ["M6", 66.500, 77.640], ["M6", 71.500, 77.640], ["M6", 76.500, 77.640], ["M6", 81.500, 77.640], ["M6", 86.500, 77.640], ["M6", 1.500, 83.040], ["M6", 6.500, 83.040], ["M6", 11.500, 83.040], ["M6", 16.500, 83.040], ["M6", 21.500, 83.040], ["M6", 26.500, 83.040], ["M6", 31.500, 83.040], ["M6", 36.500, 83.040], ["M6", 41.500, 83.040], ["M6", 46.500, 83.040], ["M6", 51.500, 83.040], ["M6", 56.500, 83.040], ["M6", 61.500, 83.040], ["M6", 66.500, 83.040], ["M6", 71.500, 83.040], ["M6", 76.500, 83.040], ["M6", 81.500, 83.040], ["M6", 86.500, 83.040], ["M6", 1.500, 88.440], ["M6", 6.500, 88.440], ["M6", 11.500, 88.440], ["M6", 16.500, 88.440], ["M6", 21.500, 88.440], ["M6", 26.500, 88.440], ["M6", 31.500, 88.440], ["M6", 36.500, 88.440], ["M6", 41.500, 88.440], ["M6", 46.500, 88.440], ["M6", 51.500, 88.440], ["M6", 56.500, 88.440], ["M6", 61.500, 88.440], ["M6", 66.500, 88.440], ["M6", 71.500, 88.440], ["M6", 76.500, 88.440], ["M6", 81.500, 88.440], ["M6", 86.500, 88.440], ["M6", 1.500, 93.840], ["M6", 6.500, 93.840], ["M6", 11.500, 93.840], ["M6", 16.500, 93.840], ["M6", 21.500, 93.840], ["M6", 26.500, 93.840], ["M6", 31.500, 93.840], ["M6", 36.500, 93.840], ["M6", 41.500, 93.840], ["M6", 46.500, 93.840], ["M6", 51.500, 93.840], ["M6", 56.500, 93.840], ["M6", 61.500, 93.840], ["M6", 66.500, 93.840], ["M6", 71.500, 93.840], ["M6", 76.500, 93.840], ["M6", 81.500, 93.840], ["M6", 86.500, 93.840], ["M6", 1.500, 99.240], ["M6", 6.500, 99.240], ["M6", 11.500, 99.240], ["M6", 16.500, 99.240], ["M6", 21.500, 99.240], ["M6", 26.500, 99.240], ["M6", 31.500, 99.240], ["M6", 36.500, 99.240], ["M6", 41.500, 99.240], ["M6", 46.500, 99.240], ["M6", 51.500, 99.240], ["M6", 56.500, 99.240], ["M6", 61.500, 99.240], ["M6", 66.500, 99.240], ["M6", 71.500, 99.240], ["M6", 76.500, 99.240], ["M6", 81.500, 99.240], ["M6", 86.500, 99.240], ["M6", 1.500, 104.640], ["M6", 6.500, 104.640], ["M6", 11.500, 104.640], ["M6", 16.500, 104.640], ["M6", 21.500, 104.640], ["M6", 26.500, 104.640], ["M6", 31.500, 104.640], ["M6", 36.500, 104.640], ["M6", 41.500, 104.640], ["M6", 46.500, 104.640], ["M6", 51.500, 104.640], ["M6", 56.500, 104.640], ["M6", 61.500, 104.640], ["M6", 66.500, 104.640], ["M6", 71.500, 104.640], ["M6", 76.500, 104.640], ["M6", 81.500, 104.640], ["M6", 86.500, 104.640], ["M6", 1.500, 110.040], ["M6", 6.500, 110.040], ["M6", 11.500, 110.040], ["M6", 16.500, 110.040], ["M6", 21.500, 110.040], ["M6", 26.500, 110.040], ["M6", 31.500, 110.040], ["M6", 36.500, 110.040], ["M6", 41.500, 110.040], ["M6", 46.500, 110.040], ["M6", 51.500, 110.040], ["M6", 56.500, 110.040], ["M6", 61.500, 110.040], ["M6", 66.500, 110.040], ["M6", 71.500, 110.040], ["M6", 76.500, 110.040], ["M6", 81.500, 110.040], ["M6", 86.500, 110.040], ["M6", 1.500, 115.440], ["M6", 6.500, 115.440], ["M6", 11.500, 115.440], ["M6", 16.500, 115.440], ["M6", 21.500, 115.440], ["M6", 26.500, 115.440], ["M6", 31.500, 115.440], ["M6", 36.500, 115.440], ["M6", 41.500, 115.440], ["M6", 46.500, 115.440], ["M6", 51.500, 115.440], ["M6", 56.500, 115.440], ["M6", 61.500, 115.440], ["M6", 66.500, 115.440], ["M6", 71.500, 115.440], ["M6", 76.500, 115.440], ["M6", 81.500, 115.440], ["M6", 86.500, 115.440], ["M6", 1.500, 120.840], ["M6", 6.500, 120.840], ["M6", 11.500, 120.840], ["M6", 16.500, 120.840], ["M6", 21.500, 120.840], ["M6", 26.500, 120.840], ["M6", 31.500, 120.840], ["M6", 36.500, 120.840], ["M6", 41.500, 120.840], ["M6", 46.500, 120.840], ["M6", 51.500, 120.840], ["M6", 56.500, 120.840], ["M6", 61.500, 120.840], ["M6", 66.500, 120.840], ["M6", 71.500, 120.840], ["M6", 76.500, 120.840], ["M6", 81.500, 120.840], ["M6", 86.500, 120.840]]
