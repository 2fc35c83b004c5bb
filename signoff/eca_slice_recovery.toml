include = "signoff/eca_slice.limits.toml"
design = "designs/eca_slice_eco.json"

[files]
synth = "build/eca_slice_eco/synth/eca_slice.v"
def = "build/eca_slice_recovery/final/eca_slice.def"
gds = "build/eca_slice_recovery/final/eca_slice.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/eco/eca_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco/eca_slice_shift.sdc"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice's reset arrives synchronised from the top, so the slice has no reset bypass for test_mode to steer; the port keeps the scan interface alike at both levels"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis; the RTL only declares the scan ports and ties scan_out low"

# port budgets of the partition, derived from the top's
[[timing.port]]
name = ["core_rst_n"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["exp_*", "rsv_*", "rel_*"]
modes = ["func"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = ["credit_error_clear"]
modes = ["func"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = ["land_*", "drop_valid", "free_inc", "credit_error"]
modes = ["func"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["bk_*"]
modes = ["func"]
input_ns = [0.0, 0.675]
output_ns = [0.0, 0.675]

[[timing.port]]
name = ["cr_*"]
modes = ["func"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# functional ports keep their budgets in shift mode; the least is bound here
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.675]
output_ns = [0.0, 0.675]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# defensive arm
[[coverage.exclude]]
module = "eca_tag_count"
text = ["rsv_addend = |(rsv_hit & take)"]
reason = "A grant meets a kept beat of its own tag only if the tag was granted again before all its earlier beats were taken. The tracker frees an entry only after every landing of it, and a core reset clears these counts together with the tracker, so no input reaches this arm."

# the ECO slice's netlist placed and routed again inside the released edge
[frozen]
start = "build/eca_slice_spare/final/eca_slice.def"
keep = ["outline", "pins", "pin_order"]
reason = "the recovery places, clocks and routes the slice afresh inside the released outline and pins"

# the recovery's own targets
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.139

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.139

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

[[goal]]
figure = "power_mw"
max = 26.93
