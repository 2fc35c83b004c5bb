include = "signoff/eca_top.limits.toml"
design = "designs/eca_top.json"

[vars]
slice_views = "build/eca_slice/views"

[files]
synth = "build/eca_top/synth/eca_top.v"
def = "build/eca_top/final/eca_top.def"
gds = "build/eca_top/final/eca_top.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# the slice partition, hardened and placed eight times
[[macro]]
name = "eca_slice"
lef = "$slice_views/eca_slice.lef"
gds = "build/eca_slice/final/eca_slice.gds"
lib = { slow = "$slice_views/eca_slice_slow.lib", typical = "$slice_views/eca_slice_typical.lib", fast = "$slice_views/eca_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/eca_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eca_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis; the RTL only declares the scan ports and ties scan_out low"

# register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_front.cross_req"]
reason = "register request from reg_clk, taken into core_clk by a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_regs.cross_ack"]
reason = "acknowledge from core_clk, taken back into reg_clk by a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_csr_front.cross_write", "u_csr_front.cross_addr", "u_csr_front.cross_wdata"]
reason = "request words held on reg_clk from before the request rises until the acknowledge is seen; the core reads them only behind the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_csr_regs.cross_rdata"]
reason = "read word held on core_clk from before the acknowledge rises until the next request; the register side loads it only behind the synchronised acknowledge"

# asynchronous resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin asserts at once and is released through a two-stage synchroniser in its own clock domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode bypasses the reset synchronisers, so every register's reset follows its pin directly under the tester's control"

# scan ports and shift mode, beside the specification's budgets
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# functional ports keep their budgets in shift mode; the least is bound here
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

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

# feed points under the chip's bumps, written by the power grid stage
# (flow/eca_top/pdn.tcl, build/eca_top/pdn/power_sources.toml) from the M9 straps
[power]
sources.VDD = [["M9", 53.116, 45.520], ["M9", 53.116, 49.520], ["M9", 53.116, 53.520], ["M9", 53.116, 57.520], ["M9", 53.116, 145.520], ["M9", 53.116, 149.520], ["M9", 53.116, 153.520], ["M9", 53.116, 157.520], ["M9", 103.116, 3.520], ["M9", 103.116, 7.520], ["M9", 103.116, 95.520], ["M9", 103.116, 99.520], ["M9", 103.116, 103.520], ["M9", 103.116, 107.520], ["M9", 103.116, 195.520], ["M9", 103.116, 199.520], ["M9", 153.116, 45.520], ["M9", 153.116, 49.520], ["M9", 153.116, 53.520], ["M9", 153.116, 57.520], ["M9", 153.116, 145.520], ["M9", 153.116, 149.520], ["M9", 153.116, 153.520], ["M9", 153.116, 157.520], ["M9", 203.116, 3.520], ["M9", 203.116, 7.520], ["M9", 203.116, 95.520], ["M9", 203.116, 99.520], ["M9", 203.116, 103.520], ["M9", 203.116, 107.520], ["M9", 203.116, 195.520], ["M9", 203.116, 199.520], ["M9", 253.116, 45.520], ["M9", 253.116, 49.520], ["M9", 253.116, 53.520], ["M9", 253.116, 57.520], ["M9", 253.116, 145.520], ["M9", 253.116, 149.520], ["M9", 253.116, 153.520], ["M9", 253.116, 157.520], ["M9", 303.116, 3.520], ["M9", 303.116, 7.520], ["M9", 303.116, 95.520], ["M9", 303.116, 99.520], ["M9", 303.116, 103.520], ["M9", 303.116, 107.520], ["M9", 303.116, 195.520], ["M9", 303.116, 199.520], ["M9", 353.116, 45.520], ["M9", 353.116, 49.520], ["M9", 353.116, 53.520], ["M9", 353.116, 57.520], ["M9", 353.116, 145.520], ["M9", 353.116, 149.520], ["M9", 353.116, 153.520], ["M9", 353.116, 157.520], ["M9", 403.116, 3.520], ["M9", 403.116, 7.520], ["M9", 403.116, 95.520], ["M9", 403.116, 99.520], ["M9", 403.116, 103.520], ["M9", 403.116, 107.520], ["M9", 403.116, 195.520], ["M9", 403.116, 199.520], ["M9", 453.116, 45.520], ["M9", 453.116, 49.520], ["M9", 453.116, 53.520], ["M9", 453.116, 57.520], ["M9", 453.116, 145.520], ["M9", 453.116, 149.520], ["M9", 453.116, 153.520], ["M9", 453.116, 157.520], ["M9", 503.116, 3.520], ["M9", 503.116, 7.520], ["M9", 503.116, 95.520], ["M9", 503.116, 99.520], ["M9", 503.116, 103.520], ["M9", 503.116, 107.520], ["M9", 503.116, 195.520], ["M9", 503.116, 199.520], ["M9", 553.116, 45.520], ["M9", 553.116, 49.520], ["M9", 553.116, 53.520], ["M9", 553.116, 57.520], ["M9", 553.116, 145.520], ["M9", 553.116, 149.520], ["M9", 553.116, 153.520], ["M9", 553.116, 157.520], ["M9", 603.116, 3.520], ["M9", 603.116, 7.520], ["M9", 603.116, 95.520], ["M9", 603.116, 99.520], ["M9", 603.116, 103.520], ["M9", 603.116, 107.520], ["M9", 603.116, 195.520], ["M9", 603.116, 199.520]]
sources.VSS = [["M9", 50.516, 3.520], ["M9", 50.516, 7.520], ["M9", 50.516, 95.520], ["M9", 50.516, 99.520], ["M9", 50.516, 103.520], ["M9", 50.516, 107.520], ["M9", 50.516, 195.520], ["M9", 50.516, 199.520], ["M9", 100.516, 45.520], ["M9", 100.516, 49.520], ["M9", 100.516, 53.520], ["M9", 100.516, 57.520], ["M9", 100.516, 145.520], ["M9", 100.516, 149.520], ["M9", 100.516, 153.520], ["M9", 100.516, 157.520], ["M9", 150.516, 3.520], ["M9", 150.516, 7.520], ["M9", 150.516, 95.520], ["M9", 150.516, 99.520], ["M9", 150.516, 103.520], ["M9", 150.516, 107.520], ["M9", 150.516, 195.520], ["M9", 150.516, 199.520], ["M9", 200.516, 45.520], ["M9", 200.516, 49.520], ["M9", 200.516, 53.520], ["M9", 200.516, 57.520], ["M9", 200.516, 145.520], ["M9", 200.516, 149.520], ["M9", 200.516, 153.520], ["M9", 200.516, 157.520], ["M9", 250.516, 3.520], ["M9", 250.516, 7.520], ["M9", 250.516, 95.520], ["M9", 250.516, 99.520], ["M9", 250.516, 103.520], ["M9", 250.516, 107.520], ["M9", 250.516, 195.520], ["M9", 250.516, 199.520], ["M9", 300.516, 45.520], ["M9", 300.516, 49.520], ["M9", 300.516, 53.520], ["M9", 300.516, 57.520], ["M9", 300.516, 145.520], ["M9", 300.516, 149.520], ["M9", 300.516, 153.520], ["M9", 300.516, 157.520], ["M9", 350.516, 3.520], ["M9", 350.516, 7.520], ["M9", 350.516, 95.520], ["M9", 350.516, 99.520], ["M9", 350.516, 103.520], ["M9", 350.516, 107.520], ["M9", 350.516, 195.520], ["M9", 350.516, 199.520], ["M9", 400.516, 45.520], ["M9", 400.516, 49.520], ["M9", 400.516, 53.520], ["M9", 400.516, 57.520], ["M9", 400.516, 145.520], ["M9", 400.516, 149.520], ["M9", 400.516, 153.520], ["M9", 400.516, 157.520], ["M9", 450.516, 3.520], ["M9", 450.516, 7.520], ["M9", 450.516, 95.520], ["M9", 450.516, 99.520], ["M9", 450.516, 103.520], ["M9", 450.516, 107.520], ["M9", 450.516, 195.520], ["M9", 450.516, 199.520], ["M9", 500.516, 45.520], ["M9", 500.516, 49.520], ["M9", 500.516, 53.520], ["M9", 500.516, 57.520], ["M9", 500.516, 145.520], ["M9", 500.516, 149.520], ["M9", 500.516, 153.520], ["M9", 500.516, 157.520], ["M9", 550.516, 3.520], ["M9", 550.516, 7.520], ["M9", 550.516, 95.520], ["M9", 550.516, 99.520], ["M9", 550.516, 103.520], ["M9", 550.516, 107.520], ["M9", 550.516, 195.520], ["M9", 550.516, 199.520], ["M9", 600.516, 45.520], ["M9", 600.516, 49.520], ["M9", 600.516, 53.520], ["M9", 600.516, 57.520], ["M9", 600.516, 145.520], ["M9", 600.516, 149.520], ["M9", 600.516, 153.520], ["M9", 600.516, 157.520]]
