// Sample queue of one output SRAM. Entries shift towards entry 0 on a pop,
// so the head always comes straight from a register, and a push lands in the
// first free entry. The one-hot fill register marks that entry. Every entry
// has its own clock gate and is clocked only on a pop or on its own push.
// The head's valid flag is registered beside the fill register, in one copy
// for each pop that it takes part in. The push comes in two copies, [0] for
// the entries and [1] for the fill level.
module ulbf_sample_queue #(
    parameter WIDTH = 32,
    parameter DEPTH = 7,
    parameter VALID_COPIES = 1
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             scan_en,
    input  wire [1:0]       push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire [VALID_COPIES-1:0] head_valid,
    output wire [WIDTH-1:0] head_data
);

    // Local reset copy, kept apart from the other units' copies
    reg local_reset;

    (* keep *)
    always @(posedge clk)
        local_reset <= reset;

    // Fill level
    reg [DEPTH:0] fill;
    reg [DEPTH:0] fill_next;

    always @(*) begin
        fill_next = fill;
        if (push[1] & ~pop)
            fill_next = {fill[DEPTH-1:0], 1'b0};
        else if (pop & ~push[1])
            fill_next = {1'b0, fill[DEPTH:1]};
    end

    always @(posedge clk) begin
        if (local_reset)
            fill <= {{DEPTH{1'b0}}, 1'b1};
        else
            fill <= fill_next;
    end

    ulbf_replica #(.WIDTH(1), .COPIES(VALID_COPIES)) valid_copies (
        .clk    (clk),
        .value  (~local_reset & ~fill_next[0]),
        .copies (head_valid)
    );

    // Entries
    wire [WIDTH*DEPTH-1:0] stored;

    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : entry
            wire take = push[0] & (pop ? fill[index + 1] : fill[index]);
            wire entry_clk;
            reg [WIDTH-1:0] data;

            ulbf_clock_gate gate (
                .clk       (clk),
                .enable    (pop | take),
                .reset     (local_reset),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            if (index == DEPTH - 1) begin : tail
                always @(posedge entry_clk)
                    data <= push_data;
            end else begin : body
                always @(posedge entry_clk)
                    data <= take ? push_data : stored[WIDTH*(index + 1) +: WIDTH];
            end

            assign stored[WIDTH*index +: WIDTH] = data;
        end
    endgenerate

    assign head_data = stored[WIDTH-1:0];

endmodule
