# Pisces-RSB sign-off configuration for the one level, pisces_rsb
include = "signoff/pisces_rsb.limits.toml"
design = "design.json"

[files]
synth = "build/pisces_rsb/synth.v"
def = "build/pisces_rsb/final.def"
gds = "build/pisces_rsb/final.gds"

# Functional mode and scan shift
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Own models of the memories, written from their Liberty pin lists
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# The kit's abstract of this memory starts its M4 supply straps 24 nm past its
# signal pins, which leaves no legal access to them. The layout is made with a
# run-time copy whose straps start 96 nm in, as in fakeregfile_64x64.
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]
lef = "build/kit/fakeregfile_128x64.lef"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after the floorplan and stitched after global placement"

[power]
workload = "test=workload"

# Scan ports in the functional mode take the ingress and emission budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.260]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan shift at 100 MHz, 2 ns each way on the scan ports
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The functional budgets hold in scan shift too
[[timing.port]]
name = "fft_ready"
modes = ["shift"]
input_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ing_*"
modes = ["shift"]
input_ns = [0.0, 0.260]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fft_*"
modes = ["shift"]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Clocks and resets are driven like every other port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
