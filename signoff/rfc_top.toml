include = "signoff/rfc_top.limits.toml"
design = "designs/rfc_top.json"
patience = 3

[files]
synth = "build/rfc_top/1_synth.v"
odb = "build/rfc_top/6_final.odb"
gds = "build/rfc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rfc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfc_top.shift.sdc"]

[[macro]]
name = "rfc_coder"
lef = "build/rfc_coder/views/rfc_coder.lef"
gds = "build/rfc_coder/6_final.gds"
lib = { slow = "build/rfc_coder/views/rfc_coder_ss.lib", typical = "build/rfc_coder/views/rfc_coder_tt.lib", fast = "build/rfc_coder/views/rfc_coder_ff.lib" }
report = "build/signoff/rfc_coder/report.json"

[[macro]]
name = "rfc_frontend"
lef = "build/rfc_frontend/views/rfc_frontend.lef"
gds = "build/rfc_frontend/6_final.gds"
lib = { slow = "build/rfc_frontend/views/rfc_frontend_ss.lib", typical = "build/rfc_frontend/views/rfc_frontend_tt.lib", fast = "build/rfc_frontend/views/rfc_frontend_ff.lib" }
report = "build/signoff/rfc_frontend/report.json"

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

# Scan flops time SI in the functional mode and D in the shift mode, so every
# port keeps a budget in both modes.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
