include = "signoff/rfc_coder.limits.toml"
design = "designs/rfc_coder.json"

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
synth = "build/rfc_coder/1_synth.v"
odb = "build/rfc_coder/6_final.odb"
gds = "build/rfc_coder/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rfc_coder.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfc_coder.shift.sdc"]

# partition ports: 60% of the period is the top's, 40% the coder's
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
name = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every level has the test_mode port, but the coder has no reset synchronizer for it to bypass, since its rst_n comes from a scan register of the top"
