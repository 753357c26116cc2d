module tone_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    input  logic        drop,
    input  logic        in_valid,
    input  logic        in_first,
    input  logic [10:0] in_index,
    input  logic [3:0]  in_load,
    input  logic [11:0] in_bits,
    output logic        stall,
    output logic        entered,
    output logic        tone_valid,
    output logic        tone_first,
    output logic [10:0] tone_index,
    output logic [3:0]  tone_load,
    output logic [11:0] tone_bits,
    input  logic        tone_ready
);

    logic        skid_valid;
    logic [27:0] skid;
    logic        skid_kept;
    logic        offer_valid;
    logic [27:0] offer;
    logic        held_valid;
    logic [27:0] held;
    logic [27:0] port;

    assign port = {tone_first, tone_index, tone_load, tone_bits};

    // the skid entry holds only tones of the symbol that a strobe ends
    assign skid_kept = skid_valid & !drop;
    assign offer_valid = skid_kept | in_valid;
    assign offer = skid_kept ? skid : {in_first, in_index, in_load, in_bits};

    // tone_ready selects between the next tone and the held one, with no gate before it
    assign held_valid = tone_valid | offer_valid;
    assign held = tone_valid ? port : offer;

    // a new tone enters the output register, once for each tone sent
    assign entered = run & offer_valid & (tone_ready | !tone_valid);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tone_valid <= 1'b0;
        end else begin
            tone_valid <= run & (tone_ready ? offer_valid : held_valid);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tone_first <= 1'b0;
            tone_index <= 11'd0;
            tone_load <= 4'd0;
            tone_bits <= 12'd0;
        end else begin
            {tone_first, tone_index, tone_load, tone_bits} <= tone_ready ? offer : held;
        end
    end

    // skid entry
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
            skid <= 28'd0;
        end else begin
            skid_valid <= run & !tone_ready & tone_valid & offer_valid;
            skid <= offer;
        end
    end

    assign stall = skid_valid;

endmodule
