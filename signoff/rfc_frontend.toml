include = "signoff/rfc_frontend.limits.toml"
design = "designs/rfc_frontend.json"

[vars]
window = "load"

# Power is taken over the workload's load window, or over its idle window
# with -D window=idle.
[power]
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"

# margins kept at sign-off, over both modes and every corner
[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[files]
synth = "build/rfc_frontend/1_synth.v"
odb = "build/rfc_frontend/6_final.odb"
gds = "build/rfc_frontend/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rfc_frontend.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfc_frontend.shift.sdc"]

# partition ports: 60% of the period is the top's, 40% the front end's
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

# the coders' macros, which the bench simulates around the front end
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis"

[[allow]]
what = "constant_output"
names = ["res0_frame_last", "res2_frame_last"]
reason = "a frame ends on the lower tile of a pair, which goes to coder 1 or 3, so the readers of coders 0 and 2 never flag a frame's last tile"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every level has the test_mode port, but the front end has no reset synchronizer for it to bypass, since its rst_n comes from a scan register of the top"

[[allow]]
what = "unread_input"
names = [
  "cfg_data[4]", "cfg_data[5]", "cfg_data[6]", "cfg_data[7]", "cfg_data[8]", "cfg_data[9]",
  "cfg_data[10]", "cfg_data[11]", "cfg_data[12]", "cfg_data[13]", "cfg_data[14]", "cfg_data[15]",
  "cfg_data[16]", "cfg_data[17]", "cfg_data[18]", "cfg_data[19]", "cfg_data[20]", "cfg_data[21]",
  "cfg_data[22]", "cfg_data[23]", "cfg_data[24]", "cfg_data[25]", "cfg_data[26]", "cfg_data[27]",
  "cfg_data[28]", "cfg_data[29]", "cfg_data[30]", "cfg_data[31]", "cfg_data[32]", "cfg_data[33]",
  "cfg_data[34]", "cfg_data[35]", "cfg_data[36]", "cfg_data[37]", "cfg_data[38]", "cfg_data[39]",
  "cfg_data[40]", "cfg_data[41]", "cfg_data[42]", "cfg_data[43]", "cfg_data[44]", "cfg_data[45]",
  "cfg_data[46]", "cfg_data[47]", "cfg_data[48]", "cfg_data[49]", "cfg_data[50]", "cfg_data[51]",
  "cfg_data[52]", "cfg_data[53]", "cfg_data[54]", "cfg_data[55]", "cfg_data[56]", "cfg_data[57]",
  "cfg_data[58]", "cfg_data[59]", "cfg_data[60]", "cfg_data[61]", "cfg_data[62]", "cfg_data[63]",
]
reason = "the configuration bus is 64 bits wide at both partitions, and the front end's only register (predictor enables and force_raw) takes bits 3 to 0"
