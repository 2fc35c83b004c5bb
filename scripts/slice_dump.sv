`timescale 1ns/1ps
// for the slice's power: dumps slice 0 of the bench from the opening of the
// workload's export window to the end of the run (bound into eca_tb)
module slice_dump;
  initial begin
    wait (eca_tb.export_window == 1'b1);
    $display("DUMP start %0t", $realtime);
    $dumpfile("slice.vcd");
    $dumpvars(0, eca_tb.dut.g_slice[0].u_slice);
  end
endmodule

bind eca_tb slice_dump u_slice_dump ();
