// Ramp multiplier for one element: re = (I*C + Q*S + 512) >> 10 and
// im = (Q*C - I*S + 512) >> 10, C and S taken from the rotation index k.
// The sign of each coefficient is applied as the sample is registered, and
// each real product is then a few shifted copies of that signed sample, so
// the first stage selects the rows and reduces them to carry-save form and
// the second stage adds the two rows that are left.
module ulbf_ramp_multiplier (
    input  wire        clk,
    input  wire [3:0]  rotation,
    input  wire [31:0] element,
    output wire [33:0] product
);

    // Code {negate C, magnitude C, negate S, magnitude S} of rotation
    // k = 4q + u, magnitudes 0 = 0, 1 = 392, 2 = 724, 3 = 946, 4 = 1024.
    // C_u takes code 4 - u and S_u code u, each quarter turn swaps them,
    // C is negative for q = 1, 2 and S for q = 2, 3. We write this as logic
    // rather than a table, because yosys turns a constant case into a ROM
    // and pulls the rotation registers into it.
    function [7:0] coefficient;
        input [3:0] index;
        reg [2:0] up;
        reg [2:0] down;
        begin
            up = {1'b0, index[1:0]};
            down = 3'd4 - up;
            if (index[2])
                coefficient = {index[3] ^ index[2], up, index[3], down};
            else
                coefficient = {index[3] ^ index[2], down, index[3], up};
        end
    endfunction

    // The rotation index comes a cycle ahead of the element, so the signs
    // are ready when it arrives. {sign S, sign C} has one copy for re and
    // one for im, so each bit drives 16 sign flips, and the index itself has
    // two copies for the magnitudes and one for each correction table.
    wire [7:0]  early = coefficient(rotation);
    wire [3:0]  signs;
    wire [15:0] arrival_rotation;

    ulbf_replica #(.WIDTH(2), .COPIES(2)) sign_copies (
        .clk    (clk),
        .value  ({early[3], early[7]}),
        .copies (signs)
    );

    ulbf_replica #(.WIDTH(4), .COPIES(4)) rotation_copies (
        .clk    (clk),
        .value  (rotation),
        .copies (arrival_rotation)
    );

    // Signed samples, one per real product: re = I*C + Q*S, im = Q*C + I*(-S)
    reg [15:0] re_cosine_value;
    reg [15:0] re_sine_value;
    reg [15:0] im_cosine_value;
    reg [15:0] im_sine_value;

    always @(posedge clk) begin
        re_cosine_value <= element[15:0] ^ {16{signs[0]}};
        re_sine_value <= element[31:16] ^ {16{signs[1]}};
        im_cosine_value <= element[31:16] ^ {16{signs[2]}};
        im_sine_value <= element[15:0] ^ {16{!signs[3]}};
    end

    // One-hot magnitude of each real product, with one register copy of a
    // magnitude for every row it takes part in (1024 in one row, 946 in
    // four, 724 in five, 392 in three), so each copy drives one row, and a
    // second copy for the upper bits of every row of 724 and of the rows
    // of 946 and 392 past row 0
    wire [63:0]  values = {im_sine_value, im_cosine_value, re_sine_value, re_cosine_value};
    wire [539:0] part_rows;

    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : parts
            wire [7:0]  code = coefficient(arrival_rotation[4*(part/2) +: 4]);
            wire [2:0]  magnitude = (part % 2 == 0) ? code[6:4] : code[2:0];
            wire [22:0] select;

            ulbf_replica #(.WIDTH(1), .COPIES(1)) copies1024 (
                .clk    (clk),
                .value  (magnitude == 3'd4),
                .copies (select[3])
            );

            ulbf_replica #(.WIDTH(1), .COPIES(7)) copies946 (
                .clk    (clk),
                .value  (magnitude == 3'd3),
                .copies ({select[22:21], select[19], select[11], select[9], select[6], select[2]})
            );

            ulbf_replica #(.WIDTH(1), .COPIES(10)) copies724 (
                .clk    (clk),
                .value  (magnitude == 3'd2),
                .copies ({select[17:13], select[12], select[10], select[8], select[5], select[1]})
            );

            ulbf_replica #(.WIDTH(1), .COPIES(5)) copies392 (
                .clk    (clk),
                .value  (magnitude == 3'd1),
                .copies ({select[20], select[18], select[7], select[4], select[0]})
            );

            ulbf_ramp_terms terms (
                .value  (values[16*part +: 16]),
                .select (select),
                .rows   (part_rows[135*part +: 135])
            );
        end
    endgenerate

    wire [134:0] re_cosine_rows = part_rows[134:0];
    wire [134:0] re_sine_rows = part_rows[269:135];
    wire [134:0] im_cosine_rows = part_rows[404:270];
    wire [134:0] im_sine_rows = part_rows[539:405];

    // Correction rows plus the rounding half, a 16-entry table of k for re
    // and one for im, each from its own copy of k. We decode k to one-hot
    // through kept two-bit predecodes and pick the entry with AND-OR. Left to
    // synthesis as a function of four bits, the table loads each rotation bit
    // far over 23.
    wire [31:0] correction_select;

    genvar table_index;
    genvar quarter;
    genvar position;
    generate
        for (table_index = 0; table_index < 2; table_index = table_index + 1) begin : selects
            (* keep *) wire [3:0] low_select = 4'd1 << arrival_rotation[8 + 4*table_index +: 2];
            (* keep *) wire [3:0] high_select = 4'd1 << arrival_rotation[10 + 4*table_index +: 2];

            for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : quarters
                for (position = 0; position < 4; position = position + 1) begin : positions
                    assign correction_select[16*table_index + 4*quarter + position] = high_select[quarter] && low_select[position];
                end
            end
        end
    endgenerate

    wire [431:0] table_re;
    wire [431:0] table_im;

    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : entries
            wire [7:0]  code = coefficient(entry);
            wire [26:0] cosine_ones;
            wire [26:0] re_sine_ones;
            wire [26:0] im_sine_ones;

            ulbf_ramp_correction cosine_correction (
                .magnitude  (code[6:4]),
                .negate     (code[7]),
                .correction (cosine_ones)
            );

            ulbf_ramp_correction re_sine_correction (
                .magnitude  (code[2:0]),
                .negate     (code[3]),
                .correction (re_sine_ones)
            );

            ulbf_ramp_correction im_sine_correction (
                .magnitude  (code[2:0]),
                .negate     (!code[3]),
                .correction (im_sine_ones)
            );

            assign table_re[27*entry +: 27] = {27{correction_select[entry]}} & (27'd512 + cosine_ones + re_sine_ones);
            assign table_im[27*entry +: 27] = {27{correction_select[16 + entry]}} & (27'd512 + cosine_ones + im_sine_ones);
        end
    endgenerate

    // The correction rows are registered with the signed samples, so the
    // first stage only selects and reduces rows
    reg [26:0] re_picked;
    reg [26:0] im_picked;
    reg [26:0] re_correction;
    reg [26:0] im_correction;
    integer pick;

    always @* begin
        re_picked = 27'd0;
        im_picked = 27'd0;
        for (pick = 0; pick < 16; pick = pick + 1) begin
            re_picked = re_picked | table_re[27*pick +: 27];
            im_picked = im_picked | table_im[27*pick +: 27];
        end
    end

    always @(posedge clk) begin
        re_correction <= re_picked;
        im_correction <= im_picked;
    end

    // Carry-save reduction
    wire [26:0] re_sum;
    wire [26:0] re_carry;
    wire [26:0] im_sum;
    wire [26:0] im_carry;

    ulbf_ramp_tree re_tree (
        .cosine_rows (re_cosine_rows),
        .sine_rows   (re_sine_rows),
        .correction  (re_correction),
        .sum         (re_sum),
        .carry       (re_carry)
    );

    ulbf_ramp_tree im_tree (
        .cosine_rows (im_cosine_rows),
        .sine_rows   (im_sine_rows),
        .correction  (im_correction),
        .sum         (im_sum),
        .carry       (im_carry)
    );

    // Stage 1. Only bits 26 to 10 are kept, so the low ten bits are added
    // here and leave just their carry.
    wire [10:0] re_low = {1'b0, re_sum[9:0]} + {1'b0, re_carry[9:0]};
    wire [10:0] im_low = {1'b0, im_sum[9:0]} + {1'b0, im_carry[9:0]};
    reg  [16:0] re_sum_stage;
    reg  [16:0] re_carry_stage;
    reg         re_low_carry;
    reg  [16:0] im_sum_stage;
    reg  [16:0] im_carry_stage;
    reg         im_low_carry;

    always @(posedge clk) begin
        re_sum_stage <= re_sum[26:10];
        re_carry_stage <= re_carry[26:10];
        re_low_carry <= re_low[10];
        im_sum_stage <= im_sum[26:10];
        im_carry_stage <= im_carry[26:10];
        im_low_carry <= im_low[10];
    end

    // Stage 2, one adder each with the low carry below an extra lowest bit.
    // The product register is the row buffer after this module.
    wire [17:0] re_total = {re_sum_stage, 1'b1} + {re_carry_stage, re_low_carry};
    wire [17:0] im_total = {im_sum_stage, 1'b1} + {im_carry_stage, im_low_carry};

    assign product = {im_total[17:1], re_total[17:1]};

endmodule
