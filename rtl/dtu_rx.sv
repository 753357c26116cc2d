module dtu_rx (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       run,
    input  logic       stopping,
    input  logic       dtu_valid,
    input  logic [7:0] dtu_data,
    input  logic       dtu_first,
    output logic       dtu_ready,
    output logic       out_valid,
    output logic [7:0] out_data,
    output logic       out_first,
    input  logic       out_ready
);

    logic       pin_valid;
    logic [7:0] pin_data;
    logic       pin_first;
    logic       pin_offered;
    logic       arrived;
    logic [1:0] count;
    logic [1:0] count_next;
    logic [8:0] head;
    logic [8:0] second;
    logic       buffered;
    logic       drain;
    logic       push;
    logic       push_low;
    logic       push_high;
    logic       ready_next;

    // pin registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
            pin_data <= 8'd0;
            pin_first <= 1'b0;
            pin_offered <= 1'b0;
        end else begin
            pin_valid <= dtu_valid;
            pin_data <= dtu_data;
            pin_first <= dtu_first;
            pin_offered <= dtu_ready & run;
        end
    end

    // a byte arrived when valid met the ready that the sender saw, in a cycle with run high
    assign arrived = pin_valid & pin_offered & run;

    // head of the skid buffer, or the arriving byte when it is empty
    assign buffered = count != 2'd0;
    assign out_valid = buffered | arrived;
    assign out_data = buffered ? head[7:0] : pin_data;
    assign out_first = buffered ? head[8] : pin_first;

    assign drain = buffered & out_ready;
    assign push = arrived & (buffered | !out_ready);
    assign push_low = push & (count_next == 2'd1);
    assign push_high = push & (count_next == 2'd2);

    always_comb begin
        count_next = count;
        if (push & !drain) begin
            count_next = count + 2'd1;
        end else if (drain & !push) begin
            count_next = count - 2'd1;
        end
    end

    // skid buffer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 2'd0;
            head <= 9'd0;
            second <= 9'd0;
        end else begin
            if (!run) begin
                count <= 2'd0;
            end else begin
                count <= count_next;
            end
            if (push_low) begin
                head <= {pin_first, pin_data};
            end else if (drain) begin
                head <= second;
            end
            if (push_high) begin
                second <= {pin_first, pin_data};
            end
        end
    end

    // ready only while the buffer can take this cycle's byte and the next one
    // ready falls with run at the edge that stops the lane, so no byte is offered to a stopped lane
    assign ready_next = run & !stopping & ((count_next == 2'd0) | ((count_next == 2'd1) & !dtu_ready));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dtu_ready <= 1'b0;
        end else begin
            dtu_ready <= ready_next;
        end
    end

endmodule
