module bridge_ahb (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [15:2] start_addr,
    input  logic        start_write,
    input  logic [31:0] ahb_hwdata,
    output logic        finish,
    output logic        core_in_reset,
    output logic        request,
    output logic        ahb_down,
    output logic [15:2] request_addr,
    output logic        request_write,
    output logic [31:0] request_wdata,
    input  logic        acknowledge,
    input  logic        core_down
);

    logic acknowledge_seen;
    logic launch;

    // acknowledge and the core reset state
    sync_cell u_sync_acknowledge (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    // The synchronizer resets to "core running", so that a transfer in the first cycle after ahb_hresetn rises is
    // taken; a core still in reset shows two cycles later and ends that transfer with ERROR.
    sync_cell u_sync_core_down (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_down),
        .q     (core_in_reset)
    );

    // AHB reset state for the core half
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahb_down <= 1'b1;
        end else begin
            ahb_down <= 1'b0;
        end
    end

    // four-phase handshake
    assign launch = start & !request & !acknowledge_seen & !core_in_reset;
    assign finish = request & acknowledge_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request <= 1'b0;
        end else begin
            request <= launch | (request & start & !acknowledge_seen & !core_in_reset);
        end
    end

    // Address and write data cross from registers without reset that load only while the handshake is idle, so a
    // reset of either side never hands the core a partly cleared access.
    always_ff @(posedge clk) begin
        if (launch) begin
            request_addr <= start_addr;
            request_write <= start_write;
            request_wdata <= ahb_hwdata;
        end
    end

endmodule
