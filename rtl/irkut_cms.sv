module irkut_cms #(
    parameter int NUM_PIPES = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         aresetn,

    input  logic         pred_valid,
    output logic         pred_ready,
    input  logic [255:0] pred_data,
    input  logic [2:0]   pred_bank,
    input  logic [1:0]   pred_cand,
    input  logic [5:0]   pred_word,

    input  logic         src_valid,
    output logic         src_ready,
    input  logic [255:0] src_data,
    input  logic [5:0]   src_word,

    input  logic         cmd_valid,
    output logic         cmd_ready,
    input  logic [63:0]  cmd_data,

    output logic         res_valid,
    input  logic         res_ready,
    output logic [47:0]  res_data,

    input  logic         axi_awvalid,
    output logic         axi_awready,
    input  logic [11:0]  axi_awaddr,
    input  logic         axi_wvalid,
    output logic         axi_wready,
    input  logic [31:0]  axi_wdata,
    input  logic [3:0]   axi_wstrb,
    output logic         axi_bvalid,
    input  logic         axi_bready,
    output logic [1:0]   axi_bresp,
    input  logic         axi_arvalid,
    output logic         axi_arready,
    input  logic [11:0]  axi_araddr,
    output logic         axi_rvalid,
    input  logic         axi_rready,
    output logic [31:0]  axi_rdata,
    output logic [1:0]   axi_rresp,

    output logic         aclk_phase,

    input  logic         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [7:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [7:0]   scan_out
);

    logic                       axi_clk;
    logic                       core_rst;
    logic                       axi_rst;
    logic                       axi_edge;

    logic [3:0]                 cfg_hint_bits;
    logic                       cfg_dist_en;
    logic [23:0]                cfg_lambda;
    logic [7:0]                 cfg_cur_hint;
    logic [55:0]                cfg_ref_hint;
    logic                       tbl_we;
    logic [7:0]                 tbl_index;
    logic [11:0]                tbl_wdata;
    logic [1:0]                 tbl_wmask;
    logic [7:0]                 tbl_rindex;
    logic [11:0]                tbl_rdata;
    logic [3:0]                 status;
    logic                       wr_pending;
    logic                       wr_apply;
    logic [63:0]                pair_w0;
    logic [15:0]                pair_equal_dist;

    logic [6:0]                 pred_select;
    logic [6:0]                 pred_write;
    logic [7:0]                 pred_write_address;
    logic [255:0]               pred_write_data;
    logic                       pred_accepted;
    logic                       pred_departed;
    logic [1:0]                 pred_held;
    logic                       src_write;
    logic [5:0]                 src_write_address;
    logic [255:0]               src_write_data;
    logic                       src_accepted;
    logic                       src_departed;
    logic [1:0]                 src_held;

    logic                       head_valid;
    logic                       head_loaded;
    logic [63:0]                head_command;
    logic                       pop;
    logic                       last_read;
    logic [1:0]                 last_read_slot;
    logic [11:0]                issued_count;
    logic [11:0]                done_count;

    logic [6:0]                 read_banks;
    logic [13:0]                read_prediction;
    logic [1:0]                 read_slot;
    logic [3:0]                 read_group;
    logic                       source_read;
    logic [6:0][255:0]          bank_data;
    logic [255:0]               source_word;

    logic                       xbar_valid;
    logic [6:0]                 select_p0;
    logic [6:0]                 select_p1;
    logic [255:0]               op_p0;
    logic [255:0]               op_p1;
    logic                       op_valid;
    logic [3:0]                 op_pair;
    logic                       op_side;
    logic [2:0]                 op_mode;
    logic [3:0]                 op_group;
    logic                       op_weighting;
    logic [3:0]                 op_w0;
    logic                       op_dist_en;
    logic                       op_block_end;

    logic                       blk_start;
    logic [63:0]                blk_cmd;
    logic                       blk_dist_en;
    logic                       couple_start;
    logic [2:0]                 couple_id;
    logic                       scoring;

    logic                       cand_valid;
    logic [3:0]                 cand_pair;
    logic [2:0]                 cand_mode;
    logic                       cand_side;
    logic                       cand_weighting;
    logic                       cand_dist_en;
    logic                       cand_block_end;
    logic [NUM_PIPES-1:0][21:0] cand_satd;
    logic                       product_advance;
    logic [1:0][35:0]           mode_product;
    logic [3:0][38:0]           refwt_product;
    logic                       res_push;
    logic [47:0]                res_push_data;
    logic [1:0]                 result_count;

    // scan chains are stitched after synthesis
    assign scan_out = 8'd0;

    // clocks and resets
    irkut_clkgen clkgen (
        .clk        (clk),
        .rst_n      (rst_n),
        .aresetn    (aresetn),
        .scan_en    (scan_en),
        .axi_clk    (axi_clk),
        .core_rst   (core_rst),
        .axi_rst    (axi_rst),
        .axi_edge   (axi_edge),
        .aclk_phase (aclk_phase)
    );

    // configuration
    irkut_config config_registers (
        .clk           (clk),
        .axi_clk       (axi_clk),
        .core_rst      (core_rst),
        .scan_en       (scan_en),
        .axi_rst       (axi_rst),
        .axi_edge      (axi_edge),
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
        .cfg_hint_bits (cfg_hint_bits),
        .cfg_dist_en   (cfg_dist_en),
        .cfg_lambda    (cfg_lambda),
        .cfg_cur_hint  (cfg_cur_hint),
        .cfg_ref_hint  (cfg_ref_hint),
        .tbl_we        (tbl_we),
        .tbl_index     (tbl_index),
        .tbl_wdata     (tbl_wdata),
        .tbl_wmask     (tbl_wmask),
        .tbl_rindex    (tbl_rindex),
        .tbl_rdata     (tbl_rdata),
        .status        (status),
        .wr_pending    (wr_pending),
        .wr_apply      (wr_apply)
    );

    assign status = {result_count, head_valid, scoring};

    irkut_weights weights (
        .clk             (clk),
        .cfg_hint_bits   (cfg_hint_bits),
        .cfg_cur_hint    (cfg_cur_hint),
        .cfg_ref_hint    (cfg_ref_hint),
        .pair_w0         (pair_w0),
        .pair_equal_dist (pair_equal_dist)
    );

    // prediction load path, a bank of 7 is accepted and dropped
    assign pred_select = (pred_bank == 3'd7) ? 7'd0 : 7'(1 << pred_bank);

    irkut_load_path #(
        .BANKS        (7),
        .ADDRESS_BITS (8)
    ) prediction_path (
        .clk           (clk),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .load_valid    (pred_valid),
        .load_ready    (pred_ready),
        .load_select   (pred_select),
        .load_address  ({pred_word[5:4], pred_cand, pred_word[3:0]}),
        .load_data     (pred_data),
        .issued_count  (issued_count),
        .done_count    (done_count),
        .bank_busy     (read_banks),
        .write         (pred_write),
        .write_address (pred_write_address),
        .write_data    (pred_write_data),
        .accepted      (pred_accepted),
        .departed      (pred_departed),
        .words_held    (pred_held)
    );

    // source load path
    irkut_load_path #(
        .BANKS        (1),
        .ADDRESS_BITS (6)
    ) source_path (
        .clk           (clk),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .load_valid    (src_valid),
        .load_ready    (src_ready),
        .load_select   (1'b1),
        .load_address  (src_word),
        .load_data     (src_data),
        .issued_count  (issued_count),
        .done_count    (done_count),
        .bank_busy     (source_read),
        .write         (src_write),
        .write_address (src_write_address),
        .write_data    (src_write_data),
        .accepted      (src_accepted),
        .departed      (src_departed),
        .words_held    (src_held)
    );

    // commands and slot state
    irkut_command_queue command_queue (
        .clk            (clk),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .cmd_valid      (cmd_valid),
        .cmd_ready      (cmd_ready),
        .cmd_data       (cmd_data),
        .pred_accepted  (pred_accepted),
        .pred_departed  (pred_departed),
        .pred_held      (pred_held),
        .src_accepted   (src_accepted),
        .src_departed   (src_departed),
        .src_held       (src_held),
        .pop            (pop),
        .last_read      (last_read),
        .last_read_slot (last_read_slot),
        .head_valid     (head_valid),
        .head_loaded    (head_loaded),
        .head_command   (head_command),
        .issued_count   (issued_count),
        .done_count     (done_count)
    );

    // sequencer
    irkut_sequencer #(
        .NUM_PIPES (NUM_PIPES)
    ) sequencer (
        .clk             (clk),
        .rst             (core_rst),
        .scan_en         (scan_en),
        .head_loaded     (head_loaded),
        .head_command    (head_command),
        .pop             (pop),
        .last_read       (last_read),
        .last_read_slot  (last_read_slot),
        .result_count    (result_count),
        .res_push        (res_push),
        .scoring         (scoring),
        .axi_edge        (axi_edge),
        .wr_pending      (wr_pending),
        .wr_apply        (wr_apply),
        .cfg_hint_bits   (cfg_hint_bits),
        .cfg_dist_en     (cfg_dist_en),
        .pair_w0         (pair_w0),
        .read_banks      (read_banks),
        .read_prediction (read_prediction),
        .read_slot       (read_slot),
        .read_group      (read_group),
        .source_read     (source_read),
        .xbar_valid      (xbar_valid),
        .select_p0       (select_p0),
        .select_p1       (select_p1),
        .op_valid        (op_valid),
        .op_pair         (op_pair),
        .op_side         (op_side),
        .op_mode         (op_mode),
        .op_group        (op_group),
        .op_weighting    (op_weighting),
        .op_w0           (op_w0),
        .op_dist_en      (op_dist_en),
        .op_block_end    (op_block_end),
        .blk_start       (blk_start),
        .blk_cmd         (blk_cmd),
        .blk_dist_en     (blk_dist_en),
        .couple_start    (couple_start),
        .couple_id       (couple_id)
    );

    // prediction banks
    for (genvar b = 0; b < 7; b++) begin : prediction_bank
        irkut_bank #(
            .ADDRESS_BITS (8)
        ) bank (
            .clk           (clk),
            .rst           (core_rst),
            .scan_en       (scan_en),
            .read          (read_banks[b]),
            .read_address  ({read_slot, read_prediction[2*b +: 2], read_group}),
            .write         (pred_write[b]),
            .write_address (pred_write_address),
            .write_data    (pred_write_data),
            .read_data     (bank_data[b])
        );
    end

    // source bank
    irkut_bank #(
        .ADDRESS_BITS (6)
    ) source_bank (
        .clk           (clk),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .read          (source_read),
        .read_address  ({read_slot, read_group}),
        .write         (src_write),
        .write_address (src_write_address),
        .write_data    (src_write_data),
        .read_data     (source_word)
    );

    // crossbar and shared operand registers
    irkut_crossbar crossbar (
        .clk        (clk),
        .rst        (core_rst),
        .scan_en    (scan_en),
        .job_valid  (xbar_valid),
        .select_p0  (select_p0),
        .select_p1  (select_p1),
        .bank_data  (bank_data),
        .operand_p0 (op_p0),
        .operand_p1 (op_p1)
    );

    // scoring
    irkut_lane #(
        .NUM_PIPES (NUM_PIPES)
    ) lane (
        .clk            (clk),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .op_valid       (op_valid),
        .op_pair        (op_pair),
        .op_side        (op_side),
        .op_mode        (op_mode),
        .op_group       (op_group),
        .op_weighting   (op_weighting),
        .op_w0          (op_w0),
        .op_dist_en     (op_dist_en),
        .op_block_end   (op_block_end),
        .op_p0          (op_p0),
        .op_p1          (op_p1),
        .src_word       (source_word),
        .cand_valid     (cand_valid),
        .cand_pair      (cand_pair),
        .cand_mode      (cand_mode),
        .cand_side      (cand_side),
        .cand_weighting (cand_weighting),
        .cand_dist_en   (cand_dist_en),
        .cand_block_end (cand_block_end),
        .cand_satd      (cand_satd)
    );

    irkut_rate rate (
        .clk             (clk),
        .rst             (core_rst),
        .scan_en         (scan_en),
        .blk_start       (blk_start),
        .blk_cmd         (blk_cmd),
        .blk_dist_en     (blk_dist_en),
        .couple_start    (couple_start),
        .couple_id       (couple_id),
        .cfg_lambda      (cfg_lambda),
        .pair_equal_dist (pair_equal_dist),
        .tbl_we          (tbl_we),
        .tbl_index       (tbl_index),
        .tbl_wdata       (tbl_wdata),
        .tbl_wmask       (tbl_wmask),
        .tbl_rindex      (tbl_rindex),
        .tbl_rdata       (tbl_rdata),
        .product_advance (product_advance),
        .mode_product    (mode_product),
        .refwt_product   (refwt_product)
    );

    irkut_select #(
        .NUM_PIPES (NUM_PIPES)
    ) select (
        .clk             (clk),
        .rst             (core_rst),
        .scan_en         (scan_en),
        .cand_valid      (cand_valid),
        .cand_pair       (cand_pair),
        .cand_mode       (cand_mode),
        .cand_side       (cand_side),
        .cand_weighting  (cand_weighting),
        .cand_dist_en    (cand_dist_en),
        .cand_block_end  (cand_block_end),
        .cand_satd       (cand_satd),
        .mode_product    (mode_product),
        .refwt_product   (refwt_product),
        .product_advance (product_advance),
        .res_push        (res_push),
        .res_data        (res_push_data)
    );

    // results
    irkut_result_queue result_queue (
        .clk       (clk),
        .rst       (core_rst),
        .scan_en   (scan_en),
        .push      (res_push),
        .push_data (res_push_data),
        .res_valid (res_valid),
        .res_ready (res_ready),
        .res_data  (res_data),
        .count     (result_count)
    );

endmodule
