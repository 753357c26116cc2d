module bridge_core #(
    parameter int LANES = 4
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                request,
    input  logic                ahb_down,
    input  logic [15:2]         request_addr,
    input  logic                request_write,
    input  logic [31:0]         request_wdata,
    output logic                acknowledge,
    output logic                core_down,
    output logic [31:0]         response_rdata,
    output logic [LANES-1:0]    access_req,
    output logic                access_write,
    output logic                access_table,
    output logic [9:0]          access_addr,
    output logic [31:0]         access_wdata,
    input  logic [LANES-1:0]    access_done,
    input  logic [32*LANES-1:0] access_rdata
);

    typedef enum logic [1:0] {
        CORE_IDLE,
        CORE_BUSY,
        CORE_ANSWERED
    } core_state_t;

    core_state_t       state;
    logic              request_seen;
    logic              ahb_in_reset;
    logic              start;
    logic              window_hit;
    logic              page_hit;
    logic [LANES-1:0]  lane_hit;
    logic              mapped;
    logic [LANES-1:0]  lane_select;
    logic              finish;
    logic              abandon;
    logic              answer;
    logic [31:0]       lane_rdata;

    // request and the AHB reset state
    sync_cell u_sync_request (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_seen)
    );

    sync_cell u_sync_ahb_down (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ahb_down),
        .q     (ahb_in_reset)
    );

    // core reset state for the AHB half
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_down <= 1'b1;
        end else begin
            core_down <= 1'b0;
        end
    end

    // lane decode of the held address
    assign window_hit = request_addr[15];
    assign page_hit = request_addr[15:12] == 4'b0001;

    for (genvar i = 0; i < LANES; i++) begin : g_hit
        assign lane_hit[i] = (window_hit & (request_addr[14:12] == 3'(i))) | (page_hit & (request_addr[11:8] == 4'(i)));
    end

    assign mapped = |lane_hit;
    assign start = (state == CORE_IDLE) & request_seen & !ahb_in_reset;

    // read data of the lane in use
    always_comb begin
        lane_rdata = '0;
        for (int i = 0; i < LANES; i++) begin
            lane_rdata = lane_rdata | (access_rdata[32*i +: 32] & {32{lane_select[i]}});
        end
    end

    assign finish = (state == CORE_BUSY) & |(access_done & lane_select);
    assign answer = finish & !abandon & !ahb_in_reset;

    // lane access bus, held until the lane is done
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_req <= '0;
            lane_select <= '0;
            access_write <= 1'b0;
            access_table <= 1'b0;
            access_addr <= '0;
            access_wdata <= '0;
        end else begin
            access_req <= start ? lane_hit : '0;
            if (start) begin
                lane_select <= lane_hit;
                access_write <= request_write;
                access_table <= window_hit;
                access_addr <= window_hit ? request_addr[11:2] : {4'd0, request_addr[7:2]};
                access_wdata <= request_wdata;
            end
        end
    end

    // handshake
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= CORE_IDLE;
            acknowledge <= 1'b0;
            abandon <= 1'b0;
        end else begin
            case (state)
                CORE_IDLE: begin
                    if (start & mapped) begin
                        state <= CORE_BUSY;
                    end else if (start) begin
                        state <= CORE_ANSWERED;
                        acknowledge <= 1'b1;
                    end
                end
                CORE_BUSY: begin
                    if (ahb_in_reset) begin
                        abandon <= 1'b1;
                    end
                    if (finish) begin
                        abandon <= 1'b0;
                        if (answer) begin
                            state <= CORE_ANSWERED;
                            acknowledge <= 1'b1;
                        end else begin
                            state <= CORE_IDLE;
                        end
                    end
                end
                default: begin
                    if (!request_seen | ahb_in_reset) begin
                        state <= CORE_IDLE;
                        acknowledge <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Read data crosses from a register without reset, written only before acknowledge rises, so that a reset of
    // either side never leaves a half-cleared word for the AHB half.
    always_ff @(posedge clk) begin
        if (start & !mapped) begin
            response_rdata <= '0;
        end else if (answer) begin
            response_rdata <= lane_rdata;
        end
    end

endmodule
