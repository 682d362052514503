module irkut_result_queue (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        push,
    input  logic [47:0] push_data,
    output logic        res_valid,
    input  logic        res_ready,
    output logic [47:0] res_data,
    output logic [1:0]  count
);

    logic [1:0]  valid;
    logic [1:0]  valid_next;
    logic        write_pointer;
    logic [5:0]  read_pointer;
    logic        pop;
    logic [1:0]  load;
    logic [1:0]  taken;
    logic [47:0] first_data;
    logic [47:0] second_data;
    logic        first_clk;
    logic        second_clk;

    // pointers and valid bits
    // res_ready reaches only the read pointer and the valid bits, and the
    // entries load on a push alone. The read pointer is kept in six equal
    // copies, one for each byte of res_data, so that each drives eight
    // multiplexers near their pins without a buffer tree on the output path.
    // The head entry is valid whenever any entry is, so res_valid needs no pointer.
    assign res_valid = (valid[0] | valid[1]) & ~rst;
    assign pop = res_valid & res_ready;

    assign load[0] = push & ~write_pointer;
    assign load[1] = push & write_pointer;
    assign taken[0] = pop & ~read_pointer[0];
    assign taken[1] = pop & read_pointer[0];
    assign valid_next = (valid & ~taken) | load;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid <= 2'b00;
            write_pointer <= 1'b0;
            read_pointer <= 6'b000000;
        end else begin
            valid <= valid_next;
            write_pointer <= write_pointer ^ push;
            read_pointer <= read_pointer ^ {6{pop}};
        end
    end

    assign count = {valid[1] & valid[0], valid[1] ^ valid[0]};

    // The sequencer's credit lets a push meet a full queue only in a cycle with
    // a pop, which then frees the entry that the push fills.
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push && (valid == 2'b11) && !pop));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) (read_pointer == 6'b000000) || (read_pointer == 6'b111111));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) (valid == 2'b00) || valid[read_pointer[0]]);

    // result words
    irkut_clock_gate first_gate (
        .clk         (clk),
        .enable      (load[0]),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    irkut_clock_gate second_gate (
        .clk         (clk),
        .enable      (load[1]),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
    );

    always_ff @(posedge first_clk) begin
        first_data <= push_data;
    end

    always_ff @(posedge second_clk) begin
        second_data <= push_data;
    end

    always_comb begin
        for (int bit_index = 0; bit_index < 48; bit_index++) begin
            res_data[bit_index] = read_pointer[bit_index / 8] ? second_data[bit_index] : first_data[bit_index];
        end
    end

endmodule
