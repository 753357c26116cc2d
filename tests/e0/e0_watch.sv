`timescale 1ns/1ps

// the locked bench's instance unless the run names another
`ifndef E0_DUT
`define E0_DUT dtu_enc_tb.dut
`endif

module e0_watch;
  localparam int L = 4;

  int read_run[L];
  int longest_read_run[L];
  int longest_read_cycle[L];
  int largest_wait[L];
  int errors_seen[L];
  int request_cycle[L];
  bit request_open[L];
  int largest_bridge_wait[L];
  int bridge_accesses[L];
  int deferred_accesses[L];
  int strobe_accesses[L];
  int forwarded_reads[L];

  for (genvar i = 0; i < L; i++) begin : g_lane
    int cycle = 0;

    // DFB reader and writer
    always @(posedge `E0_DUT.core_clk) begin
      if (`E0_DUT.g_lane[i].u_lane.u_writer.read_enable === 1'b1) begin
        read_run[i]++;
        if (read_run[i] > longest_read_run[i]) begin
          longest_read_run[i] = read_run[i];
          longest_read_cycle[i] = cycle;
        end
      end else begin
        read_run[i] = 0;
      end
      if (`E0_DUT.g_lane[i].u_lane.u_writer.wait_count > largest_wait[i])
        largest_wait[i] = `E0_DUT.g_lane[i].u_lane.u_writer.wait_count;
      // A word that completes while two wait and the reader has the port has nowhere to go.
      if (`E0_DUT.g_lane[i].u_lane.u_writer.run === 1'b1
          && (`E0_DUT.g_lane[i].u_lane.u_writer.wait_count > 2
              || (`E0_DUT.g_lane[i].u_lane.u_writer.wait_count == 2
                  && `E0_DUT.g_lane[i].u_lane.u_writer.word_full === 1'b1
                  && `E0_DUT.g_lane[i].u_lane.u_writer.read_enable === 1'b1))) begin
        errors_seen[i]++;
        if (errors_seen[i] <= 5)
          $display("E0_WATCH ERROR lane %0d cycle %0d: waiting words overflow (wait_count %0d, word full, read %b)",
                   i, cycle, `E0_DUT.g_lane[i].u_lane.u_writer.wait_count,
                   `E0_DUT.g_lane[i].u_lane.u_writer.read_enable);
      end
      if (`E0_DUT.g_lane[i].u_lane.u_queue.push === 1'b1 && `E0_DUT.g_lane[i].u_lane.u_queue.forward_bytes != 4'd0)
        forwarded_reads[i]++;

      // bridge table accesses, from the request to the cycle in which the access is performed
      if (`E0_DUT.g_lane[i].u_lane.u_tables.table_req === 1'b1) begin
        request_open[i] = 1;
        request_cycle[i] = cycle;
      end
      if (`E0_DUT.g_lane[i].u_lane.u_tables.bridge_go === 1'b1) begin
        if (!request_open[i]) begin
          $display("E0_WATCH ERROR lane %0d cycle %0d: table access performed with no request", i, cycle);
          errors_seen[i]++;
        end else begin
          bridge_accesses[i]++;
          if (cycle - request_cycle[i] > 0)
            deferred_accesses[i]++;
          if (cycle - request_cycle[i] > largest_bridge_wait[i])
            largest_bridge_wait[i] = cycle - request_cycle[i];
          if (`E0_DUT.g_lane[i].u_lane.u_regs.strobe === 1'b1)
            strobe_accesses[i]++;
        end
        request_open[i] = 0;
      end
      if (`E0_DUT.core_rst_n !== 1'b1)
        request_open[i] = 0;
      cycle++;
    end
  end

  final begin
    automatic int run = 0;
    automatic int wait_words = 0;
    automatic int bridge = 0;
    automatic int errors = 0;
    for (int i = 0; i < L; i++) begin
      $display("E0_WATCH lane %0d: longest read run %0d (ending at cycle %0d), largest wait_count %0d, bridge accesses %0d (%0d deferred, %0d in a strobe cycle), largest added wait %0d, words with forwarded bytes %0d",
               i, longest_read_run[i], longest_read_cycle[i], largest_wait[i], bridge_accesses[i], deferred_accesses[i],
               strobe_accesses[i], largest_bridge_wait[i], forwarded_reads[i]);
      run = longest_read_run[i] > run ? longest_read_run[i] : run;
      wait_words = largest_wait[i] > wait_words ? largest_wait[i] : wait_words;
      bridge = largest_bridge_wait[i] > bridge ? largest_bridge_wait[i] : bridge;
      errors += errors_seen[i];
    end
    $display("E0_WATCH FIGURE longest_read_run %0d", run);
    $display("E0_WATCH FIGURE largest_wait_count %0d", wait_words);
    $display("E0_WATCH FIGURE largest_added_bridge_wait %0d", bridge);
    $display("E0_WATCH FIGURE errors %0d", errors);
  end
endmodule
