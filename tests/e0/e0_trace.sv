`timescale 1ns/1ps

// the locked bench's instance unless the run names another
`ifndef E0_DUT
`define E0_DUT dtu_enc_tb.dut
`endif

module e0_trace;
  localparam int L = 4;

  int file = 0;
  longint unsigned cycle = 0;
  string name;

  // field names; a field marked ~ may differ between copies
  initial begin
    if ($value$plusargs("e0_trace=%s", name)) begin
      file = $fopen(name, "w");
      if (file == 0)
        $fatal(1, "e0_trace: cannot open %s", name);
      $fwrite(file, "# cycle core_rst_n");
      for (int i = 0; i < L; i++)
        $fwrite(file, " L%0d.sym_start L%0d.dtu_valid L%0d.dtu_first L%0d.dtu_data L%0d.dtu_ready L%0d.tone_ready L%0d.tone_valid L%0d.tone_first L%0d.tone_index L%0d.tone_load L%0d.tone_bits",
                i, i, i, i, i, i, i, i, i, i, i);
      $fwrite(file, " ~ahb_hreadyout ~ahb_hresp ~ahb_hrdata\n");
    end
  end

  // ports as the edge samples them, one line a cycle
  always @(posedge `E0_DUT.core_clk) begin
    if (file != 0) begin
      string line;
      line = $sformatf("%0d %b", cycle, `E0_DUT.core_rst_n);
      for (int i = 0; i < L; i++)
        line = {line, $sformatf(" %b %b %b %h %b %b %b %b %h %h %h",
                                `E0_DUT.sym_start[i], `E0_DUT.dtu_valid[i], `E0_DUT.dtu_first[i],
                                `E0_DUT.dtu_data[8*i +: 8], `E0_DUT.dtu_ready[i], `E0_DUT.tone_ready[i],
                                `E0_DUT.tone_valid[i], `E0_DUT.tone_first[i], `E0_DUT.tone_index[11*i +: 11],
                                `E0_DUT.tone_load[4*i +: 4], `E0_DUT.tone_bits[12*i +: 12])};
      $fwrite(file, "%s %b %b %h\n", line, `E0_DUT.ahb_hreadyout, `E0_DUT.ahb_hresp, `E0_DUT.ahb_hrdata);
    end
    cycle++;
  end

  final begin
    if (file != 0) begin
      $fwrite(file, "end %0d\n", cycle);
      $fclose(file);
    end
  end
endmodule
