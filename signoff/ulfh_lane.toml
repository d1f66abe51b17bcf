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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and stitches the four chains"

[power]
sources.VDD = [["M6", 3.580, 4.740], ["M6", 13.580, 4.740], ["M6", 23.580, 4.740], ["M6", 33.580, 4.740], ["M6", 43.580, 4.740], ["M6", 53.580, 4.740], ["M6", 63.580, 4.740], ["M6", 73.580, 4.740], ["M6", 83.580, 4.740], ["M6", 3.580, 10.140], ["M6", 13.580, 10.140], ["M6", 23.580, 10.140], ["M6", 33.580, 10.140], ["M6", 43.580, 10.140], ["M6", 53.580, 10.140], ["M6", 63.580, 10.140], ["M6", 73.580, 10.140], ["M6", 83.580, 10.140], ["M6", 3.580, 15.540], ["M6", 13.580, 15.540], ["M6", 23.580, 15.540], ["M6", 33.580, 15.540], ["M6", 43.580, 15.540], ["M6", 53.580, 15.540], ["M6", 63.580, 15.540], ["M6", 73.580, 15.540], ["M6", 83.580, 15.540], ["M6", 3.580, 20.940], ["M6", 13.580, 20.940], ["M6", 23.580, 20.940], ["M6", 33.580, 20.940], ["M6", 43.580, 20.940], ["M6", 53.580, 20.940], ["M6", 63.580, 20.940], ["M6", 73.580, 20.940], ["M6", 83.580, 20.940], ["M6", 3.580, 26.340], ["M6", 13.580, 26.340], ["M6", 23.580, 26.340], ["M6", 33.580, 26.340], ["M6", 43.580, 26.340], ["M6", 53.580, 26.340], ["M6", 63.580, 26.340], ["M6", 73.580, 26.340], ["M6", 83.580, 26.340], ["M6", 3.580, 31.740], ["M6", 13.580, 31.740], ["M6", 23.580, 31.740], ["M6", 33.580, 31.740], ["M6", 43.580, 31.740], ["M6", 53.580, 31.740], ["M6", 63.580, 31.740], ["M6", 73.580, 31.740], ["M6", 83.580, 31.740], ["M6", 3.580, 37.140], ["M6", 13.580, 37.140], ["M6", 23.580, 37.140], ["M6", 33.580, 37.140], ["M6", 43.580, 37.140], ["M6", 53.580, 37.140], ["M6", 63.580, 37.140], ["M6", 73.580, 37.140], ["M6", 83.580, 37.140], ["M6", 3.580, 42.540], ["M6", 13.580, 42.540], ["M6", 23.580, 42.540], ["M6", 33.580, 42.540], ["M6", 43.580, 42.540], ["M6", 53.580, 42.540], ["M6", 63.580, 42.540], ["M6", 73.580, 42.540], ["M6", 83.580, 42.540], ["M6", 3.580, 47.940], ["M6", 13.580, 47.940], ["M6", 23.580, 47.940], ["M6", 33.580, 47.940], ["M6", 43.580, 47.940], ["M6", 53.580, 47.940], ["M6", 63.580, 47.940], ["M6", 73.580, 47.940], ["M6", 83.580, 47.940], ["M6", 3.580, 53.340], ["M6", 13.580, 53.340], ["M6", 23.580, 53.340], ["M6", 33.580, 53.340], ["M6", 43.580, 53.340], ["M6", 53.580, 53.340], ["M6", 63.580, 53.340], ["M6", 73.580, 53.340], ["M6", 83.580, 53.340], ["M6", 3.580, 58.740], ["M6", 13.580, 58.740], ["M6", 23.580, 58.740], ["M6", 33.580, 58.740], ["M6", 43.580, 58.740], ["M6", 53.580, 58.740], ["M6", 63.580, 58.740], ["M6", 73.580, 58.740], ["M6", 83.580, 58.740], ["M6", 3.580, 64.140], ["M6", 13.580, 64.140], ["M6", 23.580, 64.140], ["M6", 33.580, 64.140], ["M6", 43.580, 64.140], ["M6", 53.580, 64.140], ["M6", 63.580, 64.140], ["M6", 73.580, 64.140], ["M6", 83.580, 64.140], ["M6", 3.580, 69.540], ["M6", 13.580, 69.540], ["M6", 23.580, 69.540], ["M6", 33.580, 69.540], ["M6", 43.580, 69.540], ["M6", 53.580, 69.540], ["M6", 63.580, 69.540], ["M6", 73.580, 69.540], ["M6", 83.580, 69.540], ["M6", 3.580, 74.940], ["M6", 13.580, 74.940], ["M6", 23.580, 74.940], ["M6", 33.580, 74.940], ["M6", 43.580, 74.940], ["M6", 53.580, 74.940], ["M6", 63.580, 74.940], ["M6", 73.580, 74.940], ["M6", 83.580, 74.940], ["M6", 3.580, 80.340], ["M6", 13.580, 80.340], ["M6", 23.580, 80.340], ["M6", 33.580, 80.340], ["M6", 43.580, 80.340], ["M6", 53.580, 80.340], ["M6", 63.580, 80.340], ["M6", 73.580, 80.340], ["M6", 83.580, 80.340], ["M6", 3.580, 85.740], ["M6", 13.580, 85.740], ["M6", 23.580, 85.740], ["M6", 33.580, 85.740], ["M6", 43.580, 85.740], ["M6", 53.580, 85.740], ["M6", 63.580, 85.740], ["M6", 73.580, 85.740], ["M6", 83.580, 85.740], ["M6", 3.580, 91.140], ["M6", 13.580, 91.140], ["M6", 23.580, 91.140], ["M6", 33.580, 91.140], ["M6", 43.580, 91.140], ["M6", 53.580, 91.140], ["M6", 63.580, 91.140], ["M6", 73.580, 91.140], ["M6", 83.580, 91.140], ["M6", 3.580, 96.540], ["M6", 13.580, 96.540], ["M6", 23.580, 96.540], ["M6", 33.580, 96.540], ["M6", 43.580, 96.540], ["M6", 53.580, 96.540], ["M6", 63.580, 96.540], ["M6", 73.580, 96.540], ["M6", 83.580, 96.540], ["M6", 3.580, 101.940], ["M6", 13.580, 101.940], ["M6", 23.580, 101.940], ["M6", 33.580, 101.940], ["M6", 43.580, 101.940], ["M6", 53.580, 101.940], ["M6", 63.580, 101.940], ["M6", 73.580, 101.940], ["M6", 83.580, 101.940], ["M6", 3.580, 107.340], ["M6", 13.580, 107.340], ["M6", 23.580, 107.340], ["M6", 33.580, 107.340], ["M6", 43.580, 107.340], ["M6", 53.580, 107.340], ["M6", 63.580, 107.340], ["M6", 73.580, 107.340], ["M6", 83.580, 107.340], ["M6", 3.580, 112.740], ["M6", 13.580, 112.740], ["M6", 23.580, 112.740], ["M6", 33.580, 112.740], ["M6", 43.580, 112.740], ["M6", 53.580, 112.740], ["M6", 63.580, 112.740], ["M6", 73.580, 112.740], ["M6", 83.580, 112.740], ["M6", 3.580, 118.140], ["M6", 13.580, 118.140], ["M6", 23.580, 118.140], ["M6", 33.580, 118.140], ["M6", 43.580, 118.140], ["M6", 53.580, 118.140], ["M6", 63.580, 118.140], ["M6", 73.580, 118.140], ["M6", 83.580, 118.140]]
sources.VSS = [["M6", 8.580, 2.040], ["M6", 18.580, 2.040], ["M6", 28.580, 2.040], ["M6", 38.580, 2.040], ["M6", 48.580, 2.040], ["M6", 58.580, 2.040], ["M6", 68.580, 2.040], ["M6", 78.580, 2.040], ["M6", 88.580, 2.040], ["M6", 8.580, 7.440], ["M6", 18.580, 7.440], ["M6", 28.580, 7.440], ["M6", 38.580, 7.440], ["M6", 48.580, 7.440], ["M6", 58.580, 7.440], ["M6", 68.580, 7.440], ["M6", 78.580, 7.440], ["M6", 88.580, 7.440], ["M6", 8.580, 12.840], ["M6", 18.580, 12.840], ["M6", 28.580, 12.840], ["M6", 38.580, 12.840], ["M6", 48.580, 12.840], ["M6", 58.580, 12.840], ["M6", 68.580, 12.840], ["M6", 78.580, 12.840], ["M6", 88.580, 12.840], ["M6", 8.580, 18.240], ["M6", 18.580, 18.240], ["M6", 28.580, 18.240], ["M6", 38.580, 18.240], ["M6", 48.580, 18.240], ["M6", 58.580, 18.240], ["M6", 68.580, 18.240], ["M6", 78.580, 18.240], ["M6", 88.580, 18.240], ["M6", 8.580, 23.640], ["M6", 18.580, 23.640], ["M6", 28.580, 23.640], ["M6", 38.580, 23.640], ["M6", 48.580, 23.640], ["M6", 58.580, 23.640], ["M6", 68.580, 23.640], ["M6", 78.580, 23.640], ["M6", 88.580, 23.640], ["M6", 8.580, 29.040], ["M6", 18.580, 29.040], ["M6", 28.580, 29.040], ["M6", 38.580, 29.040], ["M6", 48.580, 29.040], ["M6", 58.580, 29.040], ["M6", 68.580, 29.040], ["M6", 78.580, 29.040], ["M6", 88.580, 29.040], ["M6", 8.580, 34.440], ["M6", 18.580, 34.440], ["M6", 28.580, 34.440], ["M6", 38.580, 34.440], ["M6", 48.580, 34.440], ["M6", 58.580, 34.440], ["M6", 68.580, 34.440], ["M6", 78.580, 34.440], ["M6", 88.580, 34.440], ["M6", 8.580, 39.840], ["M6", 18.580, 39.840], ["M6", 28.580, 39.840], ["M6", 38.580, 39.840], ["M6", 48.580, 39.840], ["M6", 58.580, 39.840], ["M6", 68.580, 39.840], ["M6", 78.580, 39.840], ["M6", 88.580, 39.840], ["M6", 8.580, 45.240], ["M6", 18.580, 45.240], ["M6", 28.580, 45.240], ["M6", 38.580, 45.240], ["M6", 48.580, 45.240], ["M6", 58.580, 45.240], ["M6", 68.580, 45.240], ["M6", 78.580, 45.240], ["M6", 88.580, 45.240], ["M6", 8.580, 50.640], ["M6", 18.580, 50.640], ["M6", 28.580, 50.640], ["M6", 38.580, 50.640], ["M6", 48.580, 50.640], ["M6", 58.580, 50.640], ["M6", 68.580, 50.640], ["M6", 78.580, 50.640], ["M6", 88.580, 50.640], ["M6", 8.580, 56.040], ["M6", 18.580, 56.040], ["M6", 28.580, 56.040], ["M6", 38.580, 56.040], ["M6", 48.580, 56.040], ["M6", 58.580, 56.040], ["M6", 68.580, 56.040], ["M6", 78.580, 56.040], ["M6", 88.580, 56.040], ["M6", 8.580, 61.440], ["M6", 18.580, 61.440], ["M6", 28.580, 61.440], ["M6", 38.580, 61.440], ["M6", 48.580, 61.440], ["M6", 58.580, 61.440], ["M6", 68.580, 61.440], ["M6", 78.580, 61.440], ["M6", 88.580, 61.440], ["M6", 8.580, 66.840], ["M6", 18.580, 66.840], ["M6", 28.580, 66.840], ["M6", 38.580, 66.840], ["M6", 48.580, 66.840], ["M6", 58.580, 66.840], ["M6", 68.580, 66.840], ["M6", 78.580, 66.840], ["M6", 88.580, 66.840], ["M6", 8.580, 72.240], ["M6", 18.580, 72.240], ["M6", 28.580, 72.240], ["M6", 38.580, 72.240], ["M6", 48.580, 72.240], ["M6", 58.580, 72.240], ["M6", 68.580, 72.240], ["M6", 78.580, 72.240], ["M6", 88.580, 72.240], ["M6", 8.580, 77.640], ["M6", 18.580, 77.640], ["M6", 28.580, 77.640], ["M6", 38.580, 77.640], ["M6", 48.580, 77.640], ["M6", 58.580, 77.640], ["M6", 68.580, 77.640], ["M6", 78.580, 77.640], ["M6", 88.580, 77.640], ["M6", 8.580, 83.040], ["M6", 18.580, 83.040], ["M6", 28.580, 83.040], ["M6", 38.580, 83.040], ["M6", 48.580, 83.040], ["M6", 58.580, 83.040], ["M6", 68.580, 83.040], ["M6", 78.580, 83.040], ["M6", 88.580, 83.040], ["M6", 8.580, 88.440], ["M6", 18.580, 88.440], ["M6", 28.580, 88.440], ["M6", 38.580, 88.440], ["M6", 48.580, 88.440], ["M6", 58.580, 88.440], ["M6", 68.580, 88.440], ["M6", 78.580, 88.440], ["M6", 88.580, 88.440], ["M6", 8.580, 93.840], ["M6", 18.580, 93.840], ["M6", 28.580, 93.840], ["M6", 38.580, 93.840], ["M6", 48.580, 93.840], ["M6", 58.580, 93.840], ["M6", 68.580, 93.840], ["M6", 78.580, 93.840], ["M6", 88.580, 93.840], ["M6", 8.580, 99.240], ["M6", 18.580, 99.240], ["M6", 28.580, 99.240], ["M6", 38.580, 99.240], ["M6", 48.580, 99.240], ["M6", 58.580, 99.240], ["M6", 68.580, 99.240], ["M6", 78.580, 99.240], ["M6", 88.580, 99.240], ["M6", 8.580, 104.640], ["M6", 18.580, 104.640], ["M6", 28.580, 104.640], ["M6", 38.580, 104.640], ["M6", 48.580, 104.640], ["M6", 58.580, 104.640], ["M6", 68.580, 104.640], ["M6", 78.580, 104.640], ["M6", 88.580, 104.640], ["M6", 8.580, 110.040], ["M6", 18.580, 110.040], ["M6", 28.580, 110.040], ["M6", 38.580, 110.040], ["M6", 48.580, 110.040], ["M6", 58.580, 110.040], ["M6", 68.580, 110.040], ["M6", 78.580, 110.040], ["M6", 88.580, 110.040], ["M6", 8.580, 115.440], ["M6", 18.580, 115.440], ["M6", 28.580, 115.440], ["M6", 38.580, 115.440], ["M6", 48.580, 115.440], ["M6", 58.580, 115.440], ["M6", 68.580, 115.440], ["M6", 78.580, 115.440], ["M6", 88.580, 115.440], ["M6", 8.580, 120.840], ["M6", 18.580, 120.840], ["M6", 28.580, 120.840], ["M6", 38.580, 120.840], ["M6", 48.580, 120.840], ["M6", 58.580, 120.840], ["M6", 68.580, 120.840], ["M6", 78.580, 120.840], ["M6", 88.580, 120.840]]
