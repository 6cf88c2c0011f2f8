// Four-point DFT of one row over the columns n, W4 = -j, exact
module ulbf_row_dft (
    input  wire [135:0] row,
    input  wire [135:0] row_copy,
    output wire [151:0] beams
);

    // Columns, I low and Q high, 17 bits each. Beams 0 and 2 take them from
    // the row and beams 1 and 3 from its copy, so each register copy feeds
    // four of the eight sums.
    wire [16:0] i0 = row[16:0];
    wire [16:0] q0 = row[33:17];
    wire [16:0] i1 = row[50:34];
    wire [16:0] q1 = row[67:51];
    wire [16:0] i2 = row[84:68];
    wire [16:0] q2 = row[101:85];
    wire [16:0] i3 = row[118:102];
    wire [16:0] q3 = row[135:119];
    wire [16:0] copy_i0 = row_copy[16:0];
    wire [16:0] copy_q0 = row_copy[33:17];
    wire [16:0] copy_i1 = row_copy[50:34];
    wire [16:0] copy_q1 = row_copy[67:51];
    wire [16:0] copy_i2 = row_copy[84:68];
    wire [16:0] copy_q2 = row_copy[101:85];
    wire [16:0] copy_i3 = row_copy[118:102];
    wire [16:0] copy_q3 = row_copy[135:119];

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

    ulbf_four_sum sum0_i (.a(i0), .b(i1), .c(i2), .d(i3), .sum(beam0_i));
    ulbf_four_sum sum0_q (.a(q0), .b(q1), .c(q2), .d(q3), .sum(beam0_q));
    ulbf_four_sum #(.NEGATE_B(1), .NEGATE_D(1)) sum2_i (.a(i0), .b(i1), .c(i2), .d(i3), .sum(beam2_i));
    ulbf_four_sum #(.NEGATE_B(1), .NEGATE_D(1)) sum2_q (.a(q0), .b(q1), .c(q2), .d(q3), .sum(beam2_q));
    ulbf_four_sum #(.NEGATE_C(1), .NEGATE_D(1)) sum1_i (.a(copy_i0), .b(copy_q1), .c(copy_i2), .d(copy_q3), .sum(beam1_i));
    ulbf_four_sum #(.NEGATE_B(1), .NEGATE_C(1)) sum1_q (.a(copy_q0), .b(copy_i1), .c(copy_q2), .d(copy_i3), .sum(beam1_q));
    ulbf_four_sum #(.NEGATE_B(1), .NEGATE_C(1)) sum3_i (.a(copy_i0), .b(copy_q1), .c(copy_i2), .d(copy_q3), .sum(beam3_i));
    ulbf_four_sum #(.NEGATE_C(1), .NEGATE_D(1)) sum3_q (.a(copy_q0), .b(copy_i1), .c(copy_q2), .d(copy_i3), .sum(beam3_q));

    assign beams = {beam3_q, beam3_i, beam2_q, beam2_i, beam1_q, beam1_i, beam0_q, beam0_i};

endmodule
