# Pisces-RSB sign-off configuration for the one level, pisces_rsb
include = "signoff/pisces_rsb.limits.toml"
design = "design.json"

# The flow's build folder, which a trial layout may replace with -D build=...
[vars]
build = "build/pisces_rsb"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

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

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each into two-flop reset synchronizers of its own domain; rst_n also into the APB domain's copy of the core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.apb_req", "u_config.core_ack", "u_config.core_irq"]
reason = "the request and acknowledge of the four-phase register handshake, and the interrupt level, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.apb_addr_hold", "u_config.apb_wdata_hold", "u_config.apb_write_hold"]
reason = "held in the APB domain while the request is up; the core loads them only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_config.core_rdata_hold", "u_config.core_error_hold"]
reason = "held in the core while the acknowledge is up; the APB side reads them only after its synchronized acknowledge rises"

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the other"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte address bits below the 32-bit word, which the interface document says are ignored"

# Committed hand-off views against the ones just built
[[rebuilt]]
committed = "views/pisces_rsb.lef"
built = "$build/views/pisces_rsb.lef"

[[rebuilt]]
committed = "views/pisces_rsb_*.lib"
built = "$build/views/pisces_rsb_*.lib"

[[rebuilt]]
committed = "views/pisces_rsb_func.sdc"
built = "$build/views/pisces_rsb_func.sdc"

[[rebuilt]]
committed = "views/pisces_rsb_shift.sdc"
built = "$build/views/pisces_rsb_shift.sdc"

[[rebuilt]]
committed = "views/pisces_rsb_vt_mix.rpt"
built = "$build/views/pisces_rsb_vt_mix.rpt"

# Planted faults of the design review
[[fault]]
name = "r1_slot_kept"
patch = "tests/cases/r1_slot_kept.patch"
fails = "bench"

[[fault]]
name = "r2_ready_registered"
patch = "tests/cases/r2_ready_registered.patch"
fails = "bench"

[[fault]]
name = "r4_converter_wraps"
patch = "tests/cases/r4_converter_wraps.patch"
fails = "bench"

[[fault]]
name = "r5_busy_settings"
patch = "tests/cases/r5_busy_settings.patch"
fails = "bench"

[[fault]]
name = "r7_completion_order"
patch = "tests/cases/r7_completion_order.patch"
fails = "bench"

[[fault]]
name = "r11_queue_overwrite"
patch = "tests/cases/r11_queue_overwrite.patch"
fails = "bench"

[[fault]]
name = "r13_no_hold_off"
patch = "tests/cases/r13_no_hold_off.patch"
fails = "bench"

[[fault]]
name = "r15_bank_blocked"
patch = "tests/cases/r15_bank_blocked.patch"
fails = "bench"

[[fault]]
name = "r16_drop_continues"
patch = "tests/cases/r16_drop_continues.patch"
fails = "bench"

[[fault]]
name = "p4_stage_collision"
patch = "tests/cases/p4_stage_collision.patch"
fails = "bench"

# Planted faults of the drain interrupt
[[fault]]
name = "drain_level"
patch = "tests/cases/drain_level.patch"
fails = "bench"

[[fault]]
name = "drain_idle_reset_low"
patch = "tests/cases/drain_idle_reset_low.patch"
fails = "bench"

[[fault]]
name = "drain_clear_wins"
patch = "tests/cases/drain_clear_wins.patch"
fails = "bench"

[[fault]]
name = "drain_irq_unmasked"
patch = "tests/cases/drain_irq_unmasked.patch"
fails = "bench"

[[fault]]
name = "drain_clear_low_bits"
patch = "tests/cases/drain_clear_low_bits.patch"
fails = "bench"

# The push in the cycle after a push, refused as before the descriptor
# queue's near-full status
[[fault]]
name = "push_after_push"
patch = "tests/cases/push_after_push.patch"
fails = "bench"
