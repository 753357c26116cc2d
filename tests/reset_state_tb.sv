`timescale 1ns / 10ps

module reset_state_tb;

    localparam int LANES = 3;
    localparam real CORE_PERIOD = 8.695;
    localparam real AHB_PERIOD = 20.0;
    localparam real RESET_LENGTH = 80.0;
    localparam int RUN_CYCLES = 400;
    localparam int REPORT_LIMIT = 10;

    logic                 core_clk = 1'b0;
    logic                 ahb_hclk = 1'b0;
    logic                 core_rst_n = 1'bx;
    logic                 ahb_hresetn = 1'bx;
    logic [LANES-1:0]     dtu_valid = '0;
    logic [8*LANES-1:0]   dtu_data = '0;
    logic [LANES-1:0]     dtu_first = '0;
    logic [LANES-1:0]     dtu_ready;
    logic [LANES-1:0]     sym_start = '0;
    logic [LANES-1:0]     tone_valid;
    logic [LANES-1:0]     tone_first;
    logic [11*LANES-1:0]  tone_index;
    logic [4*LANES-1:0]   tone_load;
    logic [12*LANES-1:0]  tone_bits;
    logic [LANES-1:0]     tone_ready = '1;
    logic                 ahb_hsel = 1'b0;
    logic [15:0]          ahb_haddr = '0;
    logic [1:0]           ahb_htrans = '0;
    logic                 ahb_hwrite = 1'b0;
    logic [2:0]           ahb_hsize = 3'd2;
    logic [31:0]          ahb_hwdata = '0;
    logic                 ahb_hready;
    logic                 ahb_hreadyout;
    logic [31:0]          ahb_hrdata;
    logic                 ahb_hresp;
    logic [8:0]           scan_out;

    dtu_enc dut (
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
        .scan_in       ('0),
        .scan_out      (scan_out)
    );

    // clocks at a random phase to each other
    real core_phase;
    real ahb_phase;

    initial begin
        core_phase = ($urandom % 8695) / 1000.0;
        ahb_phase = ($urandom % 20000) / 1000.0;
        fork
            begin
                #(core_phase);
                forever #(CORE_PERIOD / 2) core_clk = !core_clk;
            end
            begin
                #(ahb_phase);
                forever #(AHB_PERIOD / 2) ahb_hclk = !ahb_hclk;
            end
        join_none
    end

    // the bus has one slave
    assign ahb_hready = ahb_hreadyout;

    // resets from an unknown start, both at the minimum length
    // The AHB reset is released 1 ns after the fourth ahb_hclk edge that it covers, as a
    // fabric releases it synchronously. The core reset is held for 80 ns, which covers
    // at least 9 core_clk edges at any phase.
    logic core_checked = 1'b0;
    logic ahb_checked = 1'b0;
    logic running = 1'b0;

    initial begin
        repeat (2) @(posedge ahb_hclk);
        #1;
        core_rst_n = 1'b0;
        ahb_hresetn = 1'b0;
        fork
            begin
                #(RESET_LENGTH);
                core_rst_n = 1'b1;
            end
            begin
                repeat (4) @(posedge ahb_hclk);
                #1;
                ahb_hresetn = 1'b1;
            end
        join
        $display("reset state: resets low for %0.3f ns, core phase %0.3f ns, ahb phase %0.3f ns",
                 RESET_LENGTH, core_phase, ahb_phase);
        running = 1'b1;
    end

    // outputs are checked from the first edge of their clock on which the reset acts
    always @(posedge core_clk) begin
        if (core_rst_n === 1'b0) begin
            core_checked <= 1'b1;
        end
    end

    always @(posedge ahb_hclk) begin
        if (ahb_hresetn === 1'b0) begin
            ahb_checked <= 1'b1;
        end
    end

    // traffic on the core side
    always @(posedge core_clk) begin
        #1;
        dtu_valid = LANES'($urandom);
        dtu_data = (8 * LANES)'($urandom);
        dtu_first = LANES'($urandom);
        tone_ready = LANES'($urandom);
        for (int i = 0; i < LANES; i++) begin
            sym_start[i] = running && ($urandom % 40 == 0);
        end
    end

    // reads and idle transfers on the AHB side
    // A new address phase starts only after an edge with ahb_hready high, sampled in
    // the middle of the cycle, where the register output is settled.
    logic ready_seen;

    always @(negedge ahb_hclk) begin
        ready_seen = ahb_hreadyout;
    end

    always @(posedge ahb_hclk) begin
        #1;
        if (running && ready_seen === 1'b1) begin
            ahb_hsel = $urandom % 4 != 0;
            ahb_htrans = ($urandom % 3 == 0) ? 2'b10 : 2'b00;
            ahb_haddr = {14'($urandom), 2'b00};
            ahb_hwrite = 1'b0;
            ahb_hsize = 3'd2;
            ahb_hwdata = $urandom;
        end
    end

    // control outputs
    int core_samples = 0;
    int ahb_samples = 0;
    int unknowns = 0;
    int unknown_before_reset = 0;
    int wait_samples = 0;
    int error_samples = 0;

    task automatic check(input string name, input logic [LANES-1:0] value, input int width);
        for (int i = 0; i < width; i++) begin
            if ($isunknown(value[i])) begin
                unknowns++;
                if (unknowns <= REPORT_LIMIT) begin
                    $display("reset state: %s[%0d] is %b at %0.3f ns", name, i, value[i], $realtime);
                end
            end
        end
    endtask

    task automatic check_core;
        if (!core_checked && $isunknown({dtu_ready, tone_valid, tone_first})) begin
            unknown_before_reset++;
        end
        if (core_checked) begin
            core_samples++;
            check("dtu_ready", dtu_ready, LANES);
            check("tone_valid", tone_valid, LANES);
            check("tone_first", tone_first, LANES);
        end
    endtask

    task automatic check_ahb;
        if (!ahb_checked && $isunknown({ahb_hreadyout, ahb_hresp})) begin
            unknown_before_reset++;
        end
        if (ahb_checked) begin
            ahb_samples++;
            wait_samples += ahb_hreadyout === 1'b0;
            error_samples += ahb_hresp === 1'b1;
            check("ahb_hreadyout", LANES'(ahb_hreadyout), 1);
            check("ahb_hresp", LANES'(ahb_hresp), 1);
        end
    endtask

    always @(negedge core_clk) begin
        check_core();
    end

    always @(posedge core_clk) begin
        #0.5;
        check_core();
    end

    always @(negedge ahb_hclk) begin
        check_ahb();
    end

    always @(posedge ahb_hclk) begin
        #0.5;
        check_ahb();
    end

    initial begin
        wait (running);
        repeat (RUN_CYCLES) @(posedge core_clk);
        $display("reset state: %0d unknown samples before the resets acted, %0d wait and %0d error samples on the bus",
                 unknown_before_reset, wait_samples, error_samples);
        if (core_samples == 0 || ahb_samples == 0) begin
            $error("reset state: no output was checked");
        end else if (unknowns > 0) begin
            $error("reset state: %0d unknown control outputs in %0d core and %0d ahb samples",
                   unknowns, core_samples, ahb_samples);
        end else begin
            $display("reset state: PASS, no unknown control output in %0d core and %0d ahb samples",
                     core_samples, ahb_samples);
        end
        $finish;
    end

endmodule
