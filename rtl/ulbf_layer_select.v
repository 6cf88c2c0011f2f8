// Layer select, one lane. Each RE-pass launched on the lane gives four words
// of four layer slots in four cycles, starting with word ((L-1) div 4 + 1)
// mod 4 so the word with the last layer comes last. Slot s of word w takes
// beam[4w+s] from the holding register, whatever its pass, and the merge
// decides later which pass each slot keeps. The selected value also gets
// the PRB's right shift here, which leaves the round stage only the
// increment and the saturation. The lane loads its own copy of the PRB
// fields at the launches that start a PRB on it.
module ulbf_layer_select #(
    parameter ROWS = 1
) (
    input  wire          clk,
    input  wire          reset,
    input  wire          scan_en,
    input  wire [671:0]  holding,

    input  wire [2:0]    launch,
    input  wire          launch_write,
    input  wire [1:0]    launch_load,
    input  wire [3:0]    launch_re,
    input  wire          launch_prb_last,

    input  wire [63:0]   prb_beams,
    input  wire [15:0]   prb_passes,
    input  wire [4:0]    prb_layers,
    input  wire [9:0]    prb_first_word,
    input  wire          prb_two_pass,
    input  wire [2:0]    prb_shift,
    input  wire [7:0]    prb_output_base,
    input  wire [4:0]    prb_output_slot,
    input  wire [3:0]    prb_symbol,

    output wire [175:0]  word,
    output reg           word_valid,
    output wire [51:0]   word_target,
    output wire [12:0]   word_park,
    output wire [1:0]    word_done,
    output reg  [1:0]    word_index,
    output wire [47:0]   word_pick,
    output wire [15:0]   word_mask,
    output reg  [7:0]    word_address,
    output reg  [4:0]    word_slot,
    output reg  [4:0]    word_layers,
    output reg  [3:0]    word_symbol
);

    // Own copy of the PRB fields. The launch flags come in three copies, one
    // for the word sequence, one for the word fields and one for the PRB
    // fields, and the load flags in two, one for each of the fields.
    wire        load = launch[2] && launch_load[1];
    wire        word_load = launch[1] && launch_load[0];
    reg  [63:0] beams;
    reg  [15:0] passes;
    reg  [4:0]  layers;
    reg  [1:0]  first_word;
    reg         two_pass;
    reg  [2:0]  shift;
    reg  [7:0]  output_base;
    reg  [4:0]  output_slot;
    reg  [3:0]  symbol;
    wire        fields_clock;

    ulbf_clock_gate fields_gate (
        .clk       (clk),
        .enable    (load),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (fields_clock)
    );

    always @(posedge fields_clock) begin
        beams <= prb_beams;
        passes <= prb_passes;
        layers <= prb_layers;
        first_word <= prb_first_word[1:0];
        two_pass <= prb_two_pass;
        shift <= prb_shift;
        output_base <= prb_output_base;
        output_slot <= prb_output_slot;
        symbol <= prb_symbol;
    end

    // Word sequence of the RE-pass
    reg       busy;
    reg [1:0] position;
    reg [3:0] re;
    reg       write;
    reg       prb_last;

    always @(posedge clk) begin
        if (reset)
            busy <= 1'b0;
        else if (launch[0])
            busy <= 1'b1;
        else if (position == 2'd3)
            busy <= 1'b0;
    end

    always @(posedge clk) begin
        if (launch[0]) begin
            position <= 2'd0;
            re <= launch_re;
            write <= launch_write;
            prb_last <= launch_prb_last;
        end else begin
            position <= position + 2'd1;
        end
    end

    // The word number and the beams and passes of the word are registered
    // a cycle ahead, from the incoming PRB fields when the copy loads at this
    // launch, so the select only decodes and muxes
    reg  [1:0]  word_number;
    reg  [15:0] word_beams;
    reg  [3:0]  word_passes;
    wire [1:0]  following = launch[1] ? first_word : word_number + 2'd1;

    // The incoming first word comes in five copies, one for the word number
    // and one for each slot
    integer slot_index;

    always @(posedge clk) begin
        word_number <= word_load ? prb_first_word[1:0] : following;
        for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin
            if (word_load) begin
                word_beams[4*slot_index +: 4] <= prb_beams[16*prb_first_word[2 + 2*slot_index +: 2] + 4*slot_index +: 4];
                word_passes[slot_index] <= prb_passes[4*prb_first_word[2 + 2*slot_index +: 2] + slot_index];
            end else begin
                word_beams[4*slot_index +: 4] <= beams[16*following + 4*slot_index +: 4];
                word_passes[slot_index] <= passes[4*following + slot_index];
            end
        end
    end

    // One-hot shift, one copy for each half of each of the eight shifters
    wire [127:0] shift_lines;

    ulbf_replica #(.WIDTH(8), .COPIES(16)) shift_copies (
        .clk    (clk),
        .value  (8'd1 << (load ? prb_shift : shift)),
        .copies (shift_lines)
    );

    // Beam select, then the right shift of 2B by s. Keeping the bit below
    // the result lets the round stage round with one increment.
    reg [175:0] shifted;
    reg [41:0]  selected;
    reg [28:0]  extended;
    integer slot;
    integer half;
    integer beam;
    integer amount;

    always @* begin
        shifted = 176'd0;
        for (slot = 0; slot < 4; slot = slot + 1) begin
            selected = 42'd0;
            for (beam = 0; beam < 16; beam = beam + 1) begin
                if (word_beams[4*slot +: 4] == beam)
                    selected = selected | holding[42*beam +: 42];
            end
            for (half = 0; half < 2; half = half + 1) begin
                extended = {{7{selected[21*half + 20]}}, selected[21*half +: 21], 1'b0};
                for (amount = 0; amount < 8; amount = amount + 1) begin
                    shifted[44*slot + 22*half +: 11] = shifted[44*slot + 22*half +: 11] | ({11{shift_lines[16*(2*slot + half) + amount]}} & extended[amount +: 11]);
                    shifted[44*slot + 22*half + 11 +: 11] = shifted[44*slot + 22*half + 11 +: 11] | ({11{shift_lines[16*(2*slot + half) + 8 + amount]}} & extended[11 + amount +: 11]);
                end
            end
        end
    end

    // Word registers
    reg  [175:0] shifted_word;
    wire         word_clock;

    ulbf_clock_gate word_gate (
        .clk       (clk),
        .enable    (busy),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (word_clock)
    );

    always @(posedge word_clock)
        shifted_word <= shifted;

    always @(posedge clk) begin
        if (reset)
            word_valid <= 1'b0;
        else
            word_valid <= busy;
    end

    always @(posedge clk) begin
        word_index <= word_number;
        word_address <= output_base + {2'd0, re[3:2], word_number};
        word_slot <= output_slot;
        word_layers <= layers;
        word_symbol <= symbol;
    end

    // Slot mask, 1 keeps this pass's value and 0 takes the merge buffer,
    // one copy for each byte of a slot
    ulbf_replica #(.WIDTH(4), .COPIES(4)) mask_copies (
        .clk    (clk),
        .value  (word_passes | {4{!two_pass}}),
        .copies (word_mask)
    );

    // Target SRAM one-hot when the word is written, a parked word, and the
    // PRB's last word. At ROWS = 2 the merge picks between the lanes by these
    // flags, so the target and park flags have twelve more copies for the
    // 128-bit selects, and the done flag has one more for the PRB fields.
    wire [3:0] target = {4{!reset && busy && write}} & (4'd1 << re[1:0]);
    wire       park = !reset && busy && !write;
    wire       done = !reset && busy && prb_last && (position == 2'd3);

    ulbf_replica #(.WIDTH(1), .COPIES(2)) done_copies (
        .clk    (clk),
        .value  (done),
        .copies (word_done)
    );

    generate
        if (ROWS == 2) begin : select_copies
            ulbf_replica #(.WIDTH(4), .COPIES(13)) target_copies (
                .clk    (clk),
                .value  (target),
                .copies (word_target)
            );

            ulbf_replica #(.WIDTH(1), .COPIES(13)) park_copies (
                .clk    (clk),
                .value  (park),
                .copies (word_park)
            );

            // One-hot word number for the merge buffer read
            ulbf_replica #(.WIDTH(4), .COPIES(12)) pick_copies (
                .clk    (clk),
                .value  (4'd1 << word_number),
                .copies (word_pick)
            );
        end else begin : single_copies
            ulbf_replica #(.WIDTH(4), .COPIES(1)) target_copies (
                .clk    (clk),
                .value  (target),
                .copies (word_target[3:0])
            );

            assign word_target[51:4] = {12{word_target[3:0]}};
            assign word_park = 13'd0;
            assign word_pick = 48'd0;
        end
    endgenerate

    assign word = shifted_word;

endmodule
