include = "signoff/barite_me.limits.toml"
design = "design.json"
# The block is flat at about 100,000 cells, so every tool gets three times its usual time.
patience = 3

[files]
synth = "build/flow/synth/1_2_yosys.v"
odb = "build/flow/final/barite_me.odb"
gds = "build/flow/final/barite_me.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/barite_me_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/barite_me_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/macros/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# Supply feed points
# The bumps of the grid stage, one point on each of the five M9 straps that land a bump. The floorplan check
# holds every point to a bump pin of its net, so these follow the outline.
[power]
sources.VDD = [["M9", 25.360, 8.160], ["M9", 28.560, 8.160], ["M9", 31.760, 8.160], ["M9", 34.960, 8.160], ["M9", 38.160, 8.160], ["M9", 25.360, 58.160], ["M9", 28.560, 58.160], ["M9", 31.760, 58.160], ["M9", 34.960, 58.160], ["M9", 38.160, 58.160], ["M9", 25.360, 108.160], ["M9", 28.560, 108.160], ["M9", 31.760, 108.160], ["M9", 34.960, 108.160], ["M9", 38.160, 108.160], ["M9", 25.360, 158.160], ["M9", 28.560, 158.160], ["M9", 31.760, 158.160], ["M9", 34.960, 158.160], ["M9", 38.160, 158.160], ["M9", 125.360, 8.160], ["M9", 128.560, 8.160], ["M9", 131.760, 8.160], ["M9", 134.960, 8.160], ["M9", 138.160, 8.160], ["M9", 125.360, 58.160], ["M9", 128.560, 58.160], ["M9", 131.760, 58.160], ["M9", 134.960, 58.160], ["M9", 138.160, 58.160], ["M9", 125.360, 108.160], ["M9", 128.560, 108.160], ["M9", 131.760, 108.160], ["M9", 134.960, 108.160], ["M9", 138.160, 108.160], ["M9", 125.360, 158.160], ["M9", 128.560, 158.160], ["M9", 131.760, 158.160], ["M9", 134.960, 158.160], ["M9", 138.160, 158.160], ["M9", 225.360, 8.160], ["M9", 228.560, 8.160], ["M9", 231.760, 8.160], ["M9", 234.960, 8.160], ["M9", 238.160, 8.160], ["M9", 225.360, 58.160], ["M9", 228.560, 58.160], ["M9", 231.760, 58.160], ["M9", 234.960, 58.160], ["M9", 238.160, 58.160], ["M9", 225.360, 108.160], ["M9", 228.560, 108.160], ["M9", 231.760, 108.160], ["M9", 234.960, 108.160], ["M9", 238.160, 108.160], ["M9", 225.360, 158.160], ["M9", 228.560, 158.160], ["M9", 231.760, 158.160], ["M9", 234.960, 158.160], ["M9", 238.160, 158.160]]
sources.VSS = [["M9", 75.360, 8.160], ["M9", 78.560, 8.160], ["M9", 81.760, 8.160], ["M9", 84.960, 8.160], ["M9", 88.160, 8.160], ["M9", 75.360, 58.160], ["M9", 78.560, 58.160], ["M9", 81.760, 58.160], ["M9", 84.960, 58.160], ["M9", 88.160, 58.160], ["M9", 75.360, 108.160], ["M9", 78.560, 108.160], ["M9", 81.760, 108.160], ["M9", 84.960, 108.160], ["M9", 88.160, 108.160], ["M9", 75.360, 158.160], ["M9", 78.560, 158.160], ["M9", 81.760, 158.160], ["M9", 84.960, 158.160], ["M9", 88.160, 158.160], ["M9", 175.360, 8.160], ["M9", 178.560, 8.160], ["M9", 181.760, 8.160], ["M9", 184.960, 8.160], ["M9", 188.160, 8.160], ["M9", 175.360, 58.160], ["M9", 178.560, 58.160], ["M9", 181.760, 58.160], ["M9", 184.960, 58.160], ["M9", 188.160, 58.160], ["M9", 175.360, 108.160], ["M9", 178.560, 108.160], ["M9", 181.760, 108.160], ["M9", 184.960, 108.160], ["M9", 188.160, 108.160], ["M9", 175.360, 158.160], ["M9", 178.560, 158.160], ["M9", 181.760, 158.160], ["M9", 184.960, 158.160], ["M9", 188.160, 158.160]]

# Port budgets beyond the specification's
# Clocks, resets and scan_en come from drivers of the chip's own, taken as BUFx4. Scan ports get 355 ps
# outside in func, as the pixel stream does, and 4 ns of the 10 ns period in shift. In shift every
# functional port keeps its func driver and load with the scan budget, the ring ports their 4.5 ns.

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.355]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 10

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Coverage
[[coverage.exclude]]
module = "me_bin_pipeline"
text = ["ref1 <= row_valid ? row_ref : flush_ref;", "current1 <= row_valid ? row_current : flush_current;"]
reason = "last_row and row_valid are both loaded from row_load in the same cycle and both cleared by rst_n, so row_valid is always high while last_row is, and the flush arm of these two selects is never taken"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the test enable of inferred clock gates and the 16 chains are added in the layout; the RTL only declares the scan ports, and test_mode only opens the clock gates for scan shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.request", "u_ring_cdc.acknowledge"]
reason = "request and acknowledge levels of the register crossing, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["access_write", "access_address", "access_data", "response_status", "response_data"]
reason = "held request (ring_clk) and reply (clk) buses of the register crossing, which synthesis names after the nets they drive; each is sampled only while the synchronized request or acknowledge says it is stable"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous resets, each released through its own two-flop reset synchronizer"
