diff -ruN a/rtl/dfb_ram.sv b/rtl/dfb_ram.sv
--- a/rtl/dfb_ram.sv
+++ b/rtl/dfb_ram.sv
@@ -1,3 +1,5 @@
+// The data frame buffer in one single-port macro. The reader has the port whenever it reads, and the writer
+// writes a word only in a cycle without a read, so the two enables never meet.
 module dfb_ram (
     input  logic        clk,
     input  logic        write_enable,
@@ -10,18 +12,20 @@
 );
 
     logic [31:0] bit_mask;
+    logic        write;
 
     assign bit_mask = {{8{write_bytes[3]}}, {8{write_bytes[2]}}, {8{write_bytes[1]}}, {8{write_bytes[0]}}};
+    assign write = write_enable & !read_enable;
 
-    RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
+    RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (
         .A_CLK       (clk),
-        .A_MEN       (write_enable),
-        .A_WEN       (write_enable),
-        .A_REN       (1'b0),
-        .A_ADDR      (write_addr),
+        .A_MEN       (write_enable | read_enable),
+        .A_WEN       (write),
+        .A_REN       (read_enable),
+        .A_ADDR      (read_enable ? read_addr : write_addr),
         .A_DIN       (write_data),
         .A_DLY       (1'b1),
-        .A_DOUT      (),
+        .A_DOUT      (read_data),
         .A_BM        (bit_mask),
         .A_BIST_CLK  (1'b0),
         .A_BIST_EN   (1'b0),
@@ -30,24 +34,7 @@
         .A_BIST_REN  (1'b0),
         .A_BIST_ADDR (9'd0),
         .A_BIST_DIN  (32'd0),
-        .A_BIST_BM   (32'd0),
-        .B_CLK       (clk),
-        .B_MEN       (read_enable),
-        .B_WEN       (1'b0),
-        .B_REN       (read_enable),
-        .B_ADDR      (read_addr),
-        .B_DIN       (32'd0),
-        .B_DLY       (1'b1),
-        .B_DOUT      (read_data),
-        .B_BM        (32'd0),
-        .B_BIST_CLK  (1'b0),
-        .B_BIST_EN   (1'b0),
-        .B_BIST_MEN  (1'b0),
-        .B_BIST_WEN  (1'b0),
-        .B_BIST_REN  (1'b0),
-        .B_BIST_ADDR (9'd0),
-        .B_BIST_DIN  (32'd0),
-        .B_BIST_BM   (32'd0)
+        .A_BIST_BM   (32'd0)
     );
 
 endmodule
diff -ruN a/rtl/dfb_writer.sv b/rtl/dfb_writer.sv
--- a/rtl/dfb_writer.sv
+++ b/rtl/dfb_writer.sv
@@ -11,16 +11,49 @@
     output logic [31:0] write_data,
     output logic [3:0]  write_bytes,
     output logic [11:0] write_pointer,
-    input  logic [9:0]  release_pointer
+    input  logic [9:0]  release_pointer,
+    input  logic        read_enable,
+    input  logic [8:0]  read_addr,
+    output logic [31:0] forward_data,
+    output logic [3:0]  forward_bytes,
+    output logic        pending
 );
 
+    localparam int WAIT_WORDS = 2;
+
     logic [11:0] next_byte;
     logic [11:0] next_byte_after;
     logic [9:0]  distance;
     logic        room;
     logic        taken;
+    logic        byte_valid;
+    logic [8:0]  byte_addr;
+    logic [3:0]  byte_lane;
     logic [7:0]  byte_data;
-    logic        word_clk;
+    logic        byte_clk;
+    logic [3:0]  joined;
+    logic [8:0]  word_addr;
+    logic [31:0] word_data;
+    logic [3:0]  word_bytes;
+    logic        word_full;
+    logic        word_start;
+    logic        word_flush;
+    logic [3:0]  word_clk;
+    logic        word_addr_clk;
+    logic [WAIT_WORDS-1:0][8:0]  wait_addr;
+    logic [WAIT_WORDS-1:0][31:0] wait_data;
+    logic [WAIT_WORDS-1:0]       wait_clk;
+    logic [1:0]  wait_count;
+    logic        wait_in;
+    logic        wait_out;
+    logic        wait_head;
+    logic        wait_tail;
+    logic        read_last;
+    logic [8:0]  read_addr_last;
+    logic        read_clk;
+    logic [31:0] match_data;
+    logic [3:0]  match_bytes;
+    logic        forward_clk;
 
     assign in_ready = room;
     assign taken = in_valid & room;
@@ -29,44 +62,200 @@
     // room is judged on the release pointer of the cycle before, which can only lag
     assign distance = next_byte_after[11:2] - release_pointer;
 
+    // Accepted bytes pass the byte stage of C0's writer, one cycle after acceptance, and the write pointer counts
+    // them there as on C0; from the byte stage each byte joins the word being assembled.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             room <= 1'b0;
             next_byte <= 12'd0;
             write_pointer <= 12'd0;
-            write_enable <= 1'b0;
+            byte_valid <= 1'b0;
         end else if (!run) begin
             room <= 1'b0;
             next_byte <= 12'd0;
             write_pointer <= 12'd0;
-            write_enable <= 1'b0;
+            byte_valid <= 1'b0;
         end else begin
             room <= distance < 10'd512;
             next_byte <= next_byte_after;
-            write_pointer <= write_pointer + {11'd0, write_enable};
-            write_enable <= taken;
+            write_pointer <= write_pointer + {11'd0, byte_valid};
+            byte_valid <= taken;
         end
     end
 
-    clock_gate u_word_gate (
+    clock_gate u_byte_gate (
         .clk         (clk),
         .enable      (run & taken),
         .test_enable (scan_en),
-        .gated_clk   (word_clk)
+        .gated_clk   (byte_clk)
     );
 
-    always_ff @(posedge word_clk or negedge rst_n) begin
+    always_ff @(posedge byte_clk or negedge rst_n) begin
         if (!rst_n) begin
-            write_addr <= 9'd0;
-            write_bytes <= 4'd0;
+            byte_addr <= 9'd0;
+            byte_lane <= 4'd0;
             byte_data <= 8'd0;
         end else begin
-            write_addr <= next_byte[10:2];
-            write_bytes <= 4'b0001 << next_byte[1:0];
+            byte_addr <= next_byte[10:2];
+            byte_lane <= 4'b0001 << next_byte[1:0];
             byte_data <= in_data;
         end
     end
 
-    assign write_data = {4{byte_data}};
+    // Word assembly. Bytes arrive in order, so a word that is not yet full takes the next byte; a full word
+    // leaves at once, written if the port is free and no earlier word waits, else into the waiting words.
+    // After a stop the words still in the writer are written out, a partial word with its byte mask last, so
+    // that the DFB holds every accepted byte as C0's does, and the lane's clock runs until they are.
+    assign word_full = word_bytes == 4'b1111;
+    assign word_start = word_full | (word_bytes == 4'd0);
+    assign word_flush = !run & !byte_valid & (wait_count == 2'd0) & (word_bytes != 4'd0) & !word_full;
+    assign pending = byte_valid | (word_bytes != 4'd0) | (wait_count != 2'd0);
+
+    for (genvar b = 0; b < 4; b++) begin : g_word
+        clock_gate u_word_gate (
+            .clk         (clk),
+            .enable      (byte_valid & byte_lane[b]),
+            .test_enable (scan_en),
+            .gated_clk   (word_clk[b])
+        );
+
+        always_ff @(posedge word_clk[b] or negedge rst_n) begin
+            if (!rst_n) begin
+                word_data[8*b +: 8] <= 8'd0;
+            end else begin
+                word_data[8*b +: 8] <= byte_data;
+            end
+        end
+    end
+
+    clock_gate u_word_addr_gate (
+        .clk         (clk),
+        .enable      (byte_valid & word_start),
+        .test_enable (scan_en),
+        .gated_clk   (word_addr_clk)
+    );
+
+    always_ff @(posedge word_addr_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            word_addr <= 9'd0;
+        end else begin
+            word_addr <= byte_addr;
+        end
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            word_bytes <= 4'd0;
+            joined <= 4'd0;
+        end else begin
+            joined <= (run & byte_valid) ? byte_lane : 4'd0;
+            if (byte_valid) begin
+                word_bytes <= (word_start ? 4'd0 : word_bytes) | byte_lane;
+            end else if (word_full | word_flush) begin
+                word_bytes <= 4'd0;
+            end
+        end
+    end
+
+    // Waiting words, oldest first. The reader has the port whenever it reads; a waiting word is written in the
+    // first cycle without a read.
+    assign wait_out = (wait_count != 2'd0) & !read_enable;
+    assign wait_in = word_full & ((wait_count != 2'd0) | read_enable);
+
+    for (genvar k = 0; k < WAIT_WORDS; k++) begin : g_wait
+        clock_gate u_wait_gate (
+            .clk         (clk),
+            .enable      (wait_in & (wait_tail == 1'(k))),
+            .test_enable (scan_en),
+            .gated_clk   (wait_clk[k])
+        );
+
+        always_ff @(posedge wait_clk[k] or negedge rst_n) begin
+            if (!rst_n) begin
+                wait_addr[k] <= 9'd0;
+                wait_data[k] <= 32'd0;
+            end else begin
+                wait_addr[k] <= word_addr;
+                wait_data[k] <= word_data;
+            end
+        end
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            wait_count <= 2'd0;
+            wait_head <= 1'b0;
+            wait_tail <= 1'b0;
+        end else begin
+            wait_count <= wait_count + {1'b0, wait_in} - {1'b0, wait_out};
+            if (wait_in) begin
+                wait_tail <= !wait_tail;
+            end
+            if (wait_out) begin
+                wait_head <= !wait_head;
+            end
+        end
+    end
+
+    // one word write a cycle, never in a read cycle
+    assign write_enable = !read_enable & ((wait_count != 2'd0) | word_full | word_flush);
+    assign write_addr = (wait_count != 2'd0) ? wait_addr[wait_head] : word_addr;
+    assign write_data = (wait_count != 2'd0) ? wait_data[wait_head] : word_data;
+    assign write_bytes = (wait_count != 2'd0) ? 4'b1111 : word_bytes;
+
+    // Forwarding. In the cycle after a read, while the macro drives the word into the reader's read register,
+    // the writer's bytes of that word that C0's writer had written by the read are captured beside it: the
+    // assembled word's bytes less those that joined it at the read's own edge, and any waiting word of that
+    // address. The reader merges them at its read register's output.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            read_last <= 1'b0;
+        end else begin
+            read_last <= read_enable;
+        end
+    end
+
+    clock_gate u_read_gate (
+        .clk         (clk),
+        .enable      (read_enable),
+        .test_enable (scan_en),
+        .gated_clk   (read_clk)
+    );
+
+    always_ff @(posedge read_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            read_addr_last <= 9'd0;
+        end else begin
+            read_addr_last <= read_addr;
+        end
+    end
+
+    always_comb begin
+        match_bytes = (word_addr == read_addr_last) ? (word_bytes & ~joined) : 4'd0;
+        match_data = word_data;
+        for (int k = 0; k < WAIT_WORDS; k++) begin
+            if ((wait_count > 2'(k)) && (wait_addr[1'(wait_head + 1'(k))] == read_addr_last)) begin
+                match_bytes = 4'b1111;
+                match_data = wait_data[1'(wait_head + 1'(k))];
+            end
+        end
+    end
+
+    clock_gate u_forward_gate (
+        .clk         (clk),
+        .enable      (read_last),
+        .test_enable (scan_en),
+        .gated_clk   (forward_clk)
+    );
+
+    always_ff @(posedge forward_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            forward_data <= 32'd0;
+            forward_bytes <= 4'd0;
+        end else begin
+            forward_data <= match_data;
+            forward_bytes <= run ? match_bytes : 4'd0;
+        end
+    end
 
 endmodule
diff -ruN a/rtl/dtu_lane.sv b/rtl/dtu_lane.sv
--- a/rtl/dtu_lane.sv
+++ b/rtl/dtu_lane.sv
@@ -45,6 +45,7 @@
 
     logic        run_last;
     logic        lane_clk;
+    logic        writer_clk;
 
     logic        rx_valid;
     logic [7:0]  rx_data;
@@ -64,6 +65,9 @@
     logic        dfb_read_enable;
     logic [8:0]  dfb_read_addr;
     logic [31:0] dfb_read_data;
+    logic [31:0] dfb_forward_data;
+    logic [3:0]  dfb_forward_bytes;
+    logic        dfb_pending;
     logic [11:0] write_pointer;
     logic [9:0]  release_pointer;
 
@@ -154,6 +158,15 @@
         .gated_clk   (lane_clk)
     );
 
+    // The DFB and its writer keep their clock after a stop until the writer has written its last words, so that
+    // the rest of the lane sees C0's edges.
+    clock_gate u_writer_gate (
+        .clk         (clk),
+        .enable      (run | run_last | dfb_pending),
+        .test_enable (scan_en),
+        .gated_clk   (writer_clk)
+    );
+
     // input side
     dtu_rx u_rx (
         .clk       (lane_clk),
@@ -203,7 +216,7 @@
     );
 
     dfb_writer u_writer (
-        .clk             (lane_clk),
+        .clk             (writer_clk),
         .rst_n           (rst_n),
         .scan_en         (scan_en),
         .run             (run),
@@ -215,11 +228,16 @@
         .write_data      (dfb_write_data),
         .write_bytes     (dfb_write_bytes),
         .write_pointer   (write_pointer),
-        .release_pointer (release_pointer)
+        .release_pointer (release_pointer),
+        .read_enable     (dfb_read_enable),
+        .read_addr       (dfb_read_addr),
+        .forward_data    (dfb_forward_data),
+        .forward_bytes   (dfb_forward_bytes),
+        .pending         (dfb_pending)
     );
 
     dfb_ram u_dfb (
-        .clk          (lane_clk),
+        .clk          (writer_clk),
         .write_enable (dfb_write_enable),
         .write_addr   (dfb_write_addr),
         .write_data   (dfb_write_data),
@@ -271,6 +289,8 @@
         .read_enable   (dfb_read_enable),
         .read_addr     (dfb_read_addr),
         .read_data     (dfb_read_data),
+        .forward_data  (dfb_forward_data),
+        .forward_bytes (dfb_forward_bytes),
         .pop           (pop),
         .head_valid    (head_valid),
         .head          (head),
diff -ruN a/rtl/prefetch_queue.sv b/rtl/prefetch_queue.sv
--- a/rtl/prefetch_queue.sv
+++ b/rtl/prefetch_queue.sv
@@ -16,6 +16,8 @@
     output logic        read_enable,
     output logic [8:0]  read_addr,
     input  logic [31:0] read_data,
+    input  logic [31:0] forward_data,
+    input  logic [3:0]  forward_bytes,
     input  logic        pop,
     output logic        head_valid,
     output logic [31:0] head,
@@ -26,6 +28,8 @@
     logic [9:0]       read_count;
     logic             issued;
     logic [31:0]      fetched;
+    logic [31:0]      merged;
+    logic             read_request;
     logic             fetched_valid;
     logic [3:0][31:0] entry;
     logic [1:0]       write_slot;
@@ -51,6 +55,7 @@
     logic             missing;
     logic [3:0]       entry_clk;
     logic             address_clk;
+    logic             fetched_clk;
 
     // words of the frame, known once the strobe has given its size
     assign last_word = bound_valid & (read_count == last_offset);
@@ -64,10 +69,13 @@
     assign outstanding = count + {2'd0, issued} + {2'd0, fetched_valid};
     assign room = outstanding < 3'd4;
 
-    // a read issued in the restart cycle is dropped by its valid bit, so the restart stays off the memory pins
+    // A read issued in the restart cycle is dropped by its valid bit. On the single-port DFB it stays off the
+    // macro, so that the writer has the port in every restart cycle: with strobes 5 to 9 cycles apart the
+    // dropped reads left the writer too few free cycles, and its waiting words overflowed.
     // the seventh read in a row after a restart waits a cycle, which leaves a single-port DFB's writer a free cycle
     assign run_capped = (read_count == 10'd6) & issued;
-    assign read_enable = run & !beyond & room & available & !run_capped;
+    assign read_request = run & !beyond & room & available & !run_capped;
+    assign read_enable = read_request & !restart;
     assign read_addr = read_word[8:0];
 
     // A wait counts only while a byte that the frame needs is missing. The strobe's frame end reaches the reader
@@ -83,7 +91,7 @@
 
     clock_gate u_address_gate (
         .clk         (clk),
-        .enable      (!run | restart | read_enable),
+        .enable      (!run | restart | read_request),
         .test_enable (scan_en),
         .gated_clk   (address_clk)
     );
@@ -104,8 +112,16 @@
         end
     end
 
-    // read data registered with nothing in front
-    always_ff @(posedge clk or negedge rst_n) begin
+    // Read data registered with nothing in front. The register loads only in the cycle after a read, since its word
+    // is used only while fetched_valid is high.
+    clock_gate u_fetched_gate (
+        .clk         (clk),
+        .enable      (issued),
+        .test_enable (scan_en),
+        .gated_clk   (fetched_clk)
+    );
+
+    always_ff @(posedge fetched_clk or negedge rst_n) begin
         if (!rst_n) begin
             fetched <= 32'd0;
         end else begin
@@ -118,14 +134,19 @@
             issued <= 1'b0;
             fetched_valid <= 1'b0;
         end else begin
-            issued <= read_enable & !restart;
+            issued <= read_request & !restart;
             fetched_valid <= issued & run & !restart;
         end
     end
 
+    // bytes that the writer still held when the word was read, merged at the read register's output
+    for (genvar b = 0; b < 4; b++) begin : g_merge
+        assign merged[8*b +: 8] = forward_bytes[b] ? forward_data[8*b +: 8] : fetched[8*b +: 8];
+    end
+
     // four-word queue, passed by a word that finds it empty and is taken at once
     assign head_valid = (count != 3'd0) | fetched_valid;
-    assign head = ((count == 3'd0) & fetched_valid) ? fetched : entry[read_slot];
+    assign head = ((count == 3'd0) & fetched_valid) ? merged : entry[read_slot];
     assign take = pop & head_valid & !restart;
     assign take_entry = take & (count != 3'd0);
     assign push = fetched_valid & !(take & (count == 3'd0));
@@ -162,7 +183,7 @@
             if (!rst_n) begin
                 entry[k] <= '0;
             end else begin
-                entry[k] <= fetched;
+                entry[k] <= merged;
             end
         end
     end
diff -ruN a/rtl/table_port.sv b/rtl/table_port.sv
--- a/rtl/table_port.sv
+++ b/rtl/table_port.sv
@@ -21,22 +21,25 @@
     output logic [1:0][3:0] first_loads
 );
 
-    logic [1:0]       enable;
-    logic [1:0]       write;
-    logic [1:0][8:0]  addr;
+    logic             map_last;
+    logic             bridge_go;
+    logic             deferred;
+    logic             enable;
+    logic             write;
+    logic [9:0]       addr;
     logic [63:0]      write_data;
     logic [63:0]      write_mask;
-    logic [1:0][63:0] read_data;
-    logic [1:0]       capture;
-    logic [1:0]       read_clk;
-    logic [63:0]      word_0;
-    logic [63:0]      word_1;
-    logic [63:0]      read_word;
-    logic             select_last;
-    logic             read_pending;
-    logic             read_table;
+    logic [63:0]      read_data;
+    logic [63:0]      held_word;
+    logic [63:0]      taken_word;
+    logic             word_held;
+    logic [63:0]      bridge_word;
+    logic             bridge_read;
+    logic             bridge_pending;
     logic             read_high;
-    logic             write_pending;
+    logic             hold_clk;
+    logic             take_clk;
+    logic             bridge_clk;
     logic             copy_write;
     logic [1:0][15:0] written;
     logic [1:0][63:0] copy;
@@ -53,105 +56,113 @@
         return (load > 4'd12) ? 4'd12 : load;
     endfunction
 
-    // the mapper owns the active table, the bridge the shadow table
+    // One single-port macro holds both tables: table A (0) in the lower half, table B (1) in the upper, so that
+    // address bit 9 is the table. The mapper reads the active half and always has the port; a bridge access to the
+    // shadow half in a cycle of a mapper read is deferred to the next cycle, which has no mapper read. The select
+    // changes only at the end of a strobe cycle, so a deferred access lands in the half that was shadow when it
+    // was requested, even when the next cycle is the strobe cycle.
     assign write_data = {table_wdata, table_wdata};
     assign write_mask = table_addr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
+    assign bridge_go = (table_req | deferred) & !map_read;
+    assign enable = map_read | bridge_go;
+    assign write = bridge_go & table_write;
+    assign addr = map_read ? {select, map_addr} : {!select, table_addr[9:1]};
 
-    always_comb begin
-        for (int k = 0; k < 2; k++) begin
-            if (select == k[0]) begin
-                enable[k] = map_read;
-                write[k] = 1'b0;
-                addr[k] = map_addr;
-            end else begin
-                enable[k] = table_req;
-                write[k] = table_write;
-                addr[k] = table_addr[9:1];
-            end
-        end
-    end
-
-    table_ram u_table_0 (
-        .clk        (clk),
-        .enable     (enable[0]),
-        .write      (write[0]),
-        .addr       (addr[0]),
-        .write_data (write_data),
-        .write_mask (write_mask),
-        .read_data  (read_data[0])
-    );
-
-    table_ram u_table_1 (
+    table_ram u_table (
         .clk        (clk),
-        .enable     (enable[1]),
-        .write      (write[1]),
-        .addr       (addr[1]),
+        .enable     (enable),
+        .write      (write),
+        .addr       (addr),
         .write_data (write_data),
         .write_mask (write_mask),
-        .read_data  (read_data[1])
+        .read_data  (read_data)
     );
 
-    // bridge access in flight; the mapper's registered word is first used two cycles after a swap
+    // bridge access in flight: done two cycles after the access is performed, as on C0 after the request
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            select_last <= 1'b0;
-            read_pending <= 1'b0;
-            write_pending <= 1'b0;
-            read_table <= 1'b0;
+            map_last <= 1'b0;
+            deferred <= 1'b0;
+            bridge_read <= 1'b0;
+            bridge_pending <= 1'b0;
             read_high <= 1'b0;
             table_done <= 1'b0;
         end else begin
-            select_last <= select;
-            read_pending <= table_req & !table_write;
-            write_pending <= table_req & table_write;
-            table_done <= read_pending | write_pending;
+            map_last <= map_read;
+            deferred <= (table_req | deferred) & map_read;
+            bridge_read <= bridge_go & !table_write;
+            bridge_pending <= bridge_go;
+            table_done <= bridge_pending;
             if (table_req) begin
-                read_table <= !select;
                 read_high <= table_addr[0];
             end
         end
     end
 
-    // read registers, clocked only when their table has just been read for its user
-    always_comb begin
-        for (int k = 0; k < 2; k++) begin
-            capture[k] = (map_capture & (select_last == k[0])) | (read_pending & (read_table == k[0]));
+    // The macro's output is registered with nothing in front, in the holding register in the cycle after each
+    // mapper read and in the bridge's read data in the cycle after each bridge read.
+    clock_gate u_hold_gate (
+        .clk         (clk),
+        .enable      (map_last),
+        .test_enable (scan_en),
+        .gated_clk   (hold_clk)
+    );
+
+    always_ff @(posedge hold_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            held_word <= 64'd0;
+        end else begin
+            held_word <= read_data;
         end
     end
 
-    clock_gate u_read_gate_0 (
+    clock_gate u_bridge_gate (
         .clk         (clk),
-        .enable      (capture[0]),
+        .enable      (bridge_read),
         .test_enable (scan_en),
-        .gated_clk   (read_clk[0])
+        .gated_clk   (bridge_clk)
     );
 
-    clock_gate u_read_gate_1 (
+    always_ff @(posedge bridge_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            bridge_word <= 64'd0;
+        end else begin
+            bridge_word <= read_data;
+        end
+    end
+
+    // The mapper takes word w+1 at the fetch of entry 4w+3, which a stalled tone link can put many cycles after
+    // the read. A take in the cycle after the read finds the word still on its way into the holding register, so
+    // the mapper uses the holding register from then on (word_held). A later take loads the mapper's word from
+    // the holding register. Before a mapper read overwrites the holding register while it still holds the word in
+    // use, that word moves to the mapper's word.
+    clock_gate u_take_gate (
         .clk         (clk),
-        .enable      (capture[1]),
+        .enable      ((map_capture & !map_last) | (map_last & !map_capture & word_held)),
         .test_enable (scan_en),
-        .gated_clk   (read_clk[1])
+        .gated_clk   (take_clk)
     );
 
-    always_ff @(posedge read_clk[0] or negedge rst_n) begin
+    always_ff @(posedge take_clk or negedge rst_n) begin
         if (!rst_n) begin
-            word_0 <= 64'd0;
+            taken_word <= 64'd0;
         end else begin
-            word_0 <= read_data[0];
+            taken_word <= held_word;
         end
     end
 
-    always_ff @(posedge read_clk[1] or negedge rst_n) begin
+    always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            word_1 <= 64'd0;
-        end else begin
-            word_1 <= read_data[1];
+            word_held <= 1'b0;
+        end else if (map_last) begin
+            word_held <= map_capture;
+        end else if (map_capture) begin
+            word_held <= 1'b0;
         end
     end
 
-    assign map_word = select_last ? word_1 : word_0;
-    assign read_word = read_table ? word_1 : word_0;
-    assign table_rdata = read_high ? read_word[63:32] : read_word[31:0];
+    assign map_word = word_held ? held_word : taken_word;
+    assign table_rdata = read_high ? bridge_word[63:32] : bridge_word[31:0];
 
     // entries 0 to 3 of each table, written with the table and kept as {index, load as used, load error}
     always_comb begin
diff -ruN a/rtl/table_ram.sv b/rtl/table_ram.sv
--- a/rtl/table_ram.sv
+++ b/rtl/table_ram.sv
@@ -1,14 +1,16 @@
+// both bit tables of a lane in one single-port macro: table A in the lower half, table B in the upper, so that
+// address bit 9 is the table
 module table_ram (
     input  logic        clk,
     input  logic        enable,
     input  logic        write,
-    input  logic [8:0]  addr,
+    input  logic [9:0]  addr,
     input  logic [63:0] write_data,
     input  logic [63:0] write_mask,
     output logic [63:0] read_data
 );
 
-    RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
+    RM_IHPSG13_1P_1024x64_c2_bm_bist u_sram (
         .A_CLK       (clk),
         .A_MEN       (enable),
         .A_WEN       (write),
@@ -23,7 +25,7 @@
         .A_BIST_MEN  (1'b0),
         .A_BIST_WEN  (1'b0),
         .A_BIST_REN  (1'b0),
-        .A_BIST_ADDR (9'd0),
+        .A_BIST_ADDR (10'd0),
         .A_BIST_DIN  (64'd0),
         .A_BIST_BM   (64'd0)
     );
