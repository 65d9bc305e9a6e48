# Sign-off configuration of the block atc
include = "signoff/atc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# modes

[[mode]]
name = "func"
sdc = ["constraints/atc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atc_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/atc_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/atc_bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/atc_tap.sdc"]

# timing settings of the implementation

# In tap mode the tester runs the core and fabric pins at the TCK rate.
[[timing.clock]]
name = "core_clk"
modes = ["tap"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "fab_clk"
modes = ["tap"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.060]

# scan ports, a project budget at the 5 ns shift clock
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads of the interface specification
[[timing.port]]
name = "dma_*"
load_ff = 4

[[timing.port]]
name = "db_*"
load_ff = 4

[[timing.port]]
name = "ats_*"
load_ff = 10

[[timing.port]]
name = "inv_*"
load_ff = 10

[[timing.port]]
name = "ahb_*"
load_ff = 10

[[timing.port]]
name = "tdo"
load_ff = 20

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after placement; the RTL only carries the ports"

# power

[power]
mode = "func"
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# The one chain that passes from core to fabric flops does so through a
# lockup latch, which holds the last core bit for the half cycle that the
# later fabric clock needs in shift.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch between the core and fabric flops of scan chain 0"
