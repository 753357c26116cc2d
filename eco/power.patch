diff -ruN a/rtl/ahb_slave.sv b/rtl/ahb_slave.sv
--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -3,6 +3,7 @@
 ) (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        scan_en,
     input  logic        ahb_hsel,
     input  logic [15:0] ahb_haddr,
     input  logic [1:0]  ahb_htrans,
@@ -38,6 +39,10 @@
     logic       transfer;
     logic       refused;
     logic       id_hit;
+    logic       local_read;
+    logic       bridge_read;
+    logic       address_clk;
+    logic       read_data_clk;
 
     // address-phase decode, straight from the bus
     assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
@@ -101,23 +106,40 @@
     end
 
     // address registers
-    always_ff @(posedge clk or negedge rst_n) begin
+    clock_gate u_address_gate (
+        .clk         (clk),
+        .enable      (taking),
+        .test_enable (scan_en),
+        .gated_clk   (address_clk)
+    );
+
+    always_ff @(posedge address_clk or negedge rst_n) begin
         if (!rst_n) begin
             access_addr <= '0;
             access_write <= 1'b0;
-        end else if (taking) begin
+        end else begin
             access_addr <= ahb_haddr[15:2];
             access_write <= ahb_hwrite;
         end
     end
 
     // read data
-    always_ff @(posedge clk or negedge rst_n) begin
+    assign local_read = (state == AHB_LOCAL) & !access_write;
+    assign bridge_read = (state == AHB_BRIDGE) & access_finish & !core_in_reset & !access_write;
+
+    clock_gate u_read_data_gate (
+        .clk         (clk),
+        .enable      (local_read | bridge_read),
+        .test_enable (scan_en),
+        .gated_clk   (read_data_clk)
+    );
+
+    always_ff @(posedge read_data_clk or negedge rst_n) begin
         if (!rst_n) begin
             ahb_hrdata <= '0;
-        end else if ((state == AHB_LOCAL) & !access_write) begin
+        end else if (local_read) begin
             ahb_hrdata <= ID;
-        end else if ((state == AHB_BRIDGE) & access_finish & !core_in_reset & !access_write) begin
+        end else begin
             ahb_hrdata <= access_rdata;
         end
     end
diff -ruN a/rtl/bridge_ahb.sv b/rtl/bridge_ahb.sv
--- a/rtl/bridge_ahb.sv
+++ b/rtl/bridge_ahb.sv
@@ -1,6 +1,7 @@
 module bridge_ahb (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        scan_en,
     input  logic        start,
     input  logic [15:2] start_addr,
     input  logic        start_write,
@@ -19,6 +20,7 @@
     logic acknowledge_seen;
     logic launch;
     logic core_known;
+    logic request_clk;
 
     // acknowledge and the core reset state
     sync_cell u_sync_acknowledge (
@@ -69,12 +71,17 @@
 
     // Address and write data cross from registers without reset that load only while the handshake is idle, so a
     // reset of either side never hands the core a partly cleared access.
-    always_ff @(posedge clk) begin
-        if (launch) begin
-            request_addr <= start_addr;
-            request_write <= start_write;
-            request_wdata <= ahb_hwdata;
-        end
+    clock_gate u_request_gate (
+        .clk         (clk),
+        .enable      (launch),
+        .test_enable (scan_en),
+        .gated_clk   (request_clk)
+    );
+
+    always_ff @(posedge request_clk) begin
+        request_addr <= start_addr;
+        request_write <= start_write;
+        request_wdata <= ahb_hwdata;
     end
 
 endmodule
diff -ruN a/rtl/bridge_core.sv b/rtl/bridge_core.sv
--- a/rtl/bridge_core.sv
+++ b/rtl/bridge_core.sv
@@ -3,6 +3,7 @@
 ) (
     input  logic                clk,
     input  logic                rst_n,
+    input  logic                scan_en,
     input  logic                request,
     input  logic                ahb_down,
     input  logic [15:2]         request_addr,
@@ -39,6 +40,8 @@
     logic              abandon;
     logic              answer;
     logic [31:0]       lane_rdata;
+    logic              access_clk;
+    logic              response_clk;
 
     // request and the AHB reset state
     sync_cell u_sync_request (
@@ -90,20 +93,31 @@
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             access_req <= '0;
+        end else begin
+            access_req <= start ? lane_hit : '0;
+        end
+    end
+
+    clock_gate u_access_gate (
+        .clk         (clk),
+        .enable      (start),
+        .test_enable (scan_en),
+        .gated_clk   (access_clk)
+    );
+
+    always_ff @(posedge access_clk or negedge rst_n) begin
+        if (!rst_n) begin
             lane_select <= '0;
             access_write <= 1'b0;
             access_table <= 1'b0;
             access_addr <= '0;
             access_wdata <= '0;
         end else begin
-            access_req <= start ? lane_hit : '0;
-            if (start) begin
-                lane_select <= lane_hit;
-                access_write <= request_write;
-                access_table <= window_hit;
-                access_addr <= window_hit ? request_addr[11:2] : {4'd0, request_addr[7:2]};
-                access_wdata <= request_wdata;
-            end
+            lane_select <= lane_hit;
+            access_write <= request_write;
+            access_table <= window_hit;
+            access_addr <= window_hit ? request_addr[11:2] : {4'd0, request_addr[7:2]};
+            access_wdata <= request_wdata;
         end
     end
 
@@ -148,8 +162,17 @@
     end
 
     // Read data crosses from a register without reset, written only before acknowledge rises, so that a reset of
-    // either side never leaves a half-cleared word for the AHB half.
-    always_ff @(posedge clk) begin
+    // either side never leaves a half-cleared word for the AHB half. Its gate opens on every start, mapped or not,
+    // and the hold term stays, because the mapped decode comes from the AHB half's held address and the crossing
+    // bound reaches register data pins, not a gate's enable.
+    clock_gate u_response_gate (
+        .clk         (clk),
+        .enable      (start | answer),
+        .test_enable (scan_en),
+        .gated_clk   (response_clk)
+    );
+
+    always_ff @(posedge response_clk) begin
         if (start & !mapped) begin
             response_rdata <= '0;
         end else if (answer) begin
diff -ruN a/rtl/dfb_writer.sv b/rtl/dfb_writer.sv
--- a/rtl/dfb_writer.sv
+++ b/rtl/dfb_writer.sv
@@ -1,6 +1,7 @@
 module dfb_writer (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        scan_en,
     input  logic        run,
     input  logic        in_valid,
     input  logic [7:0]  in_data,
@@ -19,6 +20,7 @@
     logic        room;
     logic        taken;
     logic [7:0]  byte_data;
+    logic        word_clk;
 
     assign in_ready = room;
     assign taken = in_valid & room;
@@ -33,9 +35,6 @@
             next_byte <= 12'd0;
             write_pointer <= 12'd0;
             write_enable <= 1'b0;
-            write_addr <= 9'd0;
-            write_bytes <= 4'd0;
-            byte_data <= 8'd0;
         end else if (!run) begin
             room <= 1'b0;
             next_byte <= 12'd0;
@@ -46,11 +45,25 @@
             next_byte <= next_byte_after;
             write_pointer <= write_pointer + {11'd0, write_enable};
             write_enable <= taken;
-            if (taken) begin
-                write_addr <= next_byte[10:2];
-                write_bytes <= 4'b0001 << next_byte[1:0];
-                byte_data <= in_data;
-            end
+        end
+    end
+
+    clock_gate u_word_gate (
+        .clk         (clk),
+        .enable      (run & taken),
+        .test_enable (scan_en),
+        .gated_clk   (word_clk)
+    );
+
+    always_ff @(posedge word_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            write_addr <= 9'd0;
+            write_bytes <= 4'd0;
+            byte_data <= 8'd0;
+        end else begin
+            write_addr <= next_byte[10:2];
+            write_bytes <= 4'b0001 << next_byte[1:0];
+            byte_data <= in_data;
         end
     end
 
diff -ruN a/rtl/dtu_enc.sv b/rtl/dtu_enc.sv
--- a/rtl/dtu_enc.sv
+++ b/rtl/dtu_enc.sv
@@ -80,6 +80,7 @@
     ) u_ahb_slave (
         .clk           (ahb_hclk),
         .rst_n         (ahb_hresetn),
+        .scan_en       (scan_en),
         .ahb_hsel      (ahb_hsel),
         .ahb_haddr     (ahb_haddr),
         .ahb_htrans    (ahb_htrans),
@@ -100,6 +101,7 @@
     bridge_ahb u_bridge_ahb (
         .clk           (ahb_hclk),
         .rst_n         (ahb_hresetn),
+        .scan_en       (scan_en),
         .start         (access_start),
         .start_addr    (access_addr),
         .start_write   (access_write),
@@ -121,6 +123,7 @@
     ) u_bridge_core (
         .clk            (core_clk),
         .rst_n          (core_reset_n),
+        .scan_en        (scan_en),
         .request        (request),
         .ahb_down       (ahb_down),
         .request_addr   (request_addr),
diff -ruN a/rtl/dtu_lane.sv b/rtl/dtu_lane.sv
--- a/rtl/dtu_lane.sv
+++ b/rtl/dtu_lane.sv
@@ -106,6 +106,7 @@
     lane_regs u_regs (
         .clk          (clk),
         .rst_n        (rst_n),
+        .scan_en      (scan_en),
         .strobe       (strobe),
         .access_req   (access_req),
         .access_write (access_write),
@@ -204,6 +205,7 @@
     dfb_writer u_writer (
         .clk             (lane_clk),
         .rst_n           (rst_n),
+        .scan_en         (scan_en),
         .run             (run),
         .in_valid        (coded_valid),
         .in_data         (coded_data),
@@ -254,6 +256,7 @@
     prefetch_queue u_queue (
         .clk           (lane_clk),
         .rst_n         (rst_n),
+        .scan_en       (scan_en),
         .run           (run),
         .restart       (refill),
         .hold          (reads_held),
@@ -277,6 +280,7 @@
     tone_mapper u_mapper (
         .clk             (lane_clk),
         .rst_n           (rst_n),
+        .scan_en         (scan_en),
         .run             (run),
         .sym_go          (sym_go),
         .select          (select),
diff -ruN a/rtl/lane_regs.sv b/rtl/lane_regs.sv
--- a/rtl/lane_regs.sv
+++ b/rtl/lane_regs.sv
@@ -1,6 +1,7 @@
 module lane_regs (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        scan_en,
     input  logic        strobe,
     input  logic        access_req,
     input  logic        access_write,
@@ -61,6 +62,13 @@
     logic        late_clear;
     logic        late_leg;
     logic [31:0] read_value;
+    logic        read_data_clk;
+    logic        code_clk;
+    logic        setting_clk;
+    logic        swap_clk;
+    logic        symbol_clk;
+    logic        active_clk;
+    logic        shadow_clk;
 
     logic        enable;
     logic [4:0]  code_parity;
@@ -119,12 +127,19 @@
         end
     end
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    clock_gate u_read_data_gate (
+        .clk         (clk),
+        .enable      (perform | table_finish),
+        .test_enable (scan_en),
+        .gated_clk   (read_data_clk)
+    );
+
+    always_ff @(posedge read_data_clk or negedge rst_n) begin
         if (!rst_n) begin
             access_rdata <= '0;
         end else if (perform) begin
             access_rdata <= read_value;
-        end else if (table_finish) begin
+        end else begin
             access_rdata <= table_rdata;
         end
     end
@@ -159,9 +174,6 @@
         if (!rst_n) begin
             enable <= 1'b0;
             run <= 1'b0;
-            parity <= '0;
-            length <= '0;
-            dtus <= '0;
         end else begin
             if (write_ctrl) begin
                 enable <= access_wdata[0];
@@ -171,20 +183,41 @@
             end else if (enable_rise & code_valid) begin
                 run <= 1'b1;
             end
-            if (enable_rise & code_valid) begin
-                parity <= code_parity;
-                length <= code_length;
-                dtus <= code_dtus;
-            end
         end
     end
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    clock_gate u_setting_gate (
+        .clk         (clk),
+        .enable      (enable_rise & code_valid),
+        .test_enable (scan_en),
+        .gated_clk   (setting_clk)
+    );
+
+    always_ff @(posedge setting_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            parity <= '0;
+            length <= '0;
+            dtus <= '0;
+        end else begin
+            parity <= code_parity;
+            length <= code_length;
+            dtus <= code_dtus;
+        end
+    end
+
+    clock_gate u_code_gate (
+        .clk         (clk),
+        .enable      (write_code),
+        .test_enable (scan_en),
+        .gated_clk   (code_clk)
+    );
+
+    always_ff @(posedge code_clk or negedge rst_n) begin
         if (!rst_n) begin
             code_parity <= '0;
             code_length <= '0;
             code_dtus <= '0;
-        end else if (write_code) begin
+        end else begin
             code_parity <= access_wdata[4:0];
             code_length <= {access_wdata[15:9], !wdata_bit8_inverted};
             code_dtus <= access_wdata[20:16];
@@ -209,24 +242,46 @@
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             sym_go <= 1'b0;
-            symbol <= '0;
             swap_arm <= 1'b0;
-            swap_target <= '0;
-            swap_late <= 1'b0;
         end else begin
             sym_go <= strobe;
-            if (strobe) begin
-                symbol <= symbol_next;
-            end
             if (swap_due) begin
                 swap_arm <= 1'b0;
             end else if (write_swap) begin
                 swap_arm <= access_wdata[16];
             end
-            if (write_swap) begin
-                swap_target <= access_wdata[15:0];
-                swap_late <= late_set;
-            end
+        end
+    end
+
+    clock_gate u_symbol_gate (
+        .clk         (clk),
+        .enable      (strobe),
+        .test_enable (scan_en),
+        .gated_clk   (symbol_clk)
+    );
+
+    always_ff @(posedge symbol_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            symbol <= '0;
+        end else begin
+            symbol <= symbol_next;
+        end
+    end
+
+    clock_gate u_swap_gate (
+        .clk         (clk),
+        .enable      (write_swap),
+        .test_enable (scan_en),
+        .gated_clk   (swap_clk)
+    );
+
+    always_ff @(posedge swap_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            swap_target <= '0;
+            swap_late <= 1'b0;
+        end else begin
+            swap_target <= access_wdata[15:0];
+            swap_late <= late_set;
         end
     end
 
@@ -237,20 +292,40 @@
     assign swap_accept = swap_due & shadow_tones_ok & shadow_frame_ok & shadow_written;
     assign swap_refuse = swap_due & !swap_accept;
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    clock_gate u_active_gate (
+        .clk         (clk),
+        .enable      (swap_accept),
+        .test_enable (scan_en),
+        .gated_clk   (active_clk)
+    );
+
+    always_ff @(posedge active_clk or negedge rst_n) begin
         if (!rst_n) begin
             select <= 1'b0;
             active_tones <= '0;
             active_frame <= '0;
-            shadow_tones <= '0;
-            shadow_frame <= '0;
-        end else if (swap_accept) begin
+        end else begin
             select <= !select;
             active_tones <= shadow_tones;
             active_frame <= shadow_frame;
+        end
+    end
+
+    clock_gate u_shadow_gate (
+        .clk         (clk),
+        .enable      (swap_accept | write_shadow),
+        .test_enable (scan_en),
+        .gated_clk   (shadow_clk)
+    );
+
+    always_ff @(posedge shadow_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            shadow_tones <= '0;
+            shadow_frame <= '0;
+        end else if (swap_accept) begin
             shadow_tones <= active_tones;
             shadow_frame <= active_frame;
-        end else if (write_shadow) begin
+        end else begin
             shadow_tones <= access_wdata[11:0];
             shadow_frame <= access_wdata[27:16];
         end
diff -ruN a/rtl/prefetch_queue.sv b/rtl/prefetch_queue.sv
--- a/rtl/prefetch_queue.sv
+++ b/rtl/prefetch_queue.sv
@@ -1,6 +1,7 @@
 module prefetch_queue (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        scan_en,
     input  logic        run,
     input  logic        restart,
     input  logic        hold,
@@ -48,6 +49,8 @@
     logic             wait_last;
     logic             wait_beyond;
     logic             missing;
+    logic [3:0]       entry_clk;
+    logic             address_clk;
 
     // words of the frame, known once the strobe has given its size
     assign last_word = bound_valid & (read_count == last_offset);
@@ -78,7 +81,14 @@
     assign missing = (wait_last ? wait_distance[11] : word_distance[11]) | hold;
     assign data_wait = run & !wait_beyond & missing & (outstanding == 3'd0);
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    clock_gate u_address_gate (
+        .clk         (clk),
+        .enable      (!run | restart | read_enable),
+        .test_enable (scan_en),
+        .gated_clk   (address_clk)
+    );
+
+    always_ff @(posedge address_clk or negedge rst_n) begin
         if (!rst_n) begin
             read_word <= 10'd0;
             read_count <= 10'd0;
@@ -88,7 +98,7 @@
         end else if (restart) begin
             read_word <= start_word;
             read_count <= 10'd0;
-        end else if (read_enable) begin
+        end else begin
             read_word <= read_word + 10'd1;
             read_count <= read_count + 10'd1;
         end
@@ -140,11 +150,20 @@
         end
     end
 
-    always_ff @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
-            entry <= '0;
-        end else if (push) begin
-            entry[write_slot] <= fetched;
+    for (genvar k = 0; k < 4; k++) begin : g_entry
+        clock_gate u_entry_gate (
+            .clk         (clk),
+            .enable      (push & (write_slot == 2'(k))),
+            .test_enable (scan_en),
+            .gated_clk   (entry_clk[k])
+        );
+
+        always_ff @(posedge entry_clk[k] or negedge rst_n) begin
+            if (!rst_n) begin
+                entry[k] <= '0;
+            end else begin
+                entry[k] <= fetched;
+            end
         end
     end
 
diff -ruN a/rtl/rs_encoder.sv b/rtl/rs_encoder.sv
--- a/rtl/rs_encoder.sv
+++ b/rtl/rs_encoder.sv
@@ -33,6 +33,7 @@
     logic             dtu_start;
     logic             advance;
     logic             taken;
+    logic             stage_clk;
 
     function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
         logic [7:0] product;
@@ -102,15 +103,31 @@
     assign codeword_end = position == last_position;
     assign dtu_start = (position == 8'd0) & (codeword == 4'd0);
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    // The parity register also shifts while dtu_ready is low, so its gate follows advance and not the taken byte.
+    clock_gate u_stage_gate (
+        .clk         (clk),
+        .enable      (!run | advance),
+        .test_enable (scan_en),
+        .gated_clk   (stage_clk)
+    );
+
+    always_ff @(posedge stage_clk or negedge rst_n) begin
         if (!rst_n) begin
             stage <= '0;
+        end else if (!run) begin
+            stage <= '0;
+        end else begin
+            stage <= stage_next;
+        end
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
             parity_phase <= 1'b0;
             position <= 8'd0;
             codeword <= 4'd0;
             ev_dtu_err <= 1'b0;
         end else if (!run) begin
-            stage <= '0;
             parity_phase <= 1'b0;
             position <= 8'd0;
             codeword <= 4'd0;
@@ -118,7 +135,6 @@
         end else begin
             ev_dtu_err <= taken & (in_first != dtu_start);
             if (advance) begin
-                stage <= stage_next;
                 if (codeword_end) begin
                     position <= 8'd0;
                     parity_phase <= 1'b0;
diff -ruN a/rtl/table_port.sv b/rtl/table_port.sv
--- a/rtl/table_port.sv
+++ b/rtl/table_port.sv
@@ -46,6 +46,8 @@
     logic [1:0][3:0]  copy_short_2;
     logic [3:0]       left_1;
     logic [4:0]       left_2;
+    logic [1:0]       copy_low_clk;
+    logic [1:0]       copy_high_clk;
 
     function automatic logic [3:0] used_load(logic [3:0] load);
         return (load > 4'd12) ? 4'd12 : load;
@@ -164,22 +166,43 @@
     assign left_1 = (written[0][4:1] > 4'd8) ? 4'd0 : 4'd8 - written[0][4:1];
     assign left_2 = 5'd16 - {1'b0, written[0][4:1]};
 
-    always_ff @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
-            copy <= '0;
-            copy_sum <= '0;
-            copy_over <= '0;
-            copy_short_1 <= '0;
-            copy_short_2 <= '0;
-        end else if (copy_write) begin
-            if (table_addr[0]) begin
-                copy[!select][63:32] <= {written[1], written[0]};
+    // each half of a copy has its own gate, open only for a word-0 write to its table
+    for (genvar k = 0; k < 2; k++) begin : g_copy
+        clock_gate u_copy_low_gate (
+            .clk         (clk),
+            .enable      (copy_write & !table_addr[0] & (select != 1'(k))),
+            .test_enable (scan_en),
+            .gated_clk   (copy_low_clk[k])
+        );
+
+        clock_gate u_copy_high_gate (
+            .clk         (clk),
+            .enable      (copy_write & table_addr[0] & (select != 1'(k))),
+            .test_enable (scan_en),
+            .gated_clk   (copy_high_clk[k])
+        );
+
+        always_ff @(posedge copy_low_clk[k] or negedge rst_n) begin
+            if (!rst_n) begin
+                copy[k][31:0] <= '0;
+                copy_sum[k] <= '0;
+                copy_over[k] <= 1'b0;
+                copy_short_1[k] <= '0;
+                copy_short_2[k] <= '0;
+            end else begin
+                copy[k][31:0] <= {written[1], written[0]};
+                copy_sum[k] <= {1'b0, written[0][4:1]} + {1'b0, written[1][4:1]};
+                copy_over[k] <= written[0][4:1] > 4'd8;
+                copy_short_1[k] <= (written[1][4:1] < left_1) ? written[1][4:1] : left_1;
+                copy_short_2[k] <= ({1'b0, written[1][4:1]} < left_2) ? written[1][4:1] : left_2[3:0];
+            end
+        end
+
+        always_ff @(posedge copy_high_clk[k] or negedge rst_n) begin
+            if (!rst_n) begin
+                copy[k][63:32] <= '0;
             end else begin
-                copy[!select][31:0] <= {written[1], written[0]};
-                copy_sum[!select] <= {1'b0, written[0][4:1]} + {1'b0, written[1][4:1]};
-                copy_over[!select] <= written[0][4:1] > 4'd8;
-                copy_short_1[!select] <= (written[1][4:1] < left_1) ? written[1][4:1] : left_1;
-                copy_short_2[!select] <= ({1'b0, written[1][4:1]} < left_2) ? written[1][4:1] : left_2[3:0];
+                copy[k][63:32] <= {written[1], written[0]};
             end
         end
     end
diff -ruN a/rtl/tone_mapper.sv b/rtl/tone_mapper.sv
--- a/rtl/tone_mapper.sv
+++ b/rtl/tone_mapper.sv
@@ -1,6 +1,7 @@
 module tone_mapper (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        scan_en,
     input  logic        run,
     input  logic        sym_go,
     input  logic        select,
@@ -137,6 +138,13 @@
     logic        need_high;
     logic        consume;
     logic        low_free;
+    logic        low_clk;
+    logic        high_clk;
+    logic        refill_clk;
+    logic        lead_clk;
+    logic        start_clk;
+    logic        bytes_clk;
+    logic        entry_clk;
 
     function automatic logic [3:0] used_load(logic [3:0] load);
         return (load > 4'd12) ? 4'd12 : load;
@@ -254,17 +262,33 @@
     end
 
     // window words move without regard to a refill, which clears only their valid bits
-    always_ff @(posedge clk or negedge rst_n) begin
+    clock_gate u_low_gate (
+        .clk         (clk),
+        .enable      (low_free),
+        .test_enable (scan_en),
+        .gated_clk   (low_clk)
+    );
+
+    always_ff @(posedge low_clk or negedge rst_n) begin
         if (!rst_n) begin
             window_low <= 32'd0;
+        end else begin
+            window_low <= high_valid ? window_high : head;
+        end
+    end
+
+    clock_gate u_high_gate (
+        .clk         (clk),
+        .enable      (low_free | !high_valid),
+        .test_enable (scan_en),
+        .gated_clk   (high_clk)
+    );
+
+    always_ff @(posedge high_clk or negedge rst_n) begin
+        if (!rst_n) begin
             window_high <= 32'd0;
         end else begin
-            if (low_free) begin
-                window_low <= high_valid ? window_high : head;
-            end
-            if (low_free | !high_valid) begin
-                window_high <= head;
-            end
+            window_high <= head;
         end
     end
 
@@ -297,13 +321,10 @@
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             refilled <= 1'b0;
-            refill_start <= 12'd0;
-            refill_step <= 12'd0;
             ended <= 1'b0;
             writer_phase <= 1'b0;
             writer_moved <= 1'b0;
             window_left <= 1'b0;
-            lead <= 32'd0;
             ahead <= 1'b0;
         end else if (!run) begin
             refilled <= 1'b0;
@@ -311,7 +332,6 @@
             writer_phase <= 1'b0;
             writer_moved <= 1'b0;
             window_left <= 1'b0;
-            lead <= 32'd0;
             ahead <= 1'b0;
         end else begin
             refilled <= refill;
@@ -319,11 +339,6 @@
             writer_phase <= write_pointer[0];
             writer_moved <= write_pointer[0] != writer_phase;
             window_left <= window_word != frame_start[11:2];
-            if (refill) begin
-                refill_start <= next_start;
-                refill_step <= step;
-            end
-            lead <= lead_next;
             // a frame size is at least 1, so a lead that grows stays above zero
             if (refilled) begin
                 ahead <= ahead | behind_range;
@@ -333,6 +348,41 @@
         end
     end
 
+    // the lead changes only in the cycle after a refill and while the writer is behind the next frame
+    clock_gate u_lead_gate (
+        .clk         (clk),
+        .enable      (!run | refilled | ahead),
+        .test_enable (scan_en),
+        .gated_clk   (lead_clk)
+    );
+
+    always_ff @(posedge lead_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            lead <= 32'd0;
+        end else if (!run) begin
+            lead <= 32'd0;
+        end else begin
+            lead <= lead_next;
+        end
+    end
+
+    clock_gate u_refill_gate (
+        .clk         (clk),
+        .enable      (run & refill),
+        .test_enable (scan_en),
+        .gated_clk   (refill_clk)
+    );
+
+    always_ff @(posedge refill_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            refill_start <= 12'd0;
+            refill_step <= 12'd0;
+        end else begin
+            refill_start <= next_start;
+            refill_step <= step;
+        end
+    end
+
     // while the writer is behind the next frame the mapper holds nothing, so the writer is never stopped
     assign reads_held = refilled | ahead;
     assign release_pointer = ahead ? write_pointer[11:2] : window_word;
@@ -341,26 +391,63 @@
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             busy <= 1'b0;
-            frame_start <= 12'd0;
-            frame_bytes <= 12'd0;
-            last_entry <= 11'd0;
         end else if (!run) begin
             busy <= 1'b0;
-            frame_start <= 12'd0;
-            frame_bytes <= 12'd0;
         end else begin
             if (go) begin
                 busy <= !go_end;
             end else if (symbol_end) begin
                 busy <= 1'b0;
             end
-            if (refill) begin
-                frame_start <= next_start;
-            end
-            if (start) begin
-                frame_bytes <= active_frame;
-                last_entry <= 11'(active_tones - 12'd1);
-            end
+        end
+    end
+
+    clock_gate u_start_gate (
+        .clk         (clk),
+        .enable      (!run | refill),
+        .test_enable (scan_en),
+        .gated_clk   (start_clk)
+    );
+
+    always_ff @(posedge start_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            frame_start <= 12'd0;
+        end else if (!run) begin
+            frame_start <= 12'd0;
+        end else begin
+            frame_start <= next_start;
+        end
+    end
+
+    clock_gate u_bytes_gate (
+        .clk         (clk),
+        .enable      (!run | start),
+        .test_enable (scan_en),
+        .gated_clk   (bytes_clk)
+    );
+
+    always_ff @(posedge bytes_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            frame_bytes <= 12'd0;
+        end else if (!run) begin
+            frame_bytes <= 12'd0;
+        end else begin
+            frame_bytes <= active_frame;
+        end
+    end
+
+    clock_gate u_entry_gate (
+        .clk         (clk),
+        .enable      (run & start),
+        .test_enable (scan_en),
+        .gated_clk   (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            last_entry <= 11'd0;
+        end else begin
+            last_entry <= 11'(active_tones - 12'd1);
         end
     end
 
