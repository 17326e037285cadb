include = "signoff/rfc_frontend.limits.toml"
design = "designs/rfc_frontend.json"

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
