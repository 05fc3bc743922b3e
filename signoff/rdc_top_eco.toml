# Top sign-off after the kit update
include = "signoff/rdc_top.limits.toml"
design = "designs/rdc_top.json"
name = "rdc_top_eco"

# Time-outs
# The constraint audit of the flat top (seven slices and 110,000 clock pins) ran past its
# 60 minutes in a whole run, so every tool gets three times its time-out.
patience = 3

[files]
synth = "build/syn/rdc_top/synth.v"
def = "build/pnr/rdc_top/kit_update/final.def"
gds = "build/pnr/rdc_top/kit_update/final.gds"

# The signed-off layout that the ECO starts from
[frozen]
start = "build/pnr/rdc_top/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the kit update is an ECO on the signed-off top: banned cells are replaced and setup, hold and slew repaired at the raised capacitance by sizing and buffers, on the slice's updated views, and the outline, pins, logic and clock tree stay as they were"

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

# Hardened slice
[[macro]]
name = "rdc_slice"
lef = "build/pnr/rdc_slice/kit_update/rdc_slice.lef"
gds = "build/pnr/rdc_slice/kit_update/final.gds"
lib = { slow = "build/pnr/rdc_slice/kit_update/rdc_slice_slow.lib", typical = "build/pnr/rdc_slice/kit_update/rdc_slice_typical.lib", fast = "build/pnr/rdc_slice/kit_update/rdc_slice_fast.lib" }
report = "build/signoff/rdc_slice_eco/report.json"

# Modes
[[mode]]
name = "func"
sdc = ["sdc/rdc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/rdc_top.sdc"]

# Handshakes between core_clk and apb_clk
[[crossing]]
scheme = "synchroniser"
from = [
    "apb_registers.config_request", "apb_registers.reset_noticed", "apb_registers.statistics_acknowledge",
    "core_control.config_acknowledge", "core_control.core_running", "core_control.core_up",
    "statistics.statistics_request",
]
reason = "request, acknowledge and state levels of the configuration and statistics handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["apb_registers.bus_register.q", "statistics.snapshot.q"]
reason = "the configuration and statistics buses are held while their request is high, and are taken only at the edge at which the synchronized request is first seen"

# Reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "each reset enters only the first stage of its domain's two-stage reset synchronizer"

# Scan inputs of the slices' chains
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["slice[*].slice_core.scan_in"]
modes = ["func"]
reason = "the tester holds the scan inputs in functional operation, where scan_en = 0 keeps every scan flop on its D input; they are read only in shift, timed against core_clk"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement, so the RTL's scan outputs are tied low"

# Reserved fields
[[allow]]
what = "unread_input"
names = [
    "db_data[12]", "db_data[13]", "db_data[14]", "db_data[15]", "db_data[32]", "db_data[33]",
    "db_data[34]", "db_data[35]", "db_data[36]", "db_data[37]", "db_data[38]", "db_data[39]",
    "db_data[40]", "db_data[41]", "db_data[42]", "db_data[43]", "db_data[44]", "db_data[45]",
    "db_data[46]", "db_data[47]", "pr0_data[12]", "pr0_data[13]", "pr0_data[14]", "pr0_data[15]",
    "pr0_data[48]", "pr0_data[49]", "pr0_data[50]", "pr0_data[51]", "pr0_data[52]", "pr0_data[53]",
    "pr0_data[54]", "pr0_data[55]", "pr0_data[56]", "pr0_data[57]", "pr0_data[58]", "pr0_data[59]",
    "pr0_data[60]", "pr0_data[61]", "pr0_data[62]", "pr0_data[63]", "pr1_data[12]", "pr1_data[13]",
    "pr1_data[14]", "pr1_data[15]", "pr1_data[48]", "pr1_data[49]", "pr1_data[50]", "pr1_data[51]",
    "pr1_data[52]", "pr1_data[53]", "pr1_data[54]", "pr1_data[55]", "pr1_data[56]", "pr1_data[57]",
    "pr1_data[58]", "pr1_data[59]", "pr1_data[60]", "pr1_data[61]", "pr1_data[62]", "pr1_data[63]",
]
reason = "reserved fields of the doorbell and packet requests, which the block ignores"

[[allow]]
what = "constant_output"
names = [
    "fr_data[0]", "fr_data[1]", "fr_data[2]", "fr_data[3]", "fr_data[75]", "fr_data[76]",
    "fr_data[77]", "fr_data[78]", "fr_data[79]", "fr_data[80]", "fr_data[81]", "fr_data[82]",
    "fr_data[83]", "fr_data[84]", "fr_data[85]", "fr_data[86]", "fr_data[87]", "fr_data[88]",
    "fr_data[89]", "fr_data[90]", "fr_data[91]", "fr_data[92]", "fr_data[93]", "fr_data[94]",
    "fr_data[95]", "rsp0_data[174]", "rsp0_data[175]", "rsp1_data[174]", "rsp1_data[175]",
]
reason = "the fetch address is 16-byte aligned, and the fetch request's upper bits and the responses' bits 175:174 are zero"
