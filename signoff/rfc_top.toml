include = "signoff/rfc_top.limits.toml"
design = "designs/rfc_top.json"
patience = 3

[vars]
window = "load"

# Power is taken over the workload's load window, or over its idle window
# with -D window=idle.
[power]
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"

# The design's size. all_levels_cells adds the synthesized logic of the top
# and of every copy of its partitions, buffers and ties aside: 108,649 in
# release 1.3, against 133,915 placed cells. The max stands for 125,000
# placed cells at that ratio.
[[goal]]
figure = "all_levels_cells"
max = 101416

# margins kept at sign-off, over both modes and every corner
[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.005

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

[[coverage.exclude]]
module = "rfc_top_merge"
text = ["if (discard_word) begin"]
reason = "a coder sends exactly 4 x size words after each head beat and the merge reads exactly that many, dropped tiles included, so no word stands where a head beat is due. This is error flag 7, which the interface specification gives as never set in normal operation"

# In test mode the reset synchronizers pass their pins straight to the reset
# trees, so the resets reach scan registers there.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fab_n"]
modes = ["shift"]
reason = "test mode drives each reset tree from its pin, so that the tester controls reset directly"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.u_stage1", "u_core_reset_sync.u_stage2", "u_core_reset_sync_fab.u_stage1", "u_core_reset_sync_fab.u_stage2"]
modes = ["func"]
reason = "outside pin, asserted asynchronously and released through a two-flop reset synchronizer in each clock, that of clk_fab telling the crossing of a core reset"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_fab_reset_sync.u_stage1", "u_fab_reset_sync.u_stage2", "u_fab_reset_sync_core.u_stage1", "u_fab_reset_sync_core.u_stage2"]
modes = ["func"]
reason = "outside pin, asserted asynchronously and released through a two-flop reset synchronizer in each clock, that of clk_core telling the crossing of a fabric reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.write_gray", "u_crossing.read_gray"]
reason = "Gray-coded FIFO pointers, of which one bit changes for each word written or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.u_core_handshake.down", "u_crossing.u_core_handshake.held", "u_crossing.u_fab_handshake.down", "u_crossing.u_fab_handshake.held"]
reason = "level flags of the pointer reset handshake, each held until the other side answers, and an answer is only taken after the round trip through both synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.gen_entry[*].word"]
reason = "FIFO words, written at least two clk_fab cycles before the synchronized write pointer lets the output registers load them"

# Scan flops time SI in the functional mode and D in the shift mode, so every
# port keeps a budget in both modes. The partitions' chains pass straight
# through the top, so in the functional mode the scan ports keep a fifth of
# the period outside.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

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
