`timescale 1ns/1ps

// Lane stops that leave the writer's last word unwritten on the single-port DFB, and frames whose last word is
// read while the byte after the frame is still to come, before and after such a stop.
module e0_queue_tb;
  localparam int L = 4;
  localparam real CORE_PERIOD = 8.695;
  localparam real AHB_PERIOD = 20.0;
  localparam int SLOT = 16;
  localparam int TRIALS = 8;
  localparam int PAUSE = 40;

  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_CODE = 8'h04;
  localparam logic [7:0] REG_SHADOW = 8'h08;
  localparam logic [7:0] REG_SWAP = 8'h10;

  // frames ending at byte 0 and byte 1 of a word, then at other places as frames follow
  localparam int FRAME[L] = '{13, 14, 17, 18};

  logic               core_clk = 0;
  logic               ahb_hclk = 0;
  logic               core_rst_n = 0;
  logic               ahb_hresetn = 0;
  logic [L-1:0]       dtu_valid = 0;
  logic [8*L-1:0]     dtu_data = 0;
  logic [L-1:0]       dtu_first = 0;
  logic [L-1:0]       dtu_ready;
  logic [L-1:0]       sym_start = 0;
  logic [L-1:0]       tone_valid;
  logic [L-1:0]       tone_first;
  logic [11*L-1:0]    tone_index;
  logic [4*L-1:0]     tone_load;
  logic [12*L-1:0]    tone_bits;
  logic               ahb_hsel = 0;
  logic [15:0]        ahb_haddr = 0;
  logic [1:0]         ahb_htrans = 0;
  logic               ahb_hwrite = 0;
  logic [31:0]        ahb_hwdata = 0;
  logic               ahb_hreadyout;
  logic [31:0]        ahb_hrdata;
  logic               ahb_hresp;
  logic [8:0]         scan_out;

  dtu_enc4 dut (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .ahb_hclk      (ahb_hclk),
      .ahb_hresetn   (ahb_hresetn),
      .dtu_valid     (dtu_valid),
      .dtu_data      (dtu_data),
      .dtu_first     (dtu_first),
      .dtu_ready     (dtu_ready),
      .sym_start     (sym_start),
      .tone_valid    (tone_valid),
      .tone_first    (tone_first),
      .tone_index    (tone_index),
      .tone_load     (tone_load),
      .tone_bits     (tone_bits),
      .tone_ready    ({L{1'b1}}),
      .ahb_hsel      (ahb_hsel),
      .ahb_haddr     (ahb_haddr),
      .ahb_htrans    (ahb_htrans),
      .ahb_hwrite    (ahb_hwrite),
      .ahb_hsize     (3'd2),
      .ahb_hwdata    (ahb_hwdata),
      .ahb_hready    (ahb_hreadyout),
      .ahb_hreadyout (ahb_hreadyout),
      .ahb_hrdata    (ahb_hrdata),
      .ahb_hresp     (ahb_hresp),
      .scan_en       (1'b0),
      .test_mode     (1'b0),
      .scan_in       (9'd0),
      .scan_out      (scan_out)
  );

  initial forever begin
    #(CORE_PERIOD / 2.0);
    core_clk = !core_clk;
  end

  initial begin
    #3.1416;
    forever begin
      ahb_hclk = 1;
      #(AHB_PERIOD / 2.0);
      ahb_hclk = 0;
      #(AHB_PERIOD / 2.0);
    end
  end

  longint cycle = 0;
  longint ahb_edge = 0;
  int errors = 0;

  always @(posedge ahb_hclk)
    ahb_edge++;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, text);
  endfunction

  function automatic logic [31:0] step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // Each source offers bytes until its run has taken limit of them, so every pause starts at a known byte of
  // the DFB (a run starts at byte 0, and no run reaches the first codeword's parity).
  int limit[L];
  int taken[L];
  int pause_left[L];
  logic [31:0] byte_state[L];

  // a strobe a few cycles after each symbol's last tone
  int position[L];
  int symbols[L];
  int tones_sent[L];
  longint strobe_at[L];
  bit follow[L];

  initial
    for (int i = 0; i < L; i++) begin
      limit[i] = 0;
      taken[i] = 0;
      pause_left[i] = 0;
      byte_state[i] = 32'h5A5A_0000 + 31 * i;
      position[i] = 0;
      symbols[i] = 0;
      tones_sent[i] = 0;
      strobe_at[i] = -1;
      follow[i] = 0;
    end

  function automatic int tones(int lane);
    return (8 * FRAME[lane] + 11) / 12;
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    for (int i = 0; i < L; i++) begin
      if (dtu_valid[i] && dtu_ready[i] === 1'b1) begin
        taken[i]++;
        byte_state[i] = step(step(step(byte_state[i])));
      end
      if (tone_valid[i] === 1'b1) begin
        position[i] = tone_first[i] ? 1 : position[i] + 1;
        tones_sent[i]++;
        if (follow[i] && position[i] == tones(i))
          strobe_at[i] = cycle + 3 + i;
      end
    end
  end

  always @(negedge core_clk)
    for (int i = 0; i < L; i++) begin
      if (pause_left[i] > 0)
        pause_left[i]--;
      dtu_valid[i] <= pause_left[i] == 0 && taken[i] < limit[i];
      dtu_data[8*i +: 8] <= byte_state[i][7:0];
      dtu_first[i] <= taken[i] == 0;
      if (strobe_at[i] == cycle) begin
        sym_start[i] <= 1'b1;
        strobe_at[i] = -1;
        symbols[i]++;
      end else begin
        sym_start[i] <= 1'b0;
      end
    end

  // every transfer takes SLOT fabric cycles, so that no stimulus depends on when a transfer ends
  task automatic ahb_write(logic [15:0] addr, logic [31:0] data);
    longint start_edge;
    @(negedge ahb_hclk);
    start_edge = ahb_edge;
    ahb_hsel <= 1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1;
    ahb_haddr <= addr;
    do @(posedge ahb_hclk); while (!ahb_hreadyout);
    @(negedge ahb_hclk);
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 0;
    ahb_hwdata <= data;
    do @(posedge ahb_hclk); while (!ahb_hreadyout);
    if (ahb_hresp)
      fail($sformatf("AHB ERROR at 0x%04h", addr));
    if (ahb_edge - start_edge > SLOT - 2)
      fail($sformatf("AHB transfer at 0x%04h took %0d fabric cycles", addr, ahb_edge - start_edge));
    while (ahb_edge < start_edge + SLOT) @(posedge ahb_hclk);
  endtask

  function automatic logic [15:0] reg_addr(int lane, logic [7:0] offset);
    return 16'h1000 + 16'h100 * lane + offset;
  endfunction

  task automatic load_shadow(int lane, int tag);
    for (int word = 0; word < (tones(lane) + 1) / 2; word++)
      ahb_write(16'h8000 + 16'h1000 * lane + 16'(4 * word),
                {5'b0, 11'((4 * word + 2 + 37 * tag) % 2048), 4'd12, 5'b0, 11'((4 * word + 37 * tag) % 2048), 4'd12});
    ahb_write(reg_addr(lane, REG_SHADOW), {4'b0, 12'(FRAME[lane]), 4'b0, 12'(tones(lane))});
  endtask

  // a codeword of 255 bytes with 2 parity bytes, so that a run's bytes stay in its first codeword
  task automatic bring_up(int lane);
    ahb_write(reg_addr(lane, REG_CODE), {11'b0, 5'd1, 8'd255, 3'b0, 5'd2});
    load_shadow(lane, 2 * lane);
    ahb_write(reg_addr(lane, REG_SWAP), {15'b0, 1'b1, 16'(symbols[lane] + 1)});
    @(negedge core_clk);
    strobe_at[lane] = cycle + 1;
    repeat (4) @(posedge core_clk);
    load_shadow(lane, 2 * lane + 1);
  endtask

  task automatic wait_taken(int lane, int count);
    int waited = 0;
    while (taken[lane] < count && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 20000)
      fail($sformatf("lane %0d took %0d of %0d bytes in 20,000 cycles", lane, taken[lane], count));
  endtask

  // the frames of a trial: frame k ends at byte k * F - 1
  function automatic int frames(int lane, int trial);
    return 1 + trial / 2 + lane % 2;
  endfunction

  // The run stops one or two bytes past the end of its last frame, inside the same word, so that the word
  // waits unwritten at the stop; the next trial's frame of that end is then read while that byte is missing.
  function automatic int stop_bytes(int lane, int trial);
    int last_end = frames(lane, trial) * FRAME[lane] - 1;
    int spare = 2 - last_end % 4;
    return last_end + 1 + (spare > 1 ? 1 + trial % 2 : 1);
  endfunction

  // one lane's trial: a pause after each frame's last byte, then the bytes up to the stop
  task automatic feed(int lane, int trial);
    for (int k = 1; k <= frames(lane, trial); k++) begin
      limit[lane] = k * FRAME[lane];
      wait_taken(lane, limit[lane]);
      @(negedge core_clk);
      pause_left[lane] = PAUSE;
      wait (pause_left[lane] == 0);
    end
    limit[lane] = stop_bytes(lane, trial);
    wait_taken(lane, limit[lane]);
    repeat (PAUSE) @(posedge core_clk);
  endtask

  task automatic test_stops();
    core_rst_n = 0;
    ahb_hresetn = 0;
    repeat (12) @(posedge core_clk);
    @(negedge ahb_hclk);
    ahb_hresetn = 1;
    core_rst_n = 1;
    repeat (10) @(posedge ahb_hclk);
    for (int i = 0; i < L; i++)
      bring_up(i);

    for (int trial = 0; trial < TRIALS; trial++) begin
      for (int i = 0; i < L; i++) begin
        taken[i] = 0;
        limit[i] = 0;
        ahb_write(reg_addr(i, REG_CTRL), 32'd1);
      end
      repeat (20) @(posedge core_clk);
      for (int i = 0; i < L; i++) begin
        follow[i] = 1;
        strobe_at[i] = cycle + 2 + i;
      end
      fork
        feed(0, trial);
        feed(1, trial);
        feed(2, trial);
        feed(3, trial);
      join
      for (int i = 0; i < L; i++) begin
        follow[i] = 0;
        strobe_at[i] = -1;
      end
      repeat (80) @(posedge core_clk);
      for (int i = 0; i < L; i++)
        ahb_write(reg_addr(i, REG_CTRL), 32'd0);
      repeat (40) @(posedge core_clk);
    end
  endtask

  initial begin
    string test_name = "stops";
    void'($value$plusargs("test=%s", test_name));
    $display("run test=%s", test_name);
    if (test_name == "stops")
      test_stops();
    else
      fail($sformatf("unknown test %s", test_name));
    for (int i = 0; i < L; i++)
      $display("lane %0d: %0d symbols, %0d tones", i, symbols[i], tones_sent[i]);
    if (errors == 0)
      $display("DIRECTED PASS");
    else
      $display("DIRECTED FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(5.0e6);
    fail("watchdog: the run did not end within 5 ms");
    $finish;
  end
endmodule
