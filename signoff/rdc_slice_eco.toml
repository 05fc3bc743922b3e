# Slice sign-off after the kit update
include = "signoff/rdc_slice.limits.toml"
design = "designs/rdc_slice.json"
name = "rdc_slice_eco"

[files]
synth = "build/syn/rdc_slice/synth.v"
def = "build/pnr/rdc_slice/kit_update/final.def"
gds = "build/pnr/rdc_slice/kit_update/final.gds"

# The signed-off layout that the ECO starts from
[frozen]
start = "build/pnr/rdc_slice/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the kit update is an ECO on the signed-off slice: banned cells are replaced and setup, hold and slew repaired at the raised capacitance by sizing and buffers, and the outline, pins, logic and clock tree stay as they were"

# Corners, extracted with the update's wire capacitance
[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit_update/rcx_patterns.rules"

# Memories and their models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["sdc/rdc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/rdc_slice.sdc"]

# Port budgets
# The top's side of every slice port takes 60% of the period, in both modes.
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement, so the RTL's scan outputs are tied low"
