// Four-point DFT of one row over the columns n, W4 = -j, exact
module ulbf_row_dft (
    input  wire [543:0] rows,
    output wire [151:0] beams
);

    // Four register copies of the row, copy k for beam k, so that each bit
    // feeds one of the eight sums. Column n of a row is I in bits 34n to
    // 34n+16 and Q above it, 17 bits each.
    function [16:0] i_of;
        input [135:0] row;
        input integer n;
        i_of = row[34*n +: 17];
    endfunction

    function [16:0] q_of;
        input [135:0] row;
        input integer n;
        q_of = row[34*n + 17 +: 17];
    endfunction

    wire [135:0] row0 = rows[135:0];
    wire [135:0] row1 = rows[271:136];
    wire [135:0] row2 = rows[407:272];
    wire [135:0] row3 = rows[543:408];

    // Each output is one signed sum of four columns, in carry-save form with
    // a single adder, rather than two butterflies of adders in series:
    // Y0 = y0 + y1 + y2 + y3, Y2 = y0 - y1 + y2 - y3,
    // Y1 = (y0 - y2) - j (y1 - y3), Y3 = (y0 - y2) + j (y1 - y3)
    wire [18:0] beam0_i;
    wire [18:0] beam0_q;
    wire [18:0] beam1_i;
    wire [18:0] beam1_q;
    wire [18:0] beam2_i;
    wire [18:0] beam2_q;
    wire [18:0] beam3_i;
    wire [18:0] beam3_q;

    ulbf_four_sum sum0_i (.a(i_of(row0, 0)), .b(i_of(row0, 1)), .c(i_of(row0, 2)), .d(i_of(row0, 3)), .sum(beam0_i));
    ulbf_four_sum sum0_q (.a(q_of(row0, 0)), .b(q_of(row0, 1)), .c(q_of(row0, 2)), .d(q_of(row0, 3)), .sum(beam0_q));
    ulbf_four_sum #(.NEGATE_B(1), .NEGATE_D(1)) sum2_i (.a(i_of(row2, 0)), .b(i_of(row2, 1)), .c(i_of(row2, 2)), .d(i_of(row2, 3)), .sum(beam2_i));
    ulbf_four_sum #(.NEGATE_B(1), .NEGATE_D(1)) sum2_q (.a(q_of(row2, 0)), .b(q_of(row2, 1)), .c(q_of(row2, 2)), .d(q_of(row2, 3)), .sum(beam2_q));
    ulbf_four_sum #(.NEGATE_C(1), .NEGATE_D(1)) sum1_i (.a(i_of(row1, 0)), .b(q_of(row1, 1)), .c(i_of(row1, 2)), .d(q_of(row1, 3)), .sum(beam1_i));
    ulbf_four_sum #(.NEGATE_B(1), .NEGATE_C(1)) sum1_q (.a(q_of(row1, 0)), .b(i_of(row1, 1)), .c(q_of(row1, 2)), .d(i_of(row1, 3)), .sum(beam1_q));
    ulbf_four_sum #(.NEGATE_B(1), .NEGATE_C(1)) sum3_i (.a(i_of(row3, 0)), .b(q_of(row3, 1)), .c(i_of(row3, 2)), .d(q_of(row3, 3)), .sum(beam3_i));
    ulbf_four_sum #(.NEGATE_C(1), .NEGATE_D(1)) sum3_q (.a(q_of(row3, 0)), .b(i_of(row3, 1)), .c(q_of(row3, 2)), .d(i_of(row3, 3)), .sum(beam3_q));

    assign beams = {beam3_q, beam3_i, beam2_q, beam2_i, beam1_q, beam1_i, beam0_q, beam0_i};

endmodule
