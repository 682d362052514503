module irkut_config (
    input  logic        clk,
    input  logic        axi_clk,
    input  logic        core_rst,
    input  logic        axi_rst,
    input  logic        axi_edge,
    input  logic        scan_en,

    input  logic        axi_awvalid,
    output logic        axi_awready,
    input  logic [11:0] axi_awaddr,
    input  logic        axi_wvalid,
    output logic        axi_wready,
    input  logic [31:0] axi_wdata,
    input  logic [3:0]  axi_wstrb,
    output logic        axi_bvalid,
    input  logic        axi_bready,
    output logic [1:0]  axi_bresp,
    input  logic        axi_arvalid,
    output logic        axi_arready,
    input  logic [11:0] axi_araddr,
    output logic        axi_rvalid,
    input  logic        axi_rready,
    output logic [31:0] axi_rdata,
    output logic [1:0]  axi_rresp,

    output logic [3:0]  cfg_hint_bits,
    output logic        cfg_dist_en,
    output logic [23:0] cfg_lambda,
    output logic [7:0]  cfg_cur_hint,
    output logic [55:0] cfg_ref_hint,

    output logic        tbl_we,
    output logic [7:0]  tbl_index,
    output logic [11:0] tbl_wdata,
    output logic [1:0]  tbl_wmask,
    output logic [7:0]  tbl_rindex,
    input  logic [11:0] tbl_rdata,

    input  logic [3:0]  status,

    output logic        wr_pending,
    input  logic        wr_apply
);

    typedef enum logic [3:0] {
        SELECT_ID,
        SELECT_STATUS,
        SELECT_CONTROL,
        SELECT_LAMBDA,
        SELECT_CUR_HINT,
        SELECT_REF_HINT_0,
        SELECT_REF_HINT_1,
        SELECT_TABLE,
        SELECT_NONE
    } select_t;

    localparam logic [31:0] IDENTITY = 32'h4952_4B43;

    // address map
    function automatic select_t decode(input logic [11:0] address);
        decode = SELECT_NONE;
        if (address[1:0] == 2'd0) begin
            case (address[11:8])
                4'h0: begin
                    case (address[7:2])
                        6'd0: decode = SELECT_ID;
                        6'd1: decode = SELECT_STATUS;
                        6'd2: decode = SELECT_CONTROL;
                        6'd3: decode = SELECT_LAMBDA;
                        6'd4: decode = SELECT_CUR_HINT;
                        6'd5: decode = SELECT_REF_HINT_0;
                        6'd6: decode = SELECT_REF_HINT_1;
                        default: decode = SELECT_NONE;
                    endcase
                end
                4'h1: begin
                    if (address[7:2] < 6'd58)
                        decode = SELECT_TABLE;
                end
                4'h2: decode = SELECT_TABLE;
                4'h3: begin
                    if (address[7:2] < 6'd12)
                        decode = SELECT_TABLE;
                end
                default: decode = SELECT_NONE;
            endcase
        end
    endfunction

    // reference, mode and weighting rates follow each other in the table
    function automatic logic [7:0] table_index(input logic [7:0] word);
        case (word[7:6])
            2'd1: table_index = {2'd0, word[5:0]};
            2'd2: table_index = 8'd58 + {2'd0, word[5:0]};
            default: table_index = 8'd122 + {2'd0, word[5:0]};
        endcase
    endfunction

    logic [11:0] write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic        write_request;
    logic        write_error;
    logic        write_applied;
    logic [11:0] read_address;
    logic        read_error;
    logic [31:0] read_data;
    select_t     write_select;
    select_t     read_select;
    logic        register_clk;

    irkut_axi_slave slave (
        .axi_clk       (axi_clk),
        .core_rst      (core_rst),
        .axi_rst       (axi_rst),
        .axi_awvalid   (axi_awvalid),
        .axi_awready   (axi_awready),
        .axi_awaddr    (axi_awaddr),
        .axi_wvalid    (axi_wvalid),
        .axi_wready    (axi_wready),
        .axi_wdata     (axi_wdata),
        .axi_wstrb     (axi_wstrb),
        .axi_bvalid    (axi_bvalid),
        .axi_bready    (axi_bready),
        .axi_bresp     (axi_bresp),
        .axi_arvalid   (axi_arvalid),
        .axi_arready   (axi_arready),
        .axi_araddr    (axi_araddr),
        .axi_rvalid    (axi_rvalid),
        .axi_rready    (axi_rready),
        .axi_rdata     (axi_rdata),
        .axi_rresp     (axi_rresp),
        .write_address (write_address),
        .write_data    (write_data),
        .write_strobe  (write_strobe),
        .write_request (write_request),
        .write_error   (write_error),
        .write_applied (write_applied),
        .read_address  (read_address),
        .read_error    (read_error),
        .read_data     (read_data)
    );

    // pending write
    assign write_select = decode(write_address);
    assign write_error = (write_select == SELECT_ID) | (write_select == SELECT_STATUS) | (write_select == SELECT_NONE);

    // an apply ends on an axi_clk edge, at which the slave drops its request
    assign write_applied = wr_apply;
    assign wr_pending = write_request & ~axi_rst;

    // The rate tables' paths from the slave's write registers and into its read
    // data are timed over two core cycles, which holds only while every apply
    // ends on an axi_clk edge.
    assert property (@(posedge clk) disable iff (core_rst !== 1'b0) !(wr_apply && !axi_edge));

    // registers
    irkut_clock_gate register_gate (
        .clk         (clk),
        .enable      (core_rst | wr_apply),
        .test_enable (scan_en),
        .gated_clk   (register_clk)
    );

    always_ff @(posedge register_clk) begin
        if (core_rst) begin
            cfg_hint_bits <= 4'd0;
            cfg_dist_en <= 1'b0;
            cfg_lambda <= 24'd0;
            cfg_cur_hint <= 8'd0;
            cfg_ref_hint <= 56'd0;
        end else if (wr_apply) begin
            case (write_select)
                SELECT_CONTROL: begin
                    if (write_strobe[0])
                        cfg_hint_bits <= write_data[3] ? 4'd8 : write_data[3:0];
                    if (write_strobe[1])
                        cfg_dist_en <= write_data[8];
                end
                SELECT_LAMBDA: begin
                    for (int i = 0; i < 3; i++) begin
                        if (write_strobe[i])
                            cfg_lambda[8*i +: 8] <= write_data[8*i +: 8];
                    end
                end
                SELECT_CUR_HINT: begin
                    if (write_strobe[0])
                        cfg_cur_hint <= write_data[7:0];
                end
                SELECT_REF_HINT_0: begin
                    for (int i = 0; i < 4; i++) begin
                        if (write_strobe[i])
                            cfg_ref_hint[8*i +: 8] <= write_data[8*i +: 8];
                    end
                end
                SELECT_REF_HINT_1: begin
                    for (int i = 0; i < 3; i++) begin
                        if (write_strobe[i])
                            cfg_ref_hint[32 + 8*i +: 8] <= write_data[8*i +: 8];
                    end
                end
                default: ;
            endcase
        end
    end

    // rate tables
    assign tbl_we = wr_apply & (write_select == SELECT_TABLE);
    assign tbl_index = table_index(write_address[9:2]);
    assign tbl_wdata = write_data[11:0];
    assign tbl_wmask = write_strobe[1:0];

    // read mux
    assign read_select = decode(read_address);
    assign tbl_rindex = table_index(read_address[9:2]);

    always_comb begin
        read_data = 32'd0;
        read_error = 1'b0;
        case (read_select)
            SELECT_ID: read_data = IDENTITY;
            SELECT_STATUS: read_data = {28'd0, status};
            SELECT_CONTROL: read_data = {23'd0, cfg_dist_en, 4'd0, cfg_hint_bits};
            SELECT_LAMBDA: read_data = {8'd0, cfg_lambda};
            SELECT_CUR_HINT: read_data = {24'd0, cfg_cur_hint};
            SELECT_REF_HINT_0: read_data = cfg_ref_hint[31:0];
            SELECT_REF_HINT_1: read_data = {8'd0, cfg_ref_hint[55:32]};
            SELECT_TABLE: read_data = {20'd0, tbl_rdata};
            default: read_error = 1'b1;
        endcase
    end

endmodule
