`timescale 1ns/1ps

module e0_directed_tb;
  localparam int L = 4;
  localparam real CORE_PERIOD = 8.695;
  localparam real AHB_PERIOD = 20.0;
  localparam int SLOT = 16;

  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_CODE = 8'h04;
  localparam logic [7:0] REG_SHADOW = 8'h08;
  localparam logic [7:0] REG_SWAP = 8'h10;
  localparam logic [7:0] REG_STATUS = 8'h14;

  // ports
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
  logic [L-1:0]       tone_ready = '1;
  logic               ahb_hsel = 0;
  logic [15:0]        ahb_haddr = 0;
  logic [1:0]         ahb_htrans = 0;
  logic               ahb_hwrite = 0;
  logic [2:0]         ahb_hsize = 3'd2;
  logic [31:0]        ahb_hwdata = 0;
  logic               ahb_hready;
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
      .tone_ready    (tone_ready),
      .ahb_hsel      (ahb_hsel),
      .ahb_haddr     (ahb_haddr),
      .ahb_htrans    (ahb_htrans),
      .ahb_hwrite    (ahb_hwrite),
      .ahb_hsize     (ahb_hsize),
      .ahb_hwdata    (ahb_hwdata),
      .ahb_hready    (ahb_hready),
      .ahb_hreadyout (ahb_hreadyout),
      .ahb_hrdata    (ahb_hrdata),
      .ahb_hresp     (ahb_hresp),
      .scan_en       (1'b0),
      .test_mode     (1'b0),
      .scan_in       (9'd0),
      .scan_out      (scan_out)
  );

  assign ahb_hready = ahb_hreadyout;

  // clocks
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
  int transfer_file = 0;
  string test_name = "m1";

  always @(posedge ahb_hclk)
    ahb_edge++;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, text);
  endfunction

  // deterministic sequences
  function automatic logic [31:0] step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  logic [31:0] draw_state = 32'h1357_9BDF;

  function automatic int draw(int low, int high);
    for (int k = 0; k < 7; k++)
      draw_state = step(draw_state);
    return low + int'(draw_state[23:0] % (high - low + 1));
  endfunction

  // DTU sources: valid by a per-lane pattern of cycles, bytes by a per-lane sequence of accepted bytes
  int source_percent[L];
  int pause_length[L];
  int pause_left[L];
  logic [31:0] valid_state[L];
  logic [31:0] byte_state[L];
  longint accepted[L];
  int dtu_bytes[L];

  initial
    for (int i = 0; i < L; i++) begin
      source_percent[i] = 0;
      pause_length[i] = 0;
      pause_left[i] = 0;
      valid_state[i] = 32'hACE1_0000 + i;
      byte_state[i] = 32'h2468_0000 + 17 * i;
      accepted[i] = 0;
      dtu_bytes[i] = 1;
    end

  // sinks: tone position in its symbol, stalls by position
  int position[L];
  int symbol_tones[L];
  int stall_phase[L];
  int stall_length[L];
  int stall_left[L];
  int stall_count[L];
  int last_stalled[L];
  bit stall_on[L];
  int ready_percent[L];

  initial
    for (int i = 0; i < L; i++) begin
      position[i] = 0;
      symbol_tones[i] = 0;
      stall_phase[i] = 3;
      stall_length[i] = 1;
      stall_left[i] = 0;
      stall_count[i] = 0;
      last_stalled[i] = -1;
      stall_on[i] = 0;
      ready_percent[i] = 100;
    end

  // strobes: at a requested cycle, or at the first cycle from a given one whose tone on the link is entry 4w + 3
  longint strobe_at[L];
  longint aligned_from[L];
  int aligned_least[L];
  int strobe_period[L];
  longint next_periodic[L];
  int symbols[L];
  longint last_strobe_cycle[L];

  initial
    for (int i = 0; i < L; i++) begin
      strobe_at[i] = -1;
      strobe_after_end[i] = 0;
      symbol_length[i] = 0;
      strobe_gap[i] = 8;
      aligned_from[i] = -1;
      aligned_least[i] = 7;
      strobe_period[i] = 0;
      next_periodic[i] = -1;
      symbols[i] = 0;
      last_strobe_cycle[i] = -1;
    end

  // a strobe a few cycles after each symbol's last tone
  bit strobe_after_end[L];
  int symbol_length[L];
  int strobe_gap[L];

  always @(posedge core_clk) begin
    cycle++;
    for (int i = 0; i < L; i++) begin
      if (dtu_valid[i] && dtu_ready[i] === 1'b1) begin
        accepted[i]++;
        byte_state[i] = step(step(step(byte_state[i])));
      end
      if (tone_valid[i] === 1'b1 && tone_ready[i]) begin
        position[i] = tone_first[i] ? 1 : position[i] + 1;
        symbol_tones[i]++;
        if (strobe_after_end[i] && position[i] == symbol_length[i])
          strobe_at[i] = cycle + strobe_gap[i] + symbols[i] % 4;
      end
      if (sym_start[i])
        last_strobe_cycle[i] = cycle;
    end
  end

  // inputs change at the falling edge
  always @(negedge core_clk) begin
    for (int i = 0; i < L; i++) begin
      int shown;
      bit valid;

      // source
      valid_state[i] = step(step(step(step(step(valid_state[i])))));
      if (pause_left[i] > 0) begin
        pause_left[i]--;
        valid = 0;
      end else begin
        valid = int'(valid_state[i][15:0] % 100) < source_percent[i];
        if (!valid && pause_length[i] > 1)
          pause_left[i] = int'(valid_state[i][27:20]) % pause_length[i];
      end
      dtu_valid[i] <= valid;
      dtu_data[8*i +: 8] <= byte_state[i][7:0];
      dtu_first[i] <= (accepted[i] % dtu_bytes[i]) == 0;

      // sink
      shown = tone_first[i] === 1'b1 ? 0 : position[i];
      if (stall_left[i] > 0) begin
        stall_left[i]--;
        tone_ready[i] <= stall_left[i] == 0;
      end else if (stall_on[i] && tone_valid[i] === 1'b1 && shown >= 4 && shown % 4 == stall_phase[i]
                   && shown != last_stalled[i]) begin
        last_stalled[i] = shown;
        stall_left[i] = stall_length[i];
        stall_count[i]++;
        tone_ready[i] <= 1'b0;
      end else if (ready_percent[i] < 100) begin
        tone_ready[i] <= int'(valid_state[i][31:24]) % 100 < ready_percent[i];
      end else begin
        tone_ready[i] <= 1'b1;
      end

      // strobe
      if (strobe_at[i] == cycle) begin
        sym_start[i] <= 1'b1;
        strobe_at[i] = -1;
        symbols[i]++;
      end else if (aligned_from[i] >= 0 && cycle >= aligned_from[i] && tone_valid[i] === 1'b1 && tone_ready[i]
                   && shown >= aligned_least[i] && shown % 4 == 3) begin
        sym_start[i] <= 1'b1;
        aligned_from[i] = -1;
        symbols[i]++;
      end else if (strobe_period[i] > 0 && cycle == next_periodic[i]) begin
        sym_start[i] <= 1'b1;
        next_periodic[i] += strobe_period[i];
        symbols[i]++;
      end else begin
        sym_start[i] <= 1'b0;
      end
    end
  end

  // The stimulus must not depend on when a transfer completes, since a table access may take a core cycle more
  // on one copy than on another. Every transfer therefore takes SLOT fabric cycles from its start, and strobes and
  // tone_ready follow cycle counts and the tone outputs alone.
  task automatic ahb_transfer(bit write, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    longint start_edge;
    @(negedge ahb_hclk);
    start_edge = ahb_edge;
    ahb_hsel <= 1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_haddr <= addr;
    ahb_hsize <= 3'd2;
    do @(posedge ahb_hclk); while (!ahb_hreadyout);
    @(negedge ahb_hclk);
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 0;
    ahb_hwdata <= wdata;
    do @(posedge ahb_hclk); while (!ahb_hreadyout);
    rdata = write ? wdata : ahb_hrdata;
    if (ahb_hresp)
      fail($sformatf("AHB ERROR at 0x%04h", addr));
    if (transfer_file != 0)
      $fwrite(transfer_file, "%s %04h %08h %b\n", write ? "W" : "R", addr, rdata, ahb_hresp);
    if (ahb_edge - start_edge > SLOT - 2)
      fail($sformatf("AHB transfer at 0x%04h took %0d fabric cycles", addr, ahb_edge - start_edge));
    while (ahb_edge < start_edge + SLOT) @(posedge ahb_hclk);
  endtask

  task automatic ahb_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1, addr, data, unused);
  endtask

  task automatic ahb_read(logic [15:0] addr, output logic [31:0] data);
    ahb_transfer(0, addr, 0, data);
  endtask

  task automatic wait_cycle(longint target);
    if (cycle > target)
      fail($sformatf("bench: cycle %0d already passed", target));
    while (cycle < target) @(posedge core_clk);
  endtask

  function automatic logic [15:0] reg_addr(int lane, logic [7:0] offset);
    return 16'h1000 + 16'h100 * lane + offset;
  endfunction

  function automatic logic [15:0] window_addr(int lane, int word);
    return 16'h8000 + 16'h1000 * lane + 16'(4 * word);
  endfunction

  // the bench's view of each lane's tables, for read-back checks away from swaps
  logic [15:0] table_model[L][2][2048];
  bit model_known[L][2][2048];
  bit active_table[L];

  function automatic logic [15:0] make_entry(int index, int load);
    return {1'b0, 11'(index), 4'(load)};
  endfunction

  task automatic write_word(int lane, int word, logic [31:0] data, bit known = 1);
    int shadow = !active_table[lane];
    ahb_write(window_addr(lane, word), data);
    table_model[lane][shadow][2 * word] = data[15:0];
    table_model[lane][shadow][2 * word + 1] = data[31:16];
    model_known[lane][shadow][2 * word] = known;
    model_known[lane][shadow][2 * word + 1] = known;
  endtask

  task automatic check_word(int lane, int word);
    logic [31:0] data;
    int shadow = !active_table[lane];
    ahb_read(window_addr(lane, word), data);
    if (model_known[lane][shadow][2 * word] && data !== {table_model[lane][shadow][2 * word + 1],
                                                          table_model[lane][shadow][2 * word]})
      fail($sformatf("lane %0d shadow word %0d read 0x%08h, expected 0x%08h", lane, word, data,
                     {table_model[lane][shadow][2 * word + 1], table_model[lane][shadow][2 * word]}));
  endtask

  task automatic load_shadow(int lane, int tones, int frame, int low, int high, int tag);
    for (int word = 0; word < (tones + 1) / 2; word++)
      write_word(lane, word, {make_entry((4 * word + 2 + 29 * tag) % 2048, draw(low, high)),
                              make_entry((4 * word + 29 * tag) % 2048, draw(low, high))});
    ahb_write(reg_addr(lane, REG_SHADOW), {4'b0, 12'(frame), 4'b0, 12'(tones)});
  endtask

  task automatic strobe_now(int lane);
    @(negedge core_clk);
    strobe_at[lane] = cycle + 1;
    repeat (4) @(posedge core_clk);
  endtask

  task automatic arm_swap(int lane);
    ahb_write(reg_addr(lane, REG_SWAP), {15'b0, 1'b1, 16'(symbols[lane] + 1)});
  endtask

  // code, both tables with the same tone count and frame size, lane started
  task automatic bring_up(int lane, int r, int n, int q, int tones, int frame, int low, int high);
    ahb_write(reg_addr(lane, REG_CODE), {11'b0, 5'(q), 8'(n), 3'b0, 5'(r)});
    dtu_bytes[lane] = q * (n - r);
    load_shadow(lane, tones, frame, low, high, 2 * lane);
    arm_swap(lane);
    strobe_now(lane);
    active_table[lane] = !active_table[lane];
    load_shadow(lane, tones, frame, low, high, 2 * lane + 1);
    ahb_write(reg_addr(lane, REG_CTRL), 32'd1);
  endtask

  task automatic start_up();
    core_rst_n = 0;
    ahb_hresetn = 0;
    repeat (12) @(posedge core_clk);
    @(negedge ahb_hclk);
    ahb_hresetn = 1;
    core_rst_n = 1;
    repeat (10) @(posedge ahb_hclk);
  endtask

  task automatic wait_tones(int lane, int count);
    int start = symbol_tones[lane];
    int waited = 0;
    while (symbol_tones[lane] < start + count && waited < 100000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 100000)
      fail($sformatf("lane %0d sent no tones for 100,000 cycles", lane));
  endtask

  // Cycles from the start of a table access's transfer to the earliest strobe that is to meet it, in steps of
  // one; the strobe then waits for a cycle in which the mapper reads.
  int strobe_lead = 6;

  // M1: bridge table accesses in every cycle around the mapper's reads, read-backs while the tone link
  // stalls between a read and its capture, and accesses across swap strobes
  task automatic test_m1();
    int word;
    start_up();
    bring_up(0, 8, 64, 2, 256, 128, 1, 8);
    symbol_length[0] = 256;
    source_percent[0] = 100;
    repeat (700) @(posedge core_clk);
    strobe_now(0);
    strobe_after_end[0] = 1;

    // accesses at every phase of the reads, the fabric slot moving about 0.8 core cycles a time
    for (int j = 0; j < 96; j++) begin
      if (j % 2 == 0) begin
        word = draw(0, 127);
        write_word(0, word, {draw(0, 65535), draw(0, 65535)} & 32'h7FFF_7FFF);
      end else begin
        check_word(0, word);
      end
    end

    // read-backs while tone_ready is low after a read, at every stall phase and length
    stall_on[0] = 1;
    for (int j = 0; j < 160; j++) begin
      stall_phase[0] = (j / 8) % 4;
      stall_length[0] = 1 + (j / 2) % 4;
      if (j % 4 == 0) begin
        word = draw(0, 127);
        write_word(0, word, {draw(0, 65535), draw(0, 65535)} & 32'h7FFF_7FFF);
      end else begin
        check_word(0, draw(0, 127));
      end
    end
    stall_on[0] = 0;
    repeat (40) @(posedge core_clk);

    // Writes and read-backs across swap strobes, into words whose entries the new symbol sends early. In even
    // trials the strobe is at a fixed cycle and the write starts from 16 cycles before it to 5 after; in odd
    // trials a read-back starts and the strobe follows at a cycle of a mapper read. Trials 221 to 227 cycles
    // apart end each symbol early, so the mapper reads around the strobes.
    strobe_after_end[0] = 0;
    for (int j = 0; j < 132; j++) begin
      longint start;
      longint strobe_cycle;
      logic [31:0] data;
      start = cycle;
      arm_swap(0);
      word = 2 + (j % 4);
      if (j % 2 == 0) begin
        strobe_cycle = start + 100 + (j % 7);
        strobe_at[0] = strobe_cycle;
        wait_cycle(strobe_cycle - 16 + ((j / 2) % 22));
        write_word(0, word, {draw(0, 65535), draw(0, 65535)} & 32'h7FFF_7FFF, 0);
        wait_cycle(strobe_cycle + 48);
        ahb_read(window_addr(0, word), data);
      end else begin
        wait_cycle(start + 100 + (j % 5));
        @(negedge ahb_hclk);
        aligned_from[0] = cycle + strobe_lead + ((j / 2) % 8);
        ahb_read(window_addr(0, word), data);
        while (aligned_from[0] >= 0) @(posedge core_clk);
      end
      active_table[0] = !active_table[0];
      wait_cycle(start + 221 + (j % 7));
    end
    wait_tones(0, 64);
  endtask

  // M3: with an overrun, a table write requested in the cycle before the strobe meets a mapper read and is
  // performed in the strobe cycle; the strobe's swap makes that table active
  task automatic test_m3();
    int word;
    start_up();
    bring_up(0, 8, 64, 2, 256, 128, 1, 8);
    source_percent[0] = 100;
    repeat (700) @(posedge core_clk);
    strobe_now(0);
    // trials 221 to 228 cycles apart, so that each strobe ends a symbol early
    for (int j = 0; j < 64; j++) begin
      longint start;
      logic [31:0] data;
      start = cycle;
      arm_swap(0);
      wait_cycle(start + 100 + (j % 5));
      word = 4 + (j % 2);
      data = {draw(0, 65535), draw(0, 65535)} & 32'h7FFF_7FFF;
      @(negedge ahb_hclk);
      aligned_from[0] = cycle + strobe_lead + (j % 8);
      write_word(0, word, data, 0);
      while (aligned_from[0] >= 0) @(posedge core_clk);
      repeat (3) @(posedge core_clk);
      active_table[0] = !active_table[0];
      wait_cycle(start + 221 + (j % 8));
    end
    wait_tones(0, 64);
  endtask

  // M2: bytes entering the writer in the cycle of a read of their word and the cycle after, waiting words,
  // DTU stalls in mid-word and frames that end in mid-word. On lanes 0, 1 and 3 each strobe follows the last
  // tone of the symbol before, and the mapper, at 12 bits a tone, soon catches up with the writer, so the
  // reader runs just behind it; lane 2 restarts every 24 cycles with the writer ahead.
  task automatic test_m2();
    int frame[L] = '{403, 402, 18, 401};
    int tones[L] = '{272, 268, 12, 268};
    int percent[L] = '{90, 80, 100, 100};
    int pause[L] = '{4, 9, 1, 1};
    start_up();
    for (int i = 0; i < L; i++)
      bring_up(i, 4, 64, 1, tones[i], frame[i], 12, 12);
    for (int i = 0; i < L; i++) begin
      source_percent[i] = percent[i];
      pause_length[i] = pause[i];
      symbol_length[i] = tones[i];
      strobe_gap[i] = 3 + i;
    end
    repeat (20) @(posedge core_clk);
    for (int i = 0; i < L; i++) begin
      if (i != 2) begin
        strobe_after_end[i] = 1;
        strobe_now(i);
      end
    end
    strobe_period[2] = 24;
    next_periodic[2] = cycle + 7;
    repeat (16000) @(posedge core_clk);

    // frames of every size modulo 4 on lane 2, restarting every 20 to 27 cycles
    for (int size = 13; size <= 20; size++) begin
      strobe_period[2] = 0;
      load_shadow(2, (8 * size + 11) / 12, size, 12, 12, size);
      arm_swap(2);
      strobe_now(2);
      active_table[2] = !active_table[2];
      strobe_period[2] = size + 7;
      next_periodic[2] = cycle + 3;
      repeat (1500) @(posedge core_clk);
    end
    for (int i = 0; i < L; i++) begin
      strobe_period[i] = 0;
      strobe_after_end[i] = 0;
    end
    repeat (2000) @(posedge core_clk);
  endtask

  // Strobes every 5 to 12 cycles cut frames of 23 to 26 bytes short while the writer is ahead of them, from a
  // full DFB: each restart starts a burst of reads, while the writer completes a word every 4 cycles. A storm
  // leaves the writer behind the frames, so the lanes are stopped and started again before the next.
  task automatic test_m2_strobes();
    int frame[L] = '{25, 23, 26, 24};
    start_up();
    for (int i = 0; i < L; i++) begin
      bring_up(i, 4, 64, 1, (8 * frame[i] + 11) / 12, frame[i], 12, 12);
      source_percent[i] = 100;
    end
    for (int period = 5; period <= 12; period++) begin
      repeat (2600) @(posedge core_clk);
      for (int i = 0; i < L; i++) begin
        strobe_period[i] = period;
        next_periodic[i] = cycle + 3 + i;
      end
      repeat (1600) @(posedge core_clk);
      for (int i = 0; i < L; i++) begin
        strobe_period[i] = 0;
        ahb_write(reg_addr(i, REG_CTRL), 32'd0);
        ahb_write(reg_addr(i, REG_CTRL), 32'd1);
      end
    end
    repeat (600) @(posedge core_clk);
  endtask

  // frames of 28 bytes that start at byte offsets 1, 3, 2 and 0 of a word, strobes every 8 to 13 cycles from a full DFB
  task automatic test_m2_offsets();
    int first[L] = '{29, 31, 30, 28};
    start_up();
    for (int i = 0; i < L; i++) begin
      bring_up(i, 4, 64, 1, (8 * first[i] + 11) / 12, first[i], 12, 12);
      source_percent[i] = 100;
    end
    repeat (2600) @(posedge core_clk);
    for (int i = 0; i < L; i++)
      strobe_now(i);
    for (int i = 0; i < L; i++) begin
      load_shadow(i, 19, 28, 12, 12, 9 + i);
      arm_swap(i);
    end
    for (int i = 0; i < L; i++)
      active_table[i] = !active_table[i];
    for (int period = 8; period <= 13; period++) begin
      repeat (2600) @(posedge core_clk);
      for (int i = 0; i < L; i++) begin
        strobe_period[i] = period;
        next_periodic[i] = cycle + 3 + i;
      end
      repeat (1600) @(posedge core_clk);
      for (int i = 0; i < L; i++)
        strobe_period[i] = 0;
    end
    repeat (600) @(posedge core_clk);
  endtask

  initial begin
    string name;
    for (int i = 0; i < L; i++)
      active_table[i] = 0;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("e0_transfers=%s", name)) begin
      transfer_file = $fopen(name, "w");
      if (transfer_file == 0)
        $fatal(1, "cannot open %s", name);
    end
    $display("run test=%s", test_name);
    case (test_name)
      "m1": test_m1();
      "m2": test_m2();
      "m3": test_m3();
      "m2_strobes": test_m2_strobes();
      "m2_offsets": test_m2_offsets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    for (int i = 0; i < L; i++)
      $display("lane %0d: %0d symbols, %0d tones, %0d bytes accepted, %0d stalls", i, symbols[i], symbol_tones[i],
               accepted[i], stall_count[i]);
    if (transfer_file != 0) begin
      $fwrite(transfer_file, "end\n");
      $fclose(transfer_file);
      transfer_file = 0;
    end
    if (errors == 0)
      $display("DIRECTED PASS");
    else
      $display("DIRECTED FAIL (%0d errors)", errors);
    $finish;
  endtask

  initial begin
    #(5.0e6);
    fail("watchdog: the run did not end within 5 ms");
    finish_run();
  end
endmodule
