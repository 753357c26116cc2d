module ahb_slave #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ahb_hsel,
    input  logic [15:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hresp,
    output logic        access_start,
    output logic [15:2] access_addr,
    output logic        access_write,
    input  logic        access_finish,
    input  logic [31:0] access_rdata,
    input  logic        core_in_reset
);

    localparam logic [31:0] ID = 32'h4454_0100 + 32'(LANES);

    typedef enum logic [2:0] {
        AHB_IDLE,
        AHB_LOCAL,
        AHB_BRIDGE,
        AHB_ERROR_FIRST,
        AHB_ERROR_LAST
    } ahb_state_t;

    ahb_state_t state;
    ahb_state_t state_next;
    logic       ready_next;
    logic       resp_next;
    logic       taking;
    logic       transfer;
    logic       refused;
    logic       id_hit;

    // address-phase decode, straight from the bus
    assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
    assign taking = transfer & ((state == AHB_IDLE) | (state == AHB_ERROR_LAST));
    assign refused = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | core_in_reset;
    assign id_hit = ahb_haddr[15:2] == 14'd0;

    assign access_start = state == AHB_BRIDGE;

    always_comb begin
        state_next = state;
        ready_next = 1'b1;
        resp_next = 1'b0;
        case (state)
            AHB_LOCAL: begin
                state_next = AHB_IDLE;
            end
            AHB_BRIDGE: begin
                if (core_in_reset) begin
                    state_next = AHB_ERROR_FIRST;
                    ready_next = 1'b0;
                    resp_next = 1'b1;
                end else if (access_finish) begin
                    state_next = AHB_IDLE;
                end else begin
                    ready_next = 1'b0;
                end
            end
            AHB_ERROR_FIRST: begin
                state_next = AHB_ERROR_LAST;
                resp_next = 1'b1;
            end
            default: begin
                if (taking) begin
                    ready_next = 1'b0;
                    if (refused) begin
                        state_next = AHB_ERROR_FIRST;
                        resp_next = 1'b1;
                    end else if (id_hit) begin
                        state_next = AHB_LOCAL;
                    end else begin
                        state_next = AHB_BRIDGE;
                    end
                end else begin
                    state_next = AHB_IDLE;
                end
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= AHB_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
        end else begin
            state <= state_next;
            ahb_hreadyout <= ready_next;
            ahb_hresp <= resp_next;
        end
    end

    // address registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_addr <= '0;
            access_write <= 1'b0;
        end else if (taking) begin
            access_addr <= ahb_haddr[15:2];
            access_write <= ahb_hwrite;
        end
    end

    // read data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahb_hrdata <= '0;
        end else if ((state == AHB_LOCAL) & !access_write) begin
            ahb_hrdata <= ID;
        end else if ((state == AHB_BRIDGE) & access_finish & !core_in_reset & !access_write) begin
            ahb_hrdata <= access_rdata;
        end
    end

endmodule
