`timescale 1ns/1ps

// a second top beside a locked testbench, which prints no time of its own
module run_end;
  final $display("run end: %0.3f ns", $realtime);
endmodule
