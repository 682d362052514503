module irkut_sequencer #(
    parameter int NUM_PIPES = 2
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        head_loaded,
    input  logic [63:0] head_command,
    output logic        pop,
    output logic        last_read,
    output logic [1:0]  last_read_slot,
    input  logic [1:0]  result_count,
    input  logic        res_push,
    output logic        scoring,
    input  logic        axi_edge,
    input  logic        wr_pending,
    output logic        wr_apply,
    input  logic [3:0]  cfg_hint_bits,
    input  logic        cfg_dist_en,
    input  logic [63:0] pair_w0,
    output logic [6:0]  read_banks,
    output logic [13:0] read_prediction,
    output logic [1:0]  read_slot,
    output logic [3:0]  read_group,
    output logic        source_read,
    output logic        xbar_valid,
    output logic [6:0]  select_p0,
    output logic [6:0]  select_p1,
    output logic        op_valid,
    output logic [3:0]  op_pair,
    output logic        op_side,
    output logic [2:0]  op_mode,
    output logic [3:0]  op_group,
    output logic        op_weighting,
    output logic [3:0]  op_w0,
    output logic        op_dist_en,
    output logic        op_block_end,
    output logic        blk_start,
    output logic [63:0] blk_cmd,
    output logic        blk_dist_en,
    output logic        couple_start,
    output logic [2:0]  couple_id
);

    // one job a cycle: couple, group, mode, weighting with one pipe, side
    localparam int WALK_BITS = (NUM_PIPES == 1) ? 12 : 11;
    localparam int JOB_BITS = 19;

    logic                 start;
    logic                 credit;
    logic                 settled;
    logic [2:0]           settle;
    logic [1:0]           in_flight;
    logic                 block_clk;
    logic                 job_clk;
    logic                 pipeline_active;

    logic                 walk_valid;
    logic [WALK_BITS-1:0] walk;
    logic                 walk_last;
    logic [2:0]           walk_couple;
    logic [3:0]           walk_group;
    logic [2:0]           walk_mode;
    logic                 walk_weighting;
    logic                 walk_side;
    logic [3:0]           walk_pair;
    logic [6:0]           walk_first;
    logic [6:0]           walk_second;
    logic [1:0]           walk_p0_prediction;
    logic [1:0]           walk_p1_prediction;

    logic                 decode_valid;
    logic [6:0]           decode_first;
    logic [6:0]           decode_second;
    logic [3:0]           decode_pair;
    logic                 decode_side;
    logic [2:0]           decode_mode;
    logic                 decode_weighting;
    logic                 decode_dist_en;
    logic                 decode_block_first;
    logic                 decode_block_last;
    logic                 decode_couple_first;
    logic [2:0]           decode_couple;

    logic                 issue_valid;
    logic [6:0]           issue_first;
    logic [6:0]           issue_second;
    logic [JOB_BITS-1:0]  issue_job;
    logic                 cross_valid;
    logic [JOB_BITS-1:0]  cross_job;
    logic                 select_valid;
    logic [JOB_BITS-1:0]  select_job;
    logic [JOB_BITS-1:0]  operand_job;

    // walk fields
    assign walk_couple = walk[WALK_BITS-1 -: 3];
    assign walk_group = walk[WALK_BITS-4 -: 4];
    assign walk_mode = walk[WALK_BITS-8 -: 3];
    assign walk_weighting = (NUM_PIPES == 1) ? walk[1] : 1'b0;
    assign walk_side = walk[0];
    assign walk_last = &walk;

    // block start
    assign credit = ({1'b0, result_count} + {1'b0, in_flight}) < 3'd2;
    assign settled = settle == 3'd0;
    assign start = (~walk_valid | walk_last) & head_loaded & credit & ~wr_pending & settled;
    assign pop = start;

    // configuration writes land between blocks, once no job still reads the weights,
    // and only at an axi_clk edge, which gives the rate tables' paths to and from
    // the AXI slave two core cycles
    assign wr_apply = wr_pending & axi_edge & ~walk_valid & ~decode_valid & ~rst;

    always_ff @(posedge clk) begin
        if (rst) begin
            walk_valid <= 1'b0;
            walk <= '0;
            in_flight <= 2'd0;
            settle <= 3'd0;
        end else begin
            walk_valid <= start | (walk_valid & ~walk_last);
            walk <= start ? '0 : walk + {{(WALK_BITS-1){1'b0}}, walk_valid};
            in_flight <= in_flight + {1'b0, start} - {1'b0, res_push};
            if (wr_apply) begin
                settle <= 3'd4;
            end else if (!settled) begin
                settle <= settle - 3'd1;
            end
        end
    end

    assign scoring = in_flight != 2'd0;

    // block registers
    irkut_clock_gate block_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (block_clk)
    );

    always_ff @(posedge block_clk) begin
        blk_cmd <= head_command;
        blk_dist_en <= cfg_dist_en & (cfg_hint_bits != 4'd0);
    end

    // pair, banks and predictions
    assign walk_pair = couple_pair(walk_couple, walk_side);
    assign walk_first = first_bank(walk_pair);
    assign walk_second = second_bank(walk_pair);
    assign walk_p0_prediction = p0_prediction(walk_mode);
    assign walk_p1_prediction = p1_prediction(walk_mode);

    assign pipeline_active = walk_valid | decode_valid | issue_valid | cross_valid | select_valid;

    irkut_clock_gate job_gate (
        .clk         (clk),
        .enable      (pipeline_active),
        .test_enable (scan_en),
        .gated_clk   (job_clk)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            decode_valid <= 1'b0;
            read_banks <= 7'd0;
            source_read <= 1'b0;
        end else begin
            decode_valid <= walk_valid;
            read_banks <= {7{walk_valid}} & (walk_first | walk_second);
            source_read <= walk_valid & (walk[WALK_BITS-8:0] == 4);
        end
    end

    always_ff @(posedge job_clk) begin
        for (int b = 0; b < 7; b++) begin
            read_prediction[2*b +: 2] <= walk_first[b] ? walk_p0_prediction : walk_p1_prediction;
        end
        read_slot <= blk_cmd[1:0];
        read_group <= walk_group;
        decode_first <= walk_first;
        decode_second <= walk_second;
        decode_pair <= walk_pair;
        decode_side <= walk_side;
        decode_mode <= walk_mode;
        decode_weighting <= walk_weighting;
        decode_dist_en <= blk_dist_en;
        decode_block_first <= walk == '0;
        decode_block_last <= walk_last;
        decode_couple_first <= walk[WALK_BITS-4:0] == '0;
        decode_couple <= walk_couple;
    end

    // issue, the address is in the bank channels
    always_ff @(posedge clk) begin
        if (rst) begin
            issue_valid <= 1'b0;
            cross_valid <= 1'b0;
            select_valid <= 1'b0;
            op_valid <= 1'b0;
            blk_start <= 1'b0;
            couple_start <= 1'b0;
            last_read <= 1'b0;
        end else begin
            issue_valid <= decode_valid;
            cross_valid <= issue_valid;
            select_valid <= cross_valid;
            op_valid <= select_valid;
            blk_start <= decode_valid & decode_block_first;
            couple_start <= decode_valid & decode_couple_first;
            last_read <= decode_valid & decode_block_last;
        end
    end

    always_ff @(posedge job_clk) begin
        last_read_slot <= read_slot;
        couple_id <= decode_couple;
        issue_first <= decode_first;
        issue_second <= decode_second;
        issue_job <= {decode_pair, decode_side, decode_mode, read_group, decode_weighting,
                      pair_w0[4*decode_pair +: 4], decode_dist_en, decode_block_last};
        select_p0 <= issue_first;
        select_p1 <= issue_second;
        cross_job <= issue_job;
        select_job <= cross_job;
        operand_job <= select_job;
    end

    // crossbar takes its selects at the end of the read cycle
    assign xbar_valid = cross_valid;

    assign {op_pair, op_side, op_mode, op_group, op_weighting, op_w0, op_dist_en, op_block_end} = operand_job;

    function automatic logic [3:0] couple_pair(input logic [2:0] couple, input logic side);
        case ({couple, side})
            4'd0:  return 4'd0;
            4'd1:  return 4'd10;
            4'd2:  return 4'd1;
            4'd3:  return 4'd11;
            4'd4:  return 4'd2;
            4'd5:  return 4'd6;
            4'd6:  return 4'd12;
            4'd7:  return 4'd15;
            4'd8:  return 4'd13;
            4'd9:  return 4'd5;
            4'd10: return 4'd14;
            4'd11: return 4'd3;
            4'd12: return 4'd4;
            4'd13: return 4'd8;
            4'd14: return 4'd7;
            default: return 4'd9;
        endcase
    endfunction

    function automatic logic [6:0] first_bank(input logic [3:0] pair);
        case (pair)
            4'd0, 4'd1, 4'd2:    return 7'b0000001;
            4'd3, 4'd4, 4'd5:    return 7'b0000010;
            4'd6, 4'd7, 4'd8:    return 7'b0000100;
            4'd9, 4'd10, 4'd11:  return 7'b0001000;
            4'd12, 4'd13, 4'd14: return 7'b0000001;
            default:             return 7'b0010000;
        endcase
    endfunction

    function automatic logic [6:0] second_bank(input logic [3:0] pair);
        case (pair)
            4'd0, 4'd3, 4'd6, 4'd9:  return 7'b0010000;
            4'd1, 4'd4, 4'd7, 4'd10: return 7'b0100000;
            4'd12:                   return 7'b0000010;
            4'd13:                   return 7'b0000100;
            4'd14:                   return 7'b0001000;
            default:                 return 7'b1000000;
        endcase
    endfunction

    // predictions: 0 nearest, 1 near, 2 new, 3 global
    function automatic logic [1:0] p0_prediction(input logic [2:0] mode);
        case (mode)
            3'd0, 3'd2: return 2'd0;
            3'd1, 3'd4: return 2'd1;
            3'd6:       return 2'd3;
            default:    return 2'd2;
        endcase
    endfunction

    function automatic logic [1:0] p1_prediction(input logic [2:0] mode);
        case (mode)
            3'd0, 3'd3: return 2'd0;
            3'd1, 3'd5: return 2'd1;
            3'd6:       return 2'd3;
            default:    return 2'd2;
        endcase
    endfunction

endmodule
