`timescale 1ns/1ps

// the locked bench's instance unless the run names another
`ifndef E0_DUT
`define E0_DUT dtu_enc_tb.dut
`endif

// On the single-port DFB (E0) the queue takes the merged word and the macro writes only when no read has the
// port; on C0 the queue takes the read register and every write enable reaches port A.
`ifdef E0_QUEUE_SINGLE_PORT
`define E0_QUEUE_FORM "single-port"
`define E0_QUEUE_DATA(lane) lane.u_queue.merged
`define E0_QUEUE_WRITE(lane) (lane.u_dfb.write_enable & !lane.u_dfb.read_enable)
`else
`define E0_QUEUE_FORM "two-port"
`define E0_QUEUE_DATA(lane) lane.u_queue.fetched
`define E0_QUEUE_WRITE(lane) lane.u_dfb.write_enable
`endif

`define E0_QUEUE_FIELDS(lane) lane_fields(lane.run | lane.run_last, lane.run, lane.u_dfb.read_enable, \
    lane.u_dfb.read_addr, `E0_QUEUE_WRITE(lane), lane.u_dfb.write_addr, lane.u_dfb.write_bytes, lane.u_queue.push, \
    `E0_QUEUE_DATA(lane))

module e0_queue_trace;
  localparam int L = 4;

  int file = 0;
  longint unsigned cycle = 0;
  string name;

  initial begin
    if ($value$plusargs("e0_queue_trace=%s", name)) begin
      file = $fopen(name, "w");
      if (file == 0)
        $fatal(1, "e0_queue_trace: cannot open %s", name);
      $fwrite(file, "# queue %s cycle", `E0_QUEUE_FORM);
      for (int i = 0; i < L; i++)
        $fwrite(file, " L%0d.run L%0d.read L%0d.write L%0d.push", i, i, i, i);
      $fwrite(file, "\n");
    end
  end

  function automatic string event_field(logic enable, string value);
    if (enable === 1'b1)
      return value;
    return enable === 1'b0 ? "-" : "x";
  endfunction

  // A read, write or push counts only at an edge of the lane's gated clock; an enable that is neither 0 nor 1
  // is written as x so that the comparison rejects it.
  function automatic string lane_fields(logic tick, logic run, logic read_enable, logic [8:0] read_addr,
                                        logic write_enable, logic [8:0] write_addr, logic [3:0] write_bytes,
                                        logic push, logic [31:0] data);
    if (tick === 1'b0)
      return $sformatf("%b - - -", run);
    if (tick !== 1'b1)
      return $sformatf("%b x x x", run);
    return $sformatf("%b %s %s %s", run, event_field(read_enable, $sformatf("%b", read_addr)),
                     event_field(write_enable, $sformatf("%b:%b", write_addr, write_bytes)),
                     event_field(push, $sformatf("%b", data)));
  endfunction

  // one line a core cycle, as the edge samples the lanes
  always @(posedge `E0_DUT.core_clk) begin
    if (file != 0)
      $fwrite(file, "%0d %s %s %s %s\n", cycle, `E0_QUEUE_FIELDS(`E0_DUT.g_lane[0].u_lane),
              `E0_QUEUE_FIELDS(`E0_DUT.g_lane[1].u_lane), `E0_QUEUE_FIELDS(`E0_DUT.g_lane[2].u_lane),
              `E0_QUEUE_FIELDS(`E0_DUT.g_lane[3].u_lane));
    cycle++;
  end

  final begin
    if (file != 0) begin
      $fwrite(file, "end %0d\n", cycle);
      $fclose(file);
    end
  end
endmodule
