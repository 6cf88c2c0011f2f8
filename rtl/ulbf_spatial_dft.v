// Spatial DFT: a four-point DFT of each row over the columns, then sixteen
// complex accumulators that add the rows up with the twiddle W4^(m*kx). An
// accumulator starts over at row m = 0 and hands its sum to the holding
// register at row m = 3. With two rows a cycle (ROWS = 2) the even and the
// odd row of a cycle can belong to two RE-passes, and the two holding
// registers take turns.
module ulbf_spatial_dft #(
    parameter ROWS = 1
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 scan_en,
    input  wire [544*ROWS-1:0]  rows,
    input  wire [16*ROWS-1:0]   row_valid,
    input  wire [32*ROWS-1:0]   row_index,
    output wire [672*ROWS-1:0]  holding
);

    // Control word of one accumulator half (I or Q)
    localparam CONTROL = (ROWS == 1) ? 3 : 7;

    // Reset copies, one per row of four cells and one for the controls
    wire [4:0] local_reset;

    ulbf_replica #(.WIDTH(1), .COPIES(5)) reset_copies (
        .clk    (clk),
        .value  (reset),
        .copies (local_reset)
    );

    // Row DFTs, registered in two copies, one for the accumulator columns
    // kx = 0, 1 and one for kx = 2, 3. Each value feeds both halves of four
    // accumulators, and its lowest bit also meets both negation carries.
    wire [304*ROWS-1:0] beams;

    genvar slot;
    generate
        for (slot = 0; slot < ROWS; slot = slot + 1) begin : row_transforms
            wire [151:0] row_beams;

            ulbf_row_dft row_dft (
                .rows  (rows[544*slot +: 544]),
                .beams (row_beams)
            );

            ulbf_replica #(.WIDTH(152), .COPIES(2)) beam_copies (
                .clk    (clk),
                .value  (row_beams),
                .copies (beams[304*slot +: 304])
            );
        end
    endgenerate

    // Accumulator controls, decoded a cycle ahead
    reg [4*CONTROL*4-1:0] control;
    reg                   accumulate;
    reg [ROWS-1:0]        hold;
    reg                   hold_turn;

    integer tags;
    integer kx;
    integer part;
    reg [ROWS-1:0]   valid;
    reg [2*ROWS-1:0] index;
    reg [1:0]        twist;
    reg [1:0]        even_twist;
    reg [1:0]        odd_twist;
    reg              first_row;
    reg              pair_split;
    reg              even_taken;
    reg              finish;

    // Each half (I or Q) of each pair of accumulators ky = 0, 1 or 2, 3 in
    // each column kx decodes from its own copy of the row tags
    always @* begin
        control = {4*CONTROL*4{1'b0}};
        finish = 1'b0;
        for (tags = 0; tags < 16; tags = tags + 1) begin
            kx = tags / 4;
            part = (tags / 2) % 2;
            valid = row_valid[ROWS*tags +: ROWS];
            index = row_index[2*ROWS*tags +: 2*ROWS];
            twist = 2'd0;
            even_twist = 2'd0;
            odd_twist = 2'd0;
            first_row = 1'b0;
            pair_split = 1'b0;
            even_taken = 1'b0;
            if (ROWS == 1) begin
                // {swap I and Q, negate, clear}, the twiddle of row m is (-j)^(m*kx)
                first_row = (index[1:0] == 2'd0);
                twist = index[1:0] * kx;
                control[CONTROL*tags +: CONTROL] = {twist[0], (part == 0) ? twist[1] : twist[0] ^ twist[1], first_row};
                if (tags == 0)
                    finish = valid[0] && (index[1:0] == 2'd3);
            end else begin
                // Slot 0 holds the even row (m = 0 or 2) and slot 1 the
                // odd row (m = 1 or 3). When an m = 3 row meets an m = 0
                // row, the odd row ends one RE-pass and the even row
                // starts the next.
                pair_split = valid[0] && (index[1] == 1'b0) && valid[ROWS-1] && (index[2*ROWS-1] == 1'b1);
                even_taken = valid[0] && !pair_split;
                first_row = even_taken && (index[1] == 1'b0);
                even_twist = {index[1], 1'b0} * kx;
                odd_twist = {index[2*ROWS-1], 1'b1} * kx;
                // {even negate, even used, odd swap, odd negate, odd used, clear, restart from the even row}
                control[CONTROL*tags +: CONTROL] = {even_twist[1], even_taken, odd_twist[0], (part == 0) ? odd_twist[1] : odd_twist[0] ^ odd_twist[1], valid[ROWS-1], first_row, pair_split};
                if (tags == 0)
                    finish = valid[ROWS-1] && (index[2*ROWS-1] == 1'b1);
            end
        end
    end

    // Five copies of the controls per accumulator half, each for four or five
    // of its 21 bits. The I and Q words share bits, so they are copied
    // apart, or synthesis would merge the equal bits.
    localparam PARTS = 5;

    wire [2*PARTS*CONTROL*16-1:0] cell_control;

    genvar column;
    genvar side;
    genvar pair;
    generate
        for (column = 0; column < 4; column = column + 1) begin : control_copies
            for (side = 0; side < 2; side = side + 1) begin : sides
                for (pair = 0; pair < 2; pair = pair + 1) begin : pairs
                    wire [2*PARTS*CONTROL-1:0] copies;

                    ulbf_replica #(.WIDTH(CONTROL), .COPIES(2*PARTS)) side_copies (
                        .clk    (clk),
                        .value  (control[CONTROL*(4*column + 2*side + pair) +: CONTROL]),
                        .copies (copies)
                    );

                    genvar ky;
                    for (ky = 2*pair; ky < 2*pair + 2; ky = ky + 1) begin : targets
                        assign cell_control[2*PARTS*CONTROL*(4*column + ky) + PARTS*CONTROL*side +: PARTS*CONTROL] = copies[PARTS*CONTROL*(ky - 2*pair) +: PARTS*CONTROL];
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (local_reset[4]) begin
            accumulate <= 1'b0;
            hold <= {ROWS{1'b0}};
            hold_turn <= 1'b0;
        end else begin
            accumulate <= |row_valid[ROWS-1:0];
            if (ROWS == 1)
                hold <= finish;
            else
                hold <= {finish && hold_turn, finish && !hold_turn};
            if (finish && (ROWS == 2))
                hold_turn <= !hold_turn;
        end
    end

    // Accumulator cells, beam 4*kx + ky
    genvar beam;
    genvar half;
    generate
        for (beam = 0; beam < 16; beam = beam + 1) begin : cells
            localparam KX = beam / 4;
            localparam KY = beam % 4;

            wire accumulator_clock;
            wire [ROWS-1:0] holding_clock;
            wire [41:0] total;
            wire [41:0] restart;
            reg  [41:0] accumulator;

            ulbf_clock_gate accumulator_gate (
                .clk       (clk),
                .enable    (accumulate),
                .reset     (local_reset[KX]),
                .scan_en   (scan_en),
                .gated_clk (accumulator_clock)
            );

            for (half = 0; half < 2; half = half + 1) begin : halves
                // Each control bit spread over the 21 bits, one copy for
                // bits 0 to 3 and the carry in, and one each for bits 4 to 7,
                // 8 to 11, 12 to 15 and 16 to 20
                wire [PARTS*CONTROL-1:0] parts = cell_control[2*PARTS*CONTROL*beam + PARTS*CONTROL*half +: PARTS*CONTROL];
                wire [CONTROL-1:0] low = parts[CONTROL-1:0];
                wire [21*CONTROL-1:0] spread;

                genvar flag;
                genvar position;
                for (flag = 0; flag < CONTROL; flag = flag + 1) begin : spreads
                    for (position = 0; position < 21; position = position + 1) begin : positions
                        localparam PART = (position < 16) ? position / 4 : 4;

                        assign spread[21*flag + position] = parts[CONTROL*PART + flag];
                    end
                end

                // Even row (or the only row) and odd row, I or Q of beam ky,
                // from this column's copy
                localparam OWN = 152*(KX/2) + 38*KY + 19*half;
                localparam OTHER = 152*(KX/2) + 38*KY + 19*(1-half);
                localparam ODD = 304 * (ROWS - 1);

                wire [20:0] even_own = {{2{beams[OWN + 18]}}, beams[OWN +: 19]};
                wire [20:0] even_other = {{2{beams[OTHER + 18]}}, beams[OTHER +: 19]};
                wire [20:0] odd_own = {{2{beams[ODD + OWN + 18]}}, beams[ODD + OWN +: 19]};
                wire [20:0] odd_other = {{2{beams[ODD + OTHER + 18]}}, beams[ODD + OTHER +: 19]};
                wire [20:0] held = accumulator[21*half +: 21];
                wire [20:0] sum;

                if (ROWS == 1) begin : single
                    // {swap, negate, clear}. The twiddle swaps I and Q, and
                    // its sign needs one more carry into the adder, which we
                    // feed below an extra lowest bit so it stays one adder.
                    wire [20:0] clear = spread[20:0];
                    wire [20:0] negate = spread[41:21];
                    wire [20:0] swap = spread[62:42];
                    wire [20:0] source = (swap & even_other) | (~swap & even_own);
                    wire [20:0] operand = source ^ negate;
                    wire [20:0] base = held & ~clear;

                    wire [21:0] wide = {base, 1'b1} + {operand, low[1]};

                    assign sum = wide[21:1];
                    assign restart[21*half +: 21] = sum;
                end else begin : double
                    // {even negate, even used, odd swap, odd negate, odd
                    // used, clear, restart}. Even rows only change sign. The
                    // even row's negation carry fills the free bit of the
                    // carry vector and the odd row's goes into the adder.
                    wire [20:0] from_even = spread[20:0];
                    wire [20:0] clear = spread[41:21];
                    wire [20:0] odd_used = spread[62:42];
                    wire [20:0] odd_negate = spread[83:63];
                    wire [20:0] odd_swap = spread[104:84];
                    wire [20:0] even_used = spread[125:105];
                    wire [20:0] even_negate = spread[146:126];
                    wire [20:0] odd_source = (odd_swap & odd_other) | (~odd_swap & odd_own);
                    wire [20:0] even_operand = (even_own ^ even_negate) & even_used;
                    wire [20:0] odd_operand = (odd_source ^ odd_negate) & odd_used;
                    wire [20:0] base = held & ~clear;
                    wire [20:0] partial;
                    wire [20:0] carry;

                    ulbf_carry_save #(.WIDTH(21)) three (
                        .a     (base),
                        .b     (even_operand),
                        .c     (odd_operand),
                        .sum   (partial),
                        .carry (carry)
                    );

                    wire [21:0] wide = {partial, 1'b1} + {carry[20:1], low[6] && low[5], low[3] && low[2]};

                    assign sum = wide[21:1];
                    assign restart[21*half +: 21] = (from_even & even_own) | (~from_even & sum);
                end

                assign total[21*half +: 21] = sum;
            end

            always @(posedge accumulator_clock)
                accumulator <= restart;

            // Holding registers
            genvar turn;
            for (turn = 0; turn < ROWS; turn = turn + 1) begin : holds
                reg [41:0] stored;

                ulbf_clock_gate holding_gate (
                    .clk       (clk),
                    .enable    (hold[turn]),
                    .reset     (local_reset[KX]),
                    .scan_en   (scan_en),
                    .gated_clk (holding_clock[turn])
                );

                always @(posedge holding_clock[turn])
                    stored <= total;

                assign holding[672*turn + 42*beam +: 42] = stored;
            end
        end
    endgenerate

endmodule
