// AXI4-Stream input with port registers and a two-entry skid buffer. The
// pins are registered as they are and tready comes from a register, so the
// buffer keeps the beats that arrive after tready falls. The head is the
// registered beat itself while the buffer is empty, and the older entry
// otherwise. The unit behind may take the head in any cycle it is valid.
module ulbf_skid_buffer #(
    parameter WIDTH = 129
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             scan_en,

    input  wire [WIDTH-1:0] in_word,
    input  wire             in_valid,
    output wire             in_ready,

    output wire [WIDTH-1:0] head,
    output wire             head_valid,
    input  wire             take
);

    // The head select is registered one-hot, in copies of at most 16 bits
    // each, so that every copy drives one cell input per bit it steers.
    localparam SELECT_COPIES = (WIDTH + 15) / 16;

    // Port registers
    reg [WIDTH-1:0] port_word;
    reg             port_valid;
    reg             ready;
    reg             ready_previous;

    always @(posedge clk) begin
        port_word <= in_word;
        port_valid <= in_valid;
    end

    assign in_ready = ready;

    wire beat_valid = port_valid & ready_previous;

    // Skid buffer state
    reg [1:0] skid_count;
    reg       skid_write_pointer;
    reg       skid_read_pointer;
    wire      skid_empty = (skid_count == 2'd0);

    assign head_valid = beat_valid | ~skid_empty;

    wire skid_store = beat_valid & ~(skid_empty & take);
    wire skid_release = take & ~skid_empty;

    reg [1:0] skid_count_next;

    always @(*) begin
        skid_count_next = skid_count;
        if (skid_store & ~skid_release)
            skid_count_next = skid_count + 2'd1;
        if (skid_release & ~skid_store)
            skid_count_next = skid_count - 2'd1;
    end

    wire skid_read_pointer_next = skid_read_pointer ^ skid_release;

    always @(posedge clk) begin
        if (reset) begin
            skid_count <= 2'd0;
            skid_write_pointer <= 1'b0;
            skid_read_pointer <= 1'b0;
            ready <= 1'b0;
            ready_previous <= 1'b0;
        end else begin
            skid_count <= skid_count_next;
            skid_write_pointer <= skid_write_pointer ^ skid_store;
            skid_read_pointer <= skid_read_pointer_next;
            ready <= (skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~ready);
            ready_previous <= ready;
        end
    end

    // Skid entries
    // Every accepted beat is written into the entry under the write pointer,
    // so the gate enables come from registers only. The pointer moves on only
    // when the beat is kept.
    wire entry_clock_0;
    wire entry_clock_1;
    reg [WIDTH-1:0] skid_entry_0;
    reg [WIDTH-1:0] skid_entry_1;

    ulbf_clock_gate entry_gate_0 (
        .clk       (clk),
        .enable    (beat_valid & ~skid_write_pointer),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (entry_clock_0)
    );

    ulbf_clock_gate entry_gate_1 (
        .clk       (clk),
        .enable    (beat_valid & skid_write_pointer),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (entry_clock_1)
    );

    always @(posedge entry_clock_0)
        skid_entry_0 <= port_word;

    always @(posedge entry_clock_1)
        skid_entry_1 <= port_word;

    // Head select copies: the port register while the buffer is empty or in
    // reset, else the entry under the read pointer
    wire from_port_next = (skid_count_next == 2'd0) | reset;
    wire [SELECT_COPIES-1:0] from_port;
    wire [SELECT_COPIES-1:0] from_entry_0;
    wire [SELECT_COPIES-1:0] from_entry_1;

    ulbf_replica #(.WIDTH(1), .COPIES(SELECT_COPIES)) port_select (
        .clk    (clk),
        .value  (from_port_next),
        .copies (from_port)
    );

    ulbf_replica #(.WIDTH(1), .COPIES(SELECT_COPIES)) entry_0_select (
        .clk    (clk),
        .value  (~from_port_next & ~skid_read_pointer_next),
        .copies (from_entry_0)
    );

    ulbf_replica #(.WIDTH(1), .COPIES(SELECT_COPIES)) entry_1_select (
        .clk    (clk),
        .value  (~from_port_next & skid_read_pointer_next),
        .copies (from_entry_1)
    );

    // Head of the stream
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : head_select
            localparam COPY = bit_index % SELECT_COPIES;

            assign head[bit_index] = (from_port[COPY] & port_word[bit_index])
                                   | (from_entry_0[COPY] & skid_entry_0[bit_index])
                                   | (from_entry_1[COPY] & skid_entry_1[bit_index]);
        end
    endgenerate

endmodule
