module eca_slot_ram
  import eca_pkg::*;
(
  input  logic                  core_clk,

  input  logic                  write_enable,
  input  logic [SLOT_BITS-1:0]  write_address,
  input  logic [PIXEL_BITS-1:0] write_data,

  input  logic                  read_enable,
  input  logic [SLOT_BITS-1:0]  read_address,
  output logic [PIXEL_BITS-1:0] read_data
);

  fakeregfile_128x64 u_macro (
    .rclk(core_clk),
    .wclk(core_clk),
    .ren_in(read_enable),
    .wen_in(write_enable),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({PIXEL_BITS{1'b1}}),
    .rdata_out(read_data)
  );

endmodule
