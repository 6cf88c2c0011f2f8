// Ramp lanes: LANES complex multipliers between two gearboxes. Rows from the
// window are cut into groups of LANES elements as the scheduler decided, and
// the part of a row that does not fit waits in the remainder register for
// the next group. Products are written straight into two row buffers, one
// per row parity, and a row goes to the DFT once its last column is in. At
// LANES = 4 a group is one row and both gearboxes reduce to wires. Each row
// goes out four times, as each of the DFT's four beams takes its own
// register copy at LANES = 4.
module ulbf_ramp_lanes #(
    parameter LANES = 4,
    parameter ROWS = (LANES + 3) / 4
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 scan_en,

    input  wire [127:0]         window_data_even,
    input  wire [127:0]         window_data_odd,

    input  wire                 group_valid,
    input  wire [2:0]           group_take,
    input  wire [2:0]           group_remainder,
    input  wire                 group_parity,
    input  wire                 group_load,
    input  wire                 group_load_odd,
    input  wire [4*LANES-1:0]   group_rotation,
    input  wire [1:0]           group_done,
    input  wire [1:0]           group_high,

    output wire [544*ROWS-1:0]  rows,
    output wire [16*ROWS-1:0]   row_valid,
    output wire [32*ROWS-1:0]   row_index
);

    // Arrival stage, the cycle the rows are on window_data
    reg                arrival_valid;
    reg                arrival_load;
    reg  [1:0]         arrival_done;
    reg  [2:0]         arrival_take;
    reg  [1:0]         arrival_high;

    always @(posedge clk) begin
        if (reset) begin
            arrival_valid <= 1'b0;
            arrival_load <= 1'b0;
            arrival_done <= 2'd0;
        end else begin
            arrival_valid <= group_valid;
            arrival_load <= group_load;
            arrival_done <= group_done;
        end
    end

    always @(posedge clk) begin
        arrival_take <= group_take;
        arrival_high <= group_high;
    end

    // Element sources, four copies per lane, one for each quarter of its
    // sample. At LANES = 4 every group is one whole row, so a lane only
    // chooses between the even and the odd row. Otherwise each lane takes a
    // one-hot choice among the remainder and the two rows, column 0 to 3.
    localparam SOURCES = (LANES == 4) ? 1 : 12;

    reg  [2:0]                  arrival_remainder;
    reg                         arrival_parity;
    wire [4*SOURCES*LANES-1:0]  arrival_source;
    wire [127:0]                remainder_row;

    always @(posedge clk) begin
        arrival_remainder <= group_remainder;
        arrival_parity <= group_parity;
    end

    genvar lane;
    generate
        if (LANES == 4) begin : direct_sources
            ulbf_replica #(.WIDTH(1), .COPIES(4*LANES)) source_copies (
                .clk    (clk),
                .value  (group_parity),
                .copies (arrival_source)
            );

            assign remainder_row = 128'd0;
        end else begin : remainder_path
            for (lane = 0; lane < LANES; lane = lane + 1) begin : sources
                wire [1:0]  column_start = 2'd0 - group_remainder[1:0];
                wire [3:0]  position = lane + {2'd0, column_start};
                wire        from_remainder = (lane < group_remainder);
                wire        odd_row = group_parity ^ position[2];
                wire [3:0]  column = 4'd1 << position[1:0];
                wire [11:0] source = from_remainder ? {8'd0, column} : odd_row ? {column, 8'd0} : {4'd0, column, 4'd0};

                ulbf_replica #(.WIDTH(12), .COPIES(4)) source_copies (
                    .clk    (clk),
                    .value  (source),
                    .copies (arrival_source[48*lane +: 48])
                );
            end

            // Remainder row, kept whole, with twelve copies of its source
            wire [11:0]  load_odd;
            wire         remainder_clock;
            reg  [127:0] stored;

            ulbf_replica #(.WIDTH(1), .COPIES(12)) load_copies (
                .clk    (clk),
                .value  (group_load_odd),
                .copies (load_odd)
            );

            ulbf_clock_gate remainder_gate (
                .clk       (clk),
                .enable    (arrival_load),
                .reset     (reset),
                .scan_en   (scan_en),
                .gated_clk (remainder_clock)
            );

            genvar part;
            for (part = 0; part < 12; part = part + 1) begin : parts
                localparam LOW = (128 * part) / 12;
                localparam HIGH = (128 * (part + 1)) / 12;

                always @(posedge remainder_clock)
                    stored[HIGH-1:LOW] <= load_odd[part] ? window_data_odd[HIGH-1:LOW] : window_data_even[HIGH-1:LOW];
            end

            assign remainder_row = stored;
        end
    endgenerate

    // Lane stage tags
    reg  [1:0] lane_done;
    reg  [1:0] lane_high;

    always @(posedge clk) begin
        if (reset)
            lane_done <= 2'd0;
        else
            lane_done <= arrival_done;
    end

    always @(posedge clk)
        lane_high <= arrival_high;

    // Lanes
    wire [34*LANES-1:0] products;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            wire [31:0] element;

            genvar quarter;
            if (LANES == 4) begin : direct
                for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : quarters
                    assign element[8*quarter +: 8] = arrival_source[4*lane + quarter] ? window_data_odd[32*lane + 8*quarter +: 8] : window_data_even[32*lane + 8*quarter +: 8];
                end
            end else begin : gearbox
                wire [383:0] candidates = {window_data_odd, window_data_even, remainder_row};

                for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : quarters
                    wire [11:0] source = arrival_source[48*lane + 12*quarter +: 12];
                    reg  [7:0]  picked;
                    integer     choice;

                    always @* begin
                        picked = 8'd0;
                        for (choice = 0; choice < 12; choice = choice + 1)
                            picked = picked | ({8{source[choice]}} & candidates[32*choice + 8*quarter +: 8]);
                    end

                    assign element[8*quarter +: 8] = picked;
                end
            end

            ulbf_ramp_multiplier multiplier (
                .clk      (clk),
                .rotation (group_rotation[4*lane +: 4]),
                .element  (element),
                .product  (products[34*lane +: 34])
            );
        end
    endgenerate

    // Product stage tags. At LANES = 3 the finished-row flags have a second
    // copy for the row select.
    localparam DONE_COPIES = (ROWS == 1 && LANES != 4) ? 2 : 1;

    reg  [1:0]               product_high;
    wire [2*DONE_COPIES-1:0] product_done_copies;
    wire [1:0]               product_done = product_done_copies[1:0];
    wire [1:0]               select_done = product_done_copies[2*DONE_COPIES-1 -: 2];

    always @(posedge clk)
        product_high <= lane_high;

    ulbf_replica #(.WIDTH(2), .COPIES(DONE_COPIES)) done_copies (
        .clk    (clk),
        .value  (reset ? 2'd0 : lane_done),
        .copies (product_done_copies)
    );

    // Finished rows and their m, one copy for each half (I or Q) of each
    // pair of accumulators in a column
    genvar copy;
    generate
        if (ROWS == 1) begin : single_tags
            // At most one row finishes a cycle, and its m is decoded as it is
            // registered. Only the first copy's valid flag is read, by the
            // accumulate and hold flags, so it is registered once.
            wire        valid;
            wire [31:0] indices;

            ulbf_replica #(.WIDTH(1), .COPIES(1)) valid_copy (
                .clk    (clk),
                .value  (product_done[0] || product_done[1]),
                .copies (valid)
            );

            ulbf_replica #(.WIDTH(2), .COPIES(16)) index_copies (
                .clk    (clk),
                .value  ({product_high[product_done[1]], product_done[1]}),
                .copies (indices)
            );

            assign row_valid = {16{valid}};
            assign row_index = indices;
        end else begin : double_tags
            wire [63:0] finished;

            ulbf_replica #(.WIDTH(4), .COPIES(16)) finished_copies (
                .clk    (clk),
                .value  ({product_high, product_done}),
                .copies (finished)
            );

            for (copy = 0; copy < 16; copy = copy + 1) begin : finished_tags
                wire [1:0] done = finished[4*copy +: 2];
                wire [1:0] high = finished[4*copy+2 +: 2];

                assign row_valid[2*copy +: 2] = done;
                assign row_index[4*copy +: 4] = {high[1], 1'b1, high[0], 1'b0};
            end
        end
    endgenerate

    generate
        if (LANES == 4) begin : direct_rows
            // One row per group, in lane order, in four copies
            ulbf_replica #(.WIDTH(136), .COPIES(4)) row_copies (
                .clk    (clk),
                .value  (products),
                .copies (rows)
            );
        end else begin : row_buffers
            // Row buffers by parity, each column written by whichever lane
            // holds it in this group. The lane of each column is decoded a
            // stage ahead, one-hot, with a copy for each half of the column.
            wire [271:0] buffers;

            // Lane stage tags, one copy for each row buffer's decode
            wire [15:0] tags;

            ulbf_replica #(.WIDTH(8), .COPIES(2)) tag_copies (
                .clk    (clk),
                .value  ({!reset && arrival_valid, arrival_take, arrival_remainder, arrival_parity}),
                .copies (tags)
            );

            genvar buffer;
            genvar column;
            for (buffer = 0; buffer < 2; buffer = buffer + 1) begin : parities
                wire       tag_valid = tags[8*buffer + 7];
                wire [2:0] tag_take = tags[8*buffer + 4 +: 3];
                wire [2:0] tag_remainder = tags[8*buffer + 1 +: 3];
                wire       tag_parity = tags[8*buffer];

                for (column = 0; column < 4; column = column + 1) begin : columns
                    wire [1:0]       column_start = 2'd0 - tag_remainder[1:0];
                    reg  [LANES-1:0] source;
                    reg  [3:0]       position;
                    integer          lane_index;

                    always @* begin
                        source = {LANES{1'b0}};
                        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
                            position = lane_index + column_start;
                            source[lane_index] = !reset && tag_valid && (lane_index < tag_take) && (position[1:0] == column) && ((tag_parity ^ position[2]) == buffer);
                        end
                    end

                    wire [2*LANES-1:0] picks;

                    ulbf_replica #(.WIDTH(LANES), .COPIES(2)) pick_copies (
                        .clk    (clk),
                        .value  (source),
                        .copies (picks)
                    );

                    wire       hit = |picks[LANES-1:0];
                    reg [33:0] data;
                    integer    lane_choice;

                    always @* begin
                        data = 34'd0;
                        for (lane_choice = 0; lane_choice < LANES; lane_choice = lane_choice + 1) begin
                            data[16:0] = data[16:0] | ({17{picks[lane_choice]}} & products[34*lane_choice +: 17]);
                            data[33:17] = data[33:17] | ({17{picks[LANES + lane_choice]}} & products[34*lane_choice + 17 +: 17]);
                        end
                    end

                    wire       column_clock;
                    reg [33:0] stored;

                    ulbf_clock_gate column_gate (
                        .clk       (clk),
                        .enable    (hit),
                        .reset     (reset),
                        .scan_en   (scan_en),
                        .gated_clk (column_clock)
                    );

                    always @(posedge column_clock)
                        stored <= data;

                    assign buffers[136*buffer + 34*column +: 34] = stored;
                end
            end

            if (ROWS == 1) begin : single
                // At most one row finishes a cycle, chosen by its parity
                wire [16:0]  odd_copies;
                wire [135:0] row;

                ulbf_replica #(.WIDTH(1), .COPIES(17)) select_copies (
                    .clk    (clk),
                    .value  (select_done[1]),
                    .copies (odd_copies)
                );

                genvar part;
                for (part = 0; part < 17; part = part + 1) begin : select_parts
                    localparam LOW = 8 * part;
                    localparam HIGH = 8 * (part + 1);

                    assign row[HIGH-1:LOW] = odd_copies[part] ? buffers[136+HIGH-1:136+LOW] : buffers[HIGH-1:LOW];
                end

                assign rows = {4{row}};
            end else begin : double
                assign rows = {{4{buffers[271:136]}}, {4{buffers[135:0]}}};
            end
        end
    endgenerate

endmodule
