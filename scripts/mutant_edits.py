#!/usr/bin/env python3
# Writes one survivor of the mutant check's seed-4 draw into a copy of the RTL, as the draw's mutated
# netlist makes it: a lost reset ties the register's clear off, an inversion flips one net. A lane's
# mutant is put on that lane alone through a MUTANT parameter. 900 and 901 are controls.
import re, sys
from pathlib import Path

rtl = Path(sys.argv[1]); number = int(sys.argv[2])

def edit(name, old, new, count=1):
    path = rtl / name
    text = path.read_text()
    if text.count(old) != count:
        sys.exit(f"{name}: expected {count} of {old!r}, found {text.count(old)}")
    path.write_text(text.replace(old, new))

def add_param(name, module):
    edit(name, f"module {module} (", f"module {module} #(parameter bit MUTANT = 1'b0) (")

def lane_param(lane, instance, module):
    add_param("dtu_lane.sv", "dtu_lane")
    edit("dtu_enc.sv", "        dtu_lane u_lane (", f"        dtu_lane #(.MUTANT(i == {lane})) u_lane (")
    if module:
        edit("dtu_lane.sv", f"    {module} {instance} (", f"    {module} #(.MUTANT(MUTANT)) {instance} (")
        add_param(f"{module}.sv", module)

if number == 3:
    add_param("sync_cell.sv", "sync_cell")
    edit("bridge_core.sv", "    sync_cell u_sync_request (", "    sync_cell #(.MUTANT(1'b1)) u_sync_request (")
    edit("sync_cell.sv", """    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meta <= 1'b0;
            q <= 1'b0;
        end else begin
            meta <= d;
            q <= meta;
        end
    end""", """    logic meta_rst_n;
    assign meta_rst_n = MUTANT ? 1'b1 : rst_n;

    always_ff @(posedge clk or negedge meta_rst_n) begin
        if (!meta_rst_n) begin
            meta <= 1'b0;
        end else begin
            meta <= d;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            q <= 1'b0;
        end else begin
            q <= meta;
        end
    end""")
elif number == 10:
    lane_param(0, "u_rx", "dtu_rx")
    edit("dtu_rx.sv", """            pin_valid <= 1'b0;
            pin_data <= 8'd0;""", """            pin_data <= 8'd0;""")
    edit("dtu_rx.sv", """            pin_valid <= dtu_valid;
            pin_data <= dtu_data;""", """            pin_data <= dtu_data;""")
    edit("dtu_rx.sv", "    // pin registers\n", """    // pin registers
    logic pin_valid_rst_n;
    assign pin_valid_rst_n = MUTANT ? 1'b1 : rst_n;

    always_ff @(posedge clk or negedge pin_valid_rst_n) begin
        if (!pin_valid_rst_n) begin
            pin_valid <= 1'b0;
        end else begin
            pin_valid <= dtu_valid;
        end
    end

""")
elif number in (11, 98):
    lane_param(2 if number == 11 else 0, "u_rs", "rs_encoder")
    if number == 11:
        edit("rs_encoder.sv", "        .enable      (coefficient_load),", "        .enable      (MUTANT ? !coefficient_load : coefficient_load),")
    else:
        edit("rs_encoder.sv", "    assign coefficient_load = !running;", "    assign coefficient_load = !(MUTANT ? !running : running);")
elif number == 12:
    lane_param(0, "u_tail", "tail_term")
    edit("tail_term.sv", "        .a   (fill[4]),", "        .a   (MUTANT ? !fill[4] : fill[4]),")
elif number == 16:
    lane_param(2, "u_tail", "tail_term")
    edit("tail_term.sv", """            within_load[n] = n < load;
        end""", """            within_load[n] = n < load;
        end
        if (MUTANT) begin
            within_load[7] = 3'd3 < load;
        end""")
elif number in (19, 95):
    lane_param(1 if number == 19 else 2, None, None)
    edit("dtu_lane.sv", """    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_last <= 1'b0;""", """    logic run_last_rst_n;
    assign run_last_rst_n = MUTANT ? 1'b1 : rst_n;

    always_ff @(posedge clk or negedge run_last_rst_n) begin
        if (!run_last_rst_n) begin
            run_last <= 1'b0;""")
elif number == 106:
    lane_param(0, "u_writer", "dfb_writer")
    edit("dfb_writer.sv", """        if (!rst_n) begin
            room <= 1'b0;
            next_byte""", """        if (!rst_n) begin
            next_byte""")
    edit("dfb_writer.sv", """        end else if (!run) begin
            room <= 1'b0;
            next_byte""", """        end else if (!run) begin
            next_byte""")
    edit("dfb_writer.sv", """            room <= distance < 10'd512;
            next_byte <= next_byte_after;""", """            next_byte <= next_byte_after;""")
    edit("dfb_writer.sv", "    always_ff @(posedge clk or negedge rst_n) begin\n", """    logic room_rst_n;
    assign room_rst_n = MUTANT ? 1'b1 : rst_n;

    always_ff @(posedge clk or negedge room_rst_n) begin
        if (!room_rst_n) begin
            room <= 1'b0;
        end else if (!run) begin
            room <= 1'b0;
        end else begin
            room <= distance < 10'd512;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
""")
elif number == 900:
    # control: pin_offered never reset, which a port can show after a reset in mid-traffic
    lane_param(0, "u_rx", "dtu_rx")
    edit("dtu_rx.sv", """            pin_first <= 1'b0;
            pin_offered <= 1'b0;""", """            pin_first <= 1'b0;""")
    edit("dtu_rx.sv", """            pin_first <= dtu_first;
            pin_offered <= dtu_ready & run;""", """            pin_first <= dtu_first;""")
    edit("dtu_rx.sv", "    // pin registers\n", """    // pin registers
    logic pin_offered_rst_n;
    assign pin_offered_rst_n = MUTANT ? 1'b1 : rst_n;

    always_ff @(posedge clk or negedge pin_offered_rst_n) begin
        if (!pin_offered_rst_n) begin
            pin_offered <= 1'b0;
        end else begin
            pin_offered <= dtu_ready & run;
        end
    end

""")
elif number == 901:
    # control: the skid count never reset, which a port shows after a reset
    lane_param(0, "u_rx", "dtu_rx")
    edit("dtu_rx.sv", """            count <= 2'd0;
            head <= 9'd0;""", """            head <= 9'd0;""")
    edit("dtu_rx.sv", """            if (!run) begin
                count <= 2'd0;
            end else begin
                count <= count_next;
            end
""", "")
    edit("dtu_rx.sv", "    // skid buffer\n", """    // skid buffer
    logic count_rst_n;
    assign count_rst_n = MUTANT ? 1'b1 : rst_n;

    always_ff @(posedge clk or negedge count_rst_n) begin
        if (!count_rst_n) begin
            count <= 2'd0;
        end else if (!run) begin
            count <= 2'd0;
        end else begin
            count <= count_next;
        end
    end

""")
elif number == 0:
    pass
else:
    sys.exit(f"no mutant {number}")
