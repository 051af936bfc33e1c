# The 1,200 MHz speed grade, judged on the same layout and files as the
# 1,066 MHz grade (signoff/dwc.toml); only the clock period differs, which
# the functional mode's constraints take from clk_period_ps.
include = "signoff/dwc_1200.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dwc/synth.v"
odb = "build/dwc/final.odb"
gds = "build/dwc/final.gds"

[[macro]]
name = "fakeram_256x64"

# functional mode, core clock only
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clk_period_ps = "833" }

# scan shift, test clock only
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement order after global placement, so the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is an outside pin, asserted asynchronously and released through reset_sync"

# the workload with clk at the grade's period
[power]
workload = "+test=workload +seed=1 +period_ns=0.833"

[[coverage.exclude]]
module = "reset_sync"
text = ["scan_en ? scan_in"]
reason = "scan arm of the synchronizer's first stage; the testbench runs mode func only, and the scan shift simulation of the netlist covers it"

# ready signals of both streams, which cross the tile
[[timing.port]]
name = "out_tready"
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = "in_tready"
modes = ["func"]
output_ns = [0.0, 0.420]

# ports outside the two streams
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
