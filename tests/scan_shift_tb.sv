`timescale 1ns / 10ps

module scan_shift_tb;

    localparam int LANES = 3;
    localparam int CHAINS = 9;
    localparam real SHIFT_PERIOD = 40.0;

    logic                 core_clk = 1'b0;
    logic                 ahb_hclk = 1'b0;
    logic [CHAINS-1:0]    scan_in = '0;
    logic [CHAINS-1:0]    scan_out;
    logic [LANES-1:0]     dtu_ready;
    logic [LANES-1:0]     tone_valid;
    logic [LANES-1:0]     tone_first;
    logic [11*LANES-1:0]  tone_index;
    logic [4*LANES-1:0]   tone_load;
    logic [12*LANES-1:0]  tone_bits;
    logic                 ahb_hreadyout;
    logic [31:0]          ahb_hrdata;
    logic                 ahb_hresp;

    // both clocks at the shift rate, resets released, functional inputs idle
    dtu_enc dut (
        .core_clk      (core_clk),
        .core_rst_n    (1'b1),
        .ahb_hclk      (ahb_hclk),
        .ahb_hresetn   (1'b1),
        .dtu_valid     ('0),
        .dtu_data      ('0),
        .dtu_first     ('0),
        .dtu_ready     (dtu_ready),
        .sym_start     ('0),
        .tone_valid    (tone_valid),
        .tone_first    (tone_first),
        .tone_index    (tone_index),
        .tone_load     (tone_load),
        .tone_bits     (tone_bits),
        .tone_ready    ('0),
        .ahb_hsel      (1'b0),
        .ahb_haddr     ('0),
        .ahb_htrans    ('0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     ('0),
        .ahb_hwdata    ('0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    always #(SHIFT_PERIOD / 2) core_clk = !core_clk;
    always #(SHIFT_PERIOD / 2) ahb_hclk = !ahb_hclk;

    int expected_length [CHAINS];
    int expected_inversion [CHAINS];
    int measured_length [CHAINS];
    int measured_inversion [CHAINS];
    int compared [CHAINS];
    int mismatches [CHAINS];
    logic [CHAINS-1:0] shifted_in [];
    logic [CHAINS-1:0] shifted_out [];

    // chain lengths and inversions traced from the netlist
    task automatic read_chains(input string file_name);
        int file;
        int number;
        int length;
        int inversion;
        int count;
        for (int n = 0; n < CHAINS; n++) begin
            expected_length[n] = -1;
        end
        file = $fopen(file_name, "r");
        if (file == 0) begin
            $fatal(1, "scan shift: cannot open %s", file_name);
        end
        while (!$feof(file)) begin
            count = $fscanf(file, "chain %d %d %d\n", number, length, inversion);
            if (count != 3 || number < 0 || number >= CHAINS) begin
                $fatal(1, "scan shift: unreadable line in %s", file_name);
            end
            expected_length[number] = length;
            expected_inversion[number] = inversion;
        end
        $fclose(file);
        for (int n = 0; n < CHAINS; n++) begin
            if (expected_length[n] < 0) begin
                $fatal(1, "scan shift: %s gives no length for chain %0d", file_name, n);
            end
        end
    endtask

    initial begin
        string chain_file;
        int longest;
        int window;
        int cycles;
        int failed;
        int first_known;

        if (!$value$plusargs("chains=%s", chain_file)) begin
            $fatal(1, "scan shift: give +chains=FILE");
        end
        read_chains(chain_file);
        longest = 0;
        for (int n = 0; n < CHAINS; n++) begin
            longest = expected_length[n] > longest ? expected_length[n] : longest;
        end

        // flush, random load, flush again to unload
        // Each part is far longer than the longest traced chain, so a chain that the
        // netlist shows too short still has room to show its real length.
        window = 2 * longest + 64;
        cycles = 3 * window;
        shifted_in = new[cycles];
        shifted_out = new[cycles];
        for (int k = 0; k < cycles; k++) begin
            if (k < window || k >= 2 * window) begin
                shifted_in[k] = {CHAINS{k[1]}};
            end else begin
                shifted_in[k] = CHAINS'($urandom);
            end
        end

        // shift
        // Inputs change and outputs are read at the falling edge, away from the
        // capturing rising edge, as a tester does.
        for (int k = 0; k < cycles; k++) begin
            shifted_out[k] = scan_out;
            scan_in = shifted_in[k];
            @(negedge core_clk);
        end

        // length, inversion and every bit of each chain
        // The chains start unknown, so the first known bit at scan_out marks the length.
        failed = 0;
        for (int n = 0; n < CHAINS; n++) begin
            first_known = -1;
            for (int k = 0; k < cycles && first_known < 0; k++) begin
                if (!$isunknown(shifted_out[k][n])) begin
                    first_known = k;
                end
            end
            measured_length[n] = first_known;
            measured_inversion[n] = 0;
            compared[n] = 0;
            mismatches[n] = 0;
            if (first_known < 0) begin
                $error("scan shift: chain %0d never shows a known bit in %0d cycles", n, cycles);
                failed++;
                continue;
            end
            measured_inversion[n] = shifted_out[first_known][n] !== shifted_in[0][n];
            for (int k = first_known; k < cycles; k++) begin
                compared[n]++;
                if (shifted_out[k][n] !== (shifted_in[k - first_known][n] ^ measured_inversion[n])) begin
                    if (mismatches[n] < 5) begin
                        $display("scan shift: chain %0d cycle %0d out %b, in %0d cycles before %b", n, k,
                                 shifted_out[k][n], first_known, shifted_in[k - first_known][n]);
                    end
                    mismatches[n]++;
                end
            end
            $display("scan shift: chain %0d measured %4d flops%s, netlist %4d%s, %0d bits compared, %0d mismatches",
                     n, measured_length[n], measured_inversion[n] ? " inverted" : "", expected_length[n],
                     expected_inversion[n] ? " inverted" : "", compared[n], mismatches[n]);
            if (mismatches[n] != 0 || measured_length[n] != expected_length[n] ||
                measured_inversion[n] != expected_inversion[n]) begin
                $error("scan shift: chain %0d fails", n);
                failed++;
            end
        end

        if (failed == 0) begin
            $display("scan shift: PASS, %0d chains, %0d shift cycles", CHAINS, cycles);
        end else begin
            $display("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
        end
        $finish;
    end

endmodule
