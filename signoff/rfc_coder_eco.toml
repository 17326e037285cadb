include = "signoff/rfc_coder.limits.toml"
design = "designs/rfc_coder_eco.json"

[vars]
window = "load"

# Power is taken over the workload's load window, or over its idle window
# with -D window=idle.
[power]
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"

# margins kept at sign-off, over both modes and every corner; for setup,
# the patch sits on the adaptation loop, which keeps release 1.3's +6.3 ps
[[goal]]
figure = "setup_slack_ns"
min = 0.0063

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# The synthesized netlist is the patched RTL's. The final database and GDS
# are those of the ECO stage, which works on the routed base coder.
[files]
synth = "build/rfc_coder_eco/1_synth.v"
odb = "build/rfc_coder_eco/6_final.odb"
gds = "build/rfc_coder_eco/6_final.gds"

# Clock tree, macros, pins, outline and the grid's straps stay as the base
# coder has them. The rails on M1 and M2 are held by the placement, since
# those layers also carry every pin access and most signal wiring.
[frozen]
start = "build/rfc_coder/6_final.odb"
keep = ["clock_tree", "placement", "pins", "outline"]
layers = ["M5", "V5", "M6"]

# cells added to the base coder and base cells moved
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 400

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
model = ["build/eco/rtl/macro/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/rtl/macro/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every level has the test_mode port, but the coder has no reset synchronizer for it to bypass, since its rst_n comes from a scan register of the top"
