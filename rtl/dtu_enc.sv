module dtu_enc #(
    parameter int LANES = 3
) (
    input  logic                 core_clk,
    input  logic                 core_rst_n,
    input  logic                 ahb_hclk,
    input  logic                 ahb_hresetn,
    input  logic [LANES-1:0]     dtu_valid,
    input  logic [8*LANES-1:0]   dtu_data,
    input  logic [LANES-1:0]     dtu_first,
    output logic [LANES-1:0]     dtu_ready,
    input  logic [LANES-1:0]     sym_start,
    output logic [LANES-1:0]     tone_valid,
    output logic [LANES-1:0]     tone_first,
    output logic [11*LANES-1:0]  tone_index,
    output logic [4*LANES-1:0]   tone_load,
    output logic [12*LANES-1:0]  tone_bits,
    input  logic [LANES-1:0]     tone_ready,
    input  logic                 ahb_hsel,
    input  logic [15:0]          ahb_haddr,
    input  logic [1:0]           ahb_htrans,
    input  logic                 ahb_hwrite,
    input  logic [2:0]           ahb_hsize,
    input  logic [31:0]          ahb_hwdata,
    input  logic                 ahb_hready,
    output logic                 ahb_hreadyout,
    output logic [31:0]          ahb_hrdata,
    output logic                 ahb_hresp,
    input  logic                 scan_en,
    input  logic                 test_mode,
    input  logic [8:0]           scan_in,
    output logic [8:0]           scan_out
);

    logic                 core_reset_n;
    logic [LANES-1:0]     strobe;

    logic                 access_start;
    logic [15:2]          access_addr;
    logic                 access_write;
    logic                 access_finish;
    logic                 core_in_reset;
    logic                 request;
    logic                 ahb_down;
    logic [15:2]          request_addr;
    logic                 request_write;
    logic [31:0]          request_wdata;
    logic                 acknowledge;
    logic                 core_down;
    logic [31:0]          response_rdata;

    logic [LANES-1:0]     lane_req;
    logic                 lane_write;
    logic                 lane_table;
    logic [9:0]           lane_addr;
    logic [31:0]          lane_wdata;
    logic [LANES-1:0]     lane_done;
    logic [32*LANES-1:0]  lane_rdata;

    // core reset
    reset_sync u_core_reset (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_reset_n)
    );

    // symbol strobes at the north edge
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            strobe <= '0;
        end else begin
            strobe <= sym_start;
        end
    end

    // AHB half
    ahb_slave #(
        .LANES (LANES)
    ) u_ahb_slave (
        .clk           (ahb_hclk),
        .rst_n         (ahb_hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .access_start  (access_start),
        .access_addr   (access_addr),
        .access_write  (access_write),
        .access_finish (access_finish),
        .access_rdata  (response_rdata),
        .core_in_reset (core_in_reset)
    );

    bridge_ahb u_bridge_ahb (
        .clk           (ahb_hclk),
        .rst_n         (ahb_hresetn),
        .start         (access_start),
        .start_addr    (access_addr),
        .start_write   (access_write),
        .ahb_hwdata    (ahb_hwdata),
        .finish        (access_finish),
        .core_in_reset (core_in_reset),
        .request       (request),
        .ahb_down      (ahb_down),
        .request_addr  (request_addr),
        .request_write (request_write),
        .request_wdata (request_wdata),
        .acknowledge   (acknowledge),
        .core_down     (core_down)
    );

    // core half
    bridge_core #(
        .LANES (LANES)
    ) u_bridge_core (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .request        (request),
        .ahb_down       (ahb_down),
        .request_addr   (request_addr),
        .request_write  (request_write),
        .request_wdata  (request_wdata),
        .acknowledge    (acknowledge),
        .core_down      (core_down),
        .response_rdata (response_rdata),
        .access_req     (lane_req),
        .access_write   (lane_write),
        .access_table   (lane_table),
        .access_addr    (lane_addr),
        .access_wdata   (lane_wdata),
        .access_done    (lane_done),
        .access_rdata   (lane_rdata)
    );

    // lanes
    for (genvar i = 0; i < LANES; i++) begin : g_lane
        dtu_lane u_lane (
            .clk          (core_clk),
            .rst_n        (core_reset_n),
            .scan_en      (scan_en),
            .strobe       (strobe[i]),
            .dtu_valid    (dtu_valid[i]),
            .dtu_data     (dtu_data[8*i +: 8]),
            .dtu_first    (dtu_first[i]),
            .dtu_ready    (dtu_ready[i]),
            .tone_valid   (tone_valid[i]),
            .tone_first   (tone_first[i]),
            .tone_index   (tone_index[11*i +: 11]),
            .tone_load    (tone_load[4*i +: 4]),
            .tone_bits    (tone_bits[12*i +: 12]),
            .tone_ready   (tone_ready[i]),
            .access_req   (lane_req[i]),
            .access_write (lane_write),
            .access_table (lane_table),
            .access_addr  (lane_addr),
            .access_wdata (lane_wdata),
            .access_done  (lane_done[i]),
            .access_rdata (lane_rdata[32*i +: 32])
        );
    end

    // scan chains are stitched after placement
    assign scan_out = '0;

endmodule
