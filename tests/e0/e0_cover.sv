`timescale 1ns/1ps

// Coverage of the directed runs on E0's copy, by hierarchical reference: each bin of the run's test must be hit,
// or the run fails.
`ifndef E0_DUT
`define E0_DUT e0_directed_tb.dut
`endif

`define E0_LANE(i) `E0_DUT.g_lane[i].u_lane

module e0_cover;
  localparam int L = 4;

  string test_name = "m1";
  int cycle = 0;
  string names[$];
  int hits[string];

  function automatic void hit(string name);
    if (!hits.exists(name))
      hits[name] = 0;
    hits[name]++;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "m1": names = '{"request at a mapper read", "request 1 cycle after a read", "request 2 cycles after a read",
                      "request 3 cycles after a read", "read request at a mapper read", "write request at a mapper read",
                      "arrival 2 cycles before a strobe", "arrival 1 cycle before a strobe", "arrival in a strobe cycle",
                      "arrival 1 cycle after a strobe", "arrival 2 cycles after a strobe", "access performed in a strobe cycle",
                      "capture later than the cycle after its read", "read-back between a read and its late capture",
                      "word in use saved before a read overwrites it"};
      "m3": names = '{"write request meets a mapper read before a strobe",
                      "deferred write performed in the strobe cycle", "deferred write in the strobe cycle of an overrun"};
      "m2": names = '{"byte joins in the cycle of its word's read", "byte joins in the cycle after its word's read",
                      "two words waiting", "word written in the cycle after its read", "waiting word forwarded",
                      "assembled bytes forwarded", "read of a partial word during a DTU stall",
                      "read of a frame's last word in mid-word", "word waits in a read burst after a restart"};
      "m2_strobes": names = '{"two words waiting", "word waits in a read burst after a restart"};
      "m2_offsets": names = '{"two words waiting", "seventh read in a row deferred after a restart"};
      default: names = '{};
    endcase
  end

  // table port of lane 0
  int last_read = -100;
  int last_capture = -100;
  bit capture_pending = 0;
  int last_strobe = -100;
  int last_arrival = -100;
  bit strobe_deferred_write = 0;

  always @(posedge `E0_DUT.core_clk) begin
    int since_read;
    since_read = `E0_LANE(0).u_tables.map_read === 1'b1 ? 0 : cycle - last_read;
    if (`E0_LANE(0).u_tables.table_req === 1'b1 && since_read <= 3) begin
      hit(since_read == 0 ? "request at a mapper read" : $sformatf("request %0d cycle%s after a read", since_read,
                                                                     since_read == 1 ? "" : "s"));
      if (since_read == 0)
        hit(`E0_LANE(0).u_tables.table_write ? "write request at a mapper read" : "read request at a mapper read");
    end
    if (`E0_LANE(0).u_tables.table_req === 1'b1 && `E0_LANE(0).u_tables.table_write === 1'b1
        && `E0_LANE(0).u_tables.map_read === 1'b1 && `E0_DUT.sym_start[0] === 1'b1)
      hit("write request meets a mapper read before a strobe");

    // arrivals of table accesses around strobes
    if (`E0_LANE(0).u_regs.strobe === 1'b1) begin
      last_strobe = cycle;
      if (cycle - last_arrival >= 1 && cycle - last_arrival <= 2)
        hit($sformatf("arrival %0d cycle%s before a strobe", cycle - last_arrival, cycle - last_arrival == 1 ? "" : "s"));
      if (`E0_LANE(0).u_tables.bridge_go === 1'b1)
        hit("access performed in a strobe cycle");
    end
    if (`E0_LANE(0).u_regs.access_req === 1'b1 && `E0_LANE(0).u_regs.access_table === 1'b1) begin
      last_arrival = cycle;
      if (cycle - last_strobe <= 2)
        hit(cycle == last_strobe ? "arrival in a strobe cycle" :
            $sformatf("arrival %0d cycle%s after a strobe", cycle - last_strobe, cycle - last_strobe == 1 ? "" : "s"));
    end

    // the mapper's word and the bridge's read-back
    if (`E0_LANE(0).u_tables.bridge_go === 1'b1 && `E0_LANE(0).u_tables.table_write === 1'b0 && capture_pending
        && cycle > last_read + 1)
      hit("read-back between a read and its late capture");
    if (`E0_LANE(0).u_tables.map_last === 1'b1 && `E0_LANE(0).u_tables.map_capture === 1'b0
        && `E0_LANE(0).u_tables.word_held === 1'b1)
      hit("word in use saved before a read overwrites it");
    if (`E0_LANE(0).u_tables.map_capture === 1'b1) begin
      if (capture_pending && cycle > last_read + 1)
        hit("capture later than the cycle after its read");
      capture_pending = 0;
    end
    if (`E0_LANE(0).u_tables.map_read === 1'b1) begin
      last_read = cycle;
      capture_pending = 1;
    end

    // a deferred write in the strobe cycle, and the overrun that the strobe's symbol start reports
    if (strobe_deferred_write) begin
      if (`E0_LANE(0).ev_overrun === 1'b1)
        hit("deferred write in the strobe cycle of an overrun");
      strobe_deferred_write = 0;
    end
    if (`E0_LANE(0).u_tables.bridge_go === 1'b1 && `E0_LANE(0).u_tables.deferred === 1'b1
        && `E0_LANE(0).u_tables.table_write === 1'b1 && `E0_LANE(0).u_regs.strobe === 1'b1) begin
      hit("deferred write performed in the strobe cycle");
      strobe_deferred_write = 1;
    end
    cycle++;
  end

  function automatic int idle_cycles(int since);
    return cycle - since;
  endfunction

  // DFB writer and reader of every lane
  for (genvar i = 0; i < L; i++) begin : g_lane
    int idle = 0;
    int partial_read = -1;
    int read_run = 0;
    bit burst = 0;

    always @(posedge `E0_DUT.core_clk) begin
      bit waiting_match;
      idle = `E0_LANE(i).u_writer.byte_valid === 1'b1 ? 0 : idle + 1;
      if (`E0_LANE(i).u_writer.run === 1'b1) begin
        if (`E0_LANE(i).u_writer.byte_valid && `E0_LANE(i).u_writer.read_enable
            && `E0_LANE(i).u_writer.byte_addr == `E0_LANE(i).u_writer.read_addr)
          hit("byte joins in the cycle of its word's read");
        if (`E0_LANE(i).u_writer.byte_valid && `E0_LANE(i).u_writer.read_last
            && `E0_LANE(i).u_writer.byte_addr == `E0_LANE(i).u_writer.read_addr_last)
          hit("byte joins in the cycle after its word's read");
        if (`E0_LANE(i).u_writer.wait_count == 2)
          hit("two words waiting");
        if (`E0_LANE(i).u_writer.wait_out && `E0_LANE(i).u_writer.read_last
            && `E0_LANE(i).u_writer.write_addr == `E0_LANE(i).u_writer.read_addr_last)
          hit("word written in the cycle after its read");
        waiting_match = 0;
        for (int k = 0; k < 2; k++)
          if (`E0_LANE(i).u_writer.wait_count > k
              && `E0_LANE(i).u_writer.wait_addr[1'(`E0_LANE(i).u_writer.wait_head + 1'(k))]
                 == `E0_LANE(i).u_writer.read_addr_last)
            waiting_match = 1;
        if (`E0_LANE(i).u_writer.read_last && waiting_match)
          hit("waiting word forwarded");
        if (`E0_LANE(i).u_writer.read_last && !`E0_LANE(i).u_writer.word_full
            && `E0_LANE(i).u_writer.word_addr == `E0_LANE(i).u_writer.read_addr_last
            && (`E0_LANE(i).u_writer.word_bytes & ~`E0_LANE(i).u_writer.joined) != 4'd0)
          hit("assembled bytes forwarded");
        // a partial word read while no byte joins, the next byte coming two or more cycles later
        if (`E0_LANE(i).u_writer.byte_valid) begin
          if (partial_read >= 0 && idle_cycles(partial_read) >= 2)
            hit("read of a partial word during a DTU stall");
          partial_read = -1;
        end else if (`E0_LANE(i).u_writer.read_enable
                     && `E0_LANE(i).u_writer.word_addr == `E0_LANE(i).u_writer.read_addr
                     && `E0_LANE(i).u_writer.word_bytes != 4'd0 && !`E0_LANE(i).u_writer.word_full) begin
          partial_read = cycle;
        end
        if (`E0_LANE(i).u_writer.read_enable && `E0_LANE(i).u_queue.last_word
            && `E0_LANE(i).u_queue.frame_end[1:0] != 2'b11
            && `E0_LANE(i).u_writer.word_addr == `E0_LANE(i).u_writer.read_addr
            && `E0_LANE(i).u_writer.word_bytes != 4'd0)
          hit("read of a frame's last word in mid-word");

        // a read burst that starts at a restart
        if (`E0_LANE(i).u_queue.restart)
          burst = 1;
        else if (!`E0_LANE(i).u_writer.read_enable && read_run > 0)
          burst = 0;
        read_run = `E0_LANE(i).u_writer.read_enable ? read_run + 1 : 0;
        if (burst && read_run >= 3 && `E0_LANE(i).u_writer.wait_in)
          hit("word waits in a read burst after a restart");
        if (`E0_LANE(i).u_queue.run_capped && `E0_LANE(i).u_queue.room && `E0_LANE(i).u_queue.available
            && !`E0_LANE(i).u_queue.beyond)
          hit("seventh read in a row deferred after a restart");
      end
    end
  end

  final begin
    automatic int missing = 0;
    foreach (names[k]) begin
      automatic int count = hits.exists(names[k]) ? hits[names[k]] : 0;
      $display("E0_COVER %-55s %0d", names[k], count);
      if (count == 0)
        missing++;
    end
    if (names.size() == 0)
      $display("E0_COVER FAIL: no bins for test %s", test_name);
    else if (missing == 0)
      $display("E0_COVER PASS");
    else
      $display("E0_COVER FAIL: %0d of %0d bins not hit", missing, names.size());
  end
endmodule
