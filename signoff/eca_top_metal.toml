include = "signoff/eca_top.limits.toml"
design = "designs/eca_top_metal.json"

[vars]
slice_views = "build/eca_slice_spare/views"

[files]
synth = "build/eca_top_metal_reset/synth/eca_top.v"
def = "build/eca_top_metal/final/eca_top.def"
gds = "build/eca_top_metal/final/eca_top.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# the slice partition, hardened and placed eight times
[[macro]]
name = "eca_slice"
lef = "$slice_views/eca_slice.lef"
gds = "build/eca_slice_spare/final/eca_slice.gds"
lib = { slow = "$slice_views/eca_slice_slow.lib", typical = "$slice_views/eca_slice_typical.lib", fast = "$slice_views/eca_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/eca_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eca_top_shift.sdc"]

[[allow]]
what = "unread_input"
names = ["csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "the register map has no writable field in bits 16 to 31 of any register, so synthesis removes their registers in the crossing; the port keeps the full 32-bit word of the register interface"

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

# reset pins
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin goes only to the first stage of a two-flop synchroniser in its own clock domain, which takes the fall and the rise alike; every register behind it, the slices' reset stages included, takes the reset as a synchronous input at a clock edge"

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

# ECO 3 is a metal-only change on the spare top
[frozen]
start = "build/eca_top_spare/final/eca_top.def"
keep = ["base_layers", "outline", "pins", "pin_order", "placement", "clock_tree"]
except = ["spare_08_flop_0"]
reason = "the RESERVE_OFF register is a spare flop, which joins a clock leaf of the tree by metal"

[[goal]]
figure = "metal_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

# feed points under the chip's bumps, written by the power grid stage
# (flow/eca_top/pdn.tcl, build/eca_top/pdn/power_sources.toml) from the M9 straps
[power]
sources.VDD = [["M9", 9.366, 3.520], ["M9", 9.366, 7.520], ["M9", 9.366, 95.520], ["M9", 9.366, 99.520], ["M9", 9.366, 103.520], ["M9", 9.366, 107.520], ["M9", 9.366, 195.520], ["M9", 9.366, 199.520], ["M9", 59.366, 45.520], ["M9", 59.366, 49.520], ["M9", 59.366, 53.520], ["M9", 59.366, 57.520], ["M9", 53.116, 45.520], ["M9", 53.116, 49.520], ["M9", 53.116, 53.520], ["M9", 53.116, 57.520], ["M9", 46.866, 45.520], ["M9", 46.866, 49.520], ["M9", 46.866, 53.520], ["M9", 46.866, 57.520], ["M9", 59.366, 145.520], ["M9", 59.366, 149.520], ["M9", 59.366, 153.520], ["M9", 59.366, 157.520], ["M9", 53.116, 145.520], ["M9", 53.116, 149.520], ["M9", 53.116, 153.520], ["M9", 53.116, 157.520], ["M9", 46.866, 145.520], ["M9", 46.866, 149.520], ["M9", 46.866, 153.520], ["M9", 46.866, 157.520], ["M9", 109.366, 3.520], ["M9", 109.366, 7.520], ["M9", 103.116, 3.520], ["M9", 103.116, 7.520], ["M9", 96.866, 3.520], ["M9", 96.866, 7.520], ["M9", 109.366, 95.520], ["M9", 109.366, 99.520], ["M9", 109.366, 103.520], ["M9", 109.366, 107.520], ["M9", 103.116, 95.520], ["M9", 103.116, 99.520], ["M9", 103.116, 103.520], ["M9", 103.116, 107.520], ["M9", 96.866, 95.520], ["M9", 96.866, 99.520], ["M9", 96.866, 103.520], ["M9", 96.866, 107.520], ["M9", 109.366, 195.520], ["M9", 109.366, 199.520], ["M9", 103.116, 195.520], ["M9", 103.116, 199.520], ["M9", 96.866, 195.520], ["M9", 96.866, 199.520], ["M9", 159.366, 45.520], ["M9", 159.366, 49.520], ["M9", 159.366, 53.520], ["M9", 159.366, 57.520], ["M9", 153.116, 45.520], ["M9", 153.116, 49.520], ["M9", 153.116, 53.520], ["M9", 153.116, 57.520], ["M9", 146.866, 45.520], ["M9", 146.866, 49.520], ["M9", 146.866, 53.520], ["M9", 146.866, 57.520], ["M9", 159.366, 145.520], ["M9", 159.366, 149.520], ["M9", 159.366, 153.520], ["M9", 159.366, 157.520], ["M9", 153.116, 145.520], ["M9", 153.116, 149.520], ["M9", 153.116, 153.520], ["M9", 153.116, 157.520], ["M9", 146.866, 145.520], ["M9", 146.866, 149.520], ["M9", 146.866, 153.520], ["M9", 146.866, 157.520], ["M9", 209.366, 3.520], ["M9", 209.366, 7.520], ["M9", 203.116, 3.520], ["M9", 203.116, 7.520], ["M9", 196.866, 3.520], ["M9", 196.866, 7.520], ["M9", 209.366, 95.520], ["M9", 209.366, 99.520], ["M9", 209.366, 103.520], ["M9", 209.366, 107.520], ["M9", 203.116, 95.520], ["M9", 203.116, 99.520], ["M9", 203.116, 103.520], ["M9", 203.116, 107.520], ["M9", 196.866, 95.520], ["M9", 196.866, 99.520], ["M9", 196.866, 103.520], ["M9", 196.866, 107.520], ["M9", 209.366, 195.520], ["M9", 209.366, 199.520], ["M9", 203.116, 195.520], ["M9", 203.116, 199.520], ["M9", 196.866, 195.520], ["M9", 196.866, 199.520], ["M9", 259.366, 45.520], ["M9", 259.366, 49.520], ["M9", 259.366, 53.520], ["M9", 259.366, 57.520], ["M9", 253.116, 45.520], ["M9", 253.116, 49.520], ["M9", 253.116, 53.520], ["M9", 253.116, 57.520], ["M9", 246.866, 45.520], ["M9", 246.866, 49.520], ["M9", 246.866, 53.520], ["M9", 246.866, 57.520], ["M9", 259.366, 145.520], ["M9", 259.366, 149.520], ["M9", 259.366, 153.520], ["M9", 259.366, 157.520], ["M9", 253.116, 145.520], ["M9", 253.116, 149.520], ["M9", 253.116, 153.520], ["M9", 253.116, 157.520], ["M9", 246.866, 145.520], ["M9", 246.866, 149.520], ["M9", 246.866, 153.520], ["M9", 246.866, 157.520], ["M9", 309.366, 3.520], ["M9", 309.366, 7.520], ["M9", 303.116, 3.520], ["M9", 303.116, 7.520], ["M9", 296.866, 3.520], ["M9", 296.866, 7.520], ["M9", 309.366, 95.520], ["M9", 309.366, 99.520], ["M9", 309.366, 103.520], ["M9", 309.366, 107.520], ["M9", 303.116, 95.520], ["M9", 303.116, 99.520], ["M9", 303.116, 103.520], ["M9", 303.116, 107.520], ["M9", 296.866, 95.520], ["M9", 296.866, 99.520], ["M9", 296.866, 103.520], ["M9", 296.866, 107.520], ["M9", 309.366, 195.520], ["M9", 309.366, 199.520], ["M9", 303.116, 195.520], ["M9", 303.116, 199.520], ["M9", 296.866, 195.520], ["M9", 296.866, 199.520], ["M9", 359.366, 45.520], ["M9", 359.366, 49.520], ["M9", 359.366, 53.520], ["M9", 359.366, 57.520], ["M9", 353.116, 45.520], ["M9", 353.116, 49.520], ["M9", 353.116, 53.520], ["M9", 353.116, 57.520], ["M9", 346.866, 45.520], ["M9", 346.866, 49.520], ["M9", 346.866, 53.520], ["M9", 346.866, 57.520], ["M9", 359.366, 145.520], ["M9", 359.366, 149.520], ["M9", 359.366, 153.520], ["M9", 359.366, 157.520], ["M9", 353.116, 145.520], ["M9", 353.116, 149.520], ["M9", 353.116, 153.520], ["M9", 353.116, 157.520], ["M9", 346.866, 145.520], ["M9", 346.866, 149.520], ["M9", 346.866, 153.520], ["M9", 346.866, 157.520], ["M9", 409.366, 3.520], ["M9", 409.366, 7.520], ["M9", 403.116, 3.520], ["M9", 403.116, 7.520], ["M9", 396.866, 3.520], ["M9", 396.866, 7.520], ["M9", 409.366, 95.520], ["M9", 409.366, 99.520], ["M9", 409.366, 103.520], ["M9", 409.366, 107.520], ["M9", 403.116, 95.520], ["M9", 403.116, 99.520], ["M9", 403.116, 103.520], ["M9", 403.116, 107.520], ["M9", 396.866, 95.520], ["M9", 396.866, 99.520], ["M9", 396.866, 103.520], ["M9", 396.866, 107.520], ["M9", 409.366, 195.520], ["M9", 409.366, 199.520], ["M9", 403.116, 195.520], ["M9", 403.116, 199.520], ["M9", 396.866, 195.520], ["M9", 396.866, 199.520], ["M9", 459.366, 45.520], ["M9", 459.366, 49.520], ["M9", 459.366, 53.520], ["M9", 459.366, 57.520], ["M9", 453.116, 45.520], ["M9", 453.116, 49.520], ["M9", 453.116, 53.520], ["M9", 453.116, 57.520], ["M9", 446.866, 45.520], ["M9", 446.866, 49.520], ["M9", 446.866, 53.520], ["M9", 446.866, 57.520], ["M9", 459.366, 145.520], ["M9", 459.366, 149.520], ["M9", 459.366, 153.520], ["M9", 459.366, 157.520], ["M9", 453.116, 145.520], ["M9", 453.116, 149.520], ["M9", 453.116, 153.520], ["M9", 453.116, 157.520], ["M9", 446.866, 145.520], ["M9", 446.866, 149.520], ["M9", 446.866, 153.520], ["M9", 446.866, 157.520], ["M9", 509.366, 3.520], ["M9", 509.366, 7.520], ["M9", 503.116, 3.520], ["M9", 503.116, 7.520], ["M9", 496.866, 3.520], ["M9", 496.866, 7.520], ["M9", 509.366, 95.520], ["M9", 509.366, 99.520], ["M9", 509.366, 103.520], ["M9", 509.366, 107.520], ["M9", 503.116, 95.520], ["M9", 503.116, 99.520], ["M9", 503.116, 103.520], ["M9", 503.116, 107.520], ["M9", 496.866, 95.520], ["M9", 496.866, 99.520], ["M9", 496.866, 103.520], ["M9", 496.866, 107.520], ["M9", 509.366, 195.520], ["M9", 509.366, 199.520], ["M9", 503.116, 195.520], ["M9", 503.116, 199.520], ["M9", 496.866, 195.520], ["M9", 496.866, 199.520], ["M9", 559.366, 45.520], ["M9", 559.366, 49.520], ["M9", 559.366, 53.520], ["M9", 559.366, 57.520], ["M9", 553.116, 45.520], ["M9", 553.116, 49.520], ["M9", 553.116, 53.520], ["M9", 553.116, 57.520], ["M9", 546.866, 45.520], ["M9", 546.866, 49.520], ["M9", 546.866, 53.520], ["M9", 546.866, 57.520], ["M9", 559.366, 145.520], ["M9", 559.366, 149.520], ["M9", 559.366, 153.520], ["M9", 559.366, 157.520], ["M9", 553.116, 145.520], ["M9", 553.116, 149.520], ["M9", 553.116, 153.520], ["M9", 553.116, 157.520], ["M9", 546.866, 145.520], ["M9", 546.866, 149.520], ["M9", 546.866, 153.520], ["M9", 546.866, 157.520], ["M9", 603.116, 3.520], ["M9", 603.116, 7.520], ["M9", 596.866, 3.520], ["M9", 596.866, 7.520], ["M9", 603.116, 95.520], ["M9", 603.116, 99.520], ["M9", 603.116, 103.520], ["M9", 603.116, 107.520], ["M9", 596.866, 95.520], ["M9", 596.866, 99.520], ["M9", 596.866, 103.520], ["M9", 596.866, 107.520], ["M9", 603.116, 195.520], ["M9", 603.116, 199.520], ["M9", 596.866, 195.520], ["M9", 596.866, 199.520]]
sources.VSS = [["M9", 6.566, 45.520], ["M9", 6.566, 49.520], ["M9", 6.566, 53.520], ["M9", 6.566, 57.520], ["M9", 6.566, 145.520], ["M9", 6.566, 149.520], ["M9", 6.566, 153.520], ["M9", 6.566, 157.520], ["M9", 56.566, 3.520], ["M9", 56.566, 7.520], ["M9", 50.316, 3.520], ["M9", 50.316, 7.520], ["M9", 56.566, 95.520], ["M9", 56.566, 99.520], ["M9", 56.566, 103.520], ["M9", 56.566, 107.520], ["M9", 50.316, 95.520], ["M9", 50.316, 99.520], ["M9", 50.316, 103.520], ["M9", 50.316, 107.520], ["M9", 56.566, 195.520], ["M9", 56.566, 199.520], ["M9", 50.316, 195.520], ["M9", 50.316, 199.520], ["M9", 106.566, 45.520], ["M9", 106.566, 49.520], ["M9", 106.566, 53.520], ["M9", 106.566, 57.520], ["M9", 100.316, 45.520], ["M9", 100.316, 49.520], ["M9", 100.316, 53.520], ["M9", 100.316, 57.520], ["M9", 106.566, 145.520], ["M9", 106.566, 149.520], ["M9", 106.566, 153.520], ["M9", 106.566, 157.520], ["M9", 100.316, 145.520], ["M9", 100.316, 149.520], ["M9", 100.316, 153.520], ["M9", 100.316, 157.520], ["M9", 156.566, 3.520], ["M9", 156.566, 7.520], ["M9", 150.316, 3.520], ["M9", 150.316, 7.520], ["M9", 156.566, 95.520], ["M9", 156.566, 99.520], ["M9", 156.566, 103.520], ["M9", 156.566, 107.520], ["M9", 150.316, 95.520], ["M9", 150.316, 99.520], ["M9", 150.316, 103.520], ["M9", 150.316, 107.520], ["M9", 156.566, 195.520], ["M9", 156.566, 199.520], ["M9", 150.316, 195.520], ["M9", 150.316, 199.520], ["M9", 206.566, 45.520], ["M9", 206.566, 49.520], ["M9", 206.566, 53.520], ["M9", 206.566, 57.520], ["M9", 200.316, 45.520], ["M9", 200.316, 49.520], ["M9", 200.316, 53.520], ["M9", 200.316, 57.520], ["M9", 206.566, 145.520], ["M9", 206.566, 149.520], ["M9", 206.566, 153.520], ["M9", 206.566, 157.520], ["M9", 200.316, 145.520], ["M9", 200.316, 149.520], ["M9", 200.316, 153.520], ["M9", 200.316, 157.520], ["M9", 256.566, 3.520], ["M9", 256.566, 7.520], ["M9", 250.316, 3.520], ["M9", 250.316, 7.520], ["M9", 256.566, 95.520], ["M9", 256.566, 99.520], ["M9", 256.566, 103.520], ["M9", 256.566, 107.520], ["M9", 250.316, 95.520], ["M9", 250.316, 99.520], ["M9", 250.316, 103.520], ["M9", 250.316, 107.520], ["M9", 256.566, 195.520], ["M9", 256.566, 199.520], ["M9", 250.316, 195.520], ["M9", 250.316, 199.520], ["M9", 306.566, 45.520], ["M9", 306.566, 49.520], ["M9", 306.566, 53.520], ["M9", 306.566, 57.520], ["M9", 300.316, 45.520], ["M9", 300.316, 49.520], ["M9", 300.316, 53.520], ["M9", 300.316, 57.520], ["M9", 306.566, 145.520], ["M9", 306.566, 149.520], ["M9", 306.566, 153.520], ["M9", 306.566, 157.520], ["M9", 300.316, 145.520], ["M9", 300.316, 149.520], ["M9", 300.316, 153.520], ["M9", 300.316, 157.520], ["M9", 356.566, 3.520], ["M9", 356.566, 7.520], ["M9", 350.316, 3.520], ["M9", 350.316, 7.520], ["M9", 356.566, 95.520], ["M9", 356.566, 99.520], ["M9", 356.566, 103.520], ["M9", 356.566, 107.520], ["M9", 350.316, 95.520], ["M9", 350.316, 99.520], ["M9", 350.316, 103.520], ["M9", 350.316, 107.520], ["M9", 356.566, 195.520], ["M9", 356.566, 199.520], ["M9", 350.316, 195.520], ["M9", 350.316, 199.520], ["M9", 406.566, 45.520], ["M9", 406.566, 49.520], ["M9", 406.566, 53.520], ["M9", 406.566, 57.520], ["M9", 400.316, 45.520], ["M9", 400.316, 49.520], ["M9", 400.316, 53.520], ["M9", 400.316, 57.520], ["M9", 406.566, 145.520], ["M9", 406.566, 149.520], ["M9", 406.566, 153.520], ["M9", 406.566, 157.520], ["M9", 400.316, 145.520], ["M9", 400.316, 149.520], ["M9", 400.316, 153.520], ["M9", 400.316, 157.520], ["M9", 456.566, 3.520], ["M9", 456.566, 7.520], ["M9", 450.316, 3.520], ["M9", 450.316, 7.520], ["M9", 456.566, 95.520], ["M9", 456.566, 99.520], ["M9", 456.566, 103.520], ["M9", 456.566, 107.520], ["M9", 450.316, 95.520], ["M9", 450.316, 99.520], ["M9", 450.316, 103.520], ["M9", 450.316, 107.520], ["M9", 456.566, 195.520], ["M9", 456.566, 199.520], ["M9", 450.316, 195.520], ["M9", 450.316, 199.520], ["M9", 506.566, 45.520], ["M9", 506.566, 49.520], ["M9", 506.566, 53.520], ["M9", 506.566, 57.520], ["M9", 500.316, 45.520], ["M9", 500.316, 49.520], ["M9", 500.316, 53.520], ["M9", 500.316, 57.520], ["M9", 506.566, 145.520], ["M9", 506.566, 149.520], ["M9", 506.566, 153.520], ["M9", 506.566, 157.520], ["M9", 500.316, 145.520], ["M9", 500.316, 149.520], ["M9", 500.316, 153.520], ["M9", 500.316, 157.520], ["M9", 556.566, 3.520], ["M9", 556.566, 7.520], ["M9", 550.316, 3.520], ["M9", 550.316, 7.520], ["M9", 556.566, 95.520], ["M9", 556.566, 99.520], ["M9", 556.566, 103.520], ["M9", 556.566, 107.520], ["M9", 550.316, 95.520], ["M9", 550.316, 99.520], ["M9", 550.316, 103.520], ["M9", 550.316, 107.520], ["M9", 556.566, 195.520], ["M9", 556.566, 199.520], ["M9", 550.316, 195.520], ["M9", 550.316, 199.520], ["M9", 600.316, 45.520], ["M9", 600.316, 49.520], ["M9", 600.316, 53.520], ["M9", 600.316, 57.520], ["M9", 600.316, 145.520], ["M9", 600.316, 149.520], ["M9", 600.316, 153.520], ["M9", 600.316, 157.520]]
