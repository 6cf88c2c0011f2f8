// We take the descriptor stream through its port registers and a two-entry
// skid buffer, drop every beat up to the first tlast after reset, and push the
// rest into a 64-entry FIFO held in two 64x64 register files. The register
// file output and one head register form a two-stage read side, so the head
// seen by the sequencer always comes from a flop. The count covers the register
// files and both read stages, so the FIFO holds exactly 64 descriptors.
module ulbf_descriptor_fifo (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire [127:0] descriptor_tdata,
    input  wire         descriptor_tvalid,
    input  wire         descriptor_tlast,
    output wire         descriptor_tready,

    output reg          head_valid,
    output wire [127:0] head_descriptor,
    output wire [3:0]   head_symbol,
    output wire         head_last,
    output wire         head_malformed,
    input  wire         head_pop
);

    localparam WIDTH = 129;

    // Local reset tree
    wire [3:0] reset_copy;

    ulbf_replica #(.WIDTH(1), .COPIES(4)) reset_tree (
        .clk    (clk),
        .value  (reset),
        .copies (reset_copy)
    );

    // Port registers and skid buffer
    wire [WIDTH-1:0] stream_head;
    wire stream_valid;
    wire take;

    ulbf_skid_buffer #(.WIDTH(WIDTH)) skid (
        .clk        (clk),
        .reset      (reset_copy[0]),
        .scan_en    (scan_en),
        .in_word    ({descriptor_tlast, descriptor_tdata}),
        .in_valid   (descriptor_tvalid),
        .in_ready   (descriptor_tready),
        .head       (stream_head),
        .head_valid (stream_valid),
        .take       (take)
    );

    wire [127:0] stream_data = stream_head[127:0];
    wire         stream_last = stream_head[128];

    // Reset discard and push
    reg       discarding;
    reg [6:0] count;
    reg [6:0] write_pointer;
    reg [6:0] read_pointer;
    reg       read_valid;

    wire full = count[6];
    assign take = stream_valid & (discarding | ~full);
    wire push = take & ~discarding;

    always @(posedge clk) begin
        if (reset_copy[2])
            discarding <= 1'b1;
        else if (take & discarding)
            discarding <= ~stream_last;
    end

    // Register files
    // The reserved bit 14 of each stored descriptor carries its tlast, so the
    // 129th bit needs no flop array.
    wire [63:0] stored_low = {stream_data[63:15], stream_last, stream_data[13:0]};
    wire [63:0] read_low;
    wire [63:0] read_high;

    wire register_files_filled = (write_pointer != read_pointer);
    wire read_request = register_files_filled & ~read_valid;

    ulbf_descriptor_ram ram_low (
        .clk           (clk),
        .scan_en       (scan_en),
        .write         (push),
        .write_address (write_pointer[5:0]),
        .write_data    (stored_low),
        .read          (read_request),
        .read_address  (read_pointer[5:0]),
        .read_data     (read_low)
    );

    ulbf_descriptor_ram ram_high (
        .clk           (clk),
        .scan_en       (scan_en),
        .write         (push),
        .write_address (write_pointer[5:0]),
        .write_data    (stream_data[127:64]),
        .read          (read_request),
        .read_address  (read_pointer[5:0]),
        .read_data     (read_high)
    );

    // Read stages
    // The register file output holds its word until the next read, so it is
    // the first stage. We read again only once that word has moved on.
    wire head_load = read_valid & (~head_valid | head_pop);

    always @(posedge clk) begin
        if (reset_copy[1]) begin
            count <= 7'd0;
            write_pointer <= 7'd0;
        end else begin
            if (push & ~head_pop)
                count <= count + 7'd1;
            else if (head_pop & ~push)
                count <= count - 7'd1;
            if (push)
                write_pointer <= write_pointer + 7'd1;
        end
    end

    always @(posedge clk) begin
        if (reset_copy[3]) begin
            read_pointer <= 7'd0;
            read_valid <= 1'b0;
            head_valid <= 1'b0;
        end else begin
            if (read_request)
                read_pointer <= read_pointer + 7'd1;
            read_valid <= read_request | (read_valid & ~head_load);
            head_valid <= head_load | (head_valid & ~head_pop);
        end
    end

    // Malformed check on the way into the head register
    wire [127:0] read_word = {read_high, read_low};
    wire [4:0]   layer_count = read_word[4:0];
    wire         two_pass = read_word[5];
    wire [15:0]  pass_one_layer;

    genvar layer;
    generate
        for (layer = 0; layer < 16; layer = layer + 1) begin : pass_check
            assign pass_one_layer[layer] = read_word[32 + 6*layer + 4] & (layer_count > layer);
        end
    endgenerate

    wire malformed = (layer_count == 5'd0) | (layer_count > 5'd16) | (~two_pass & (|pass_one_layer));

    // Head register
    wire head_clock;
    reg [127:0] head;
    reg         head_malformed_flag;

    ulbf_clock_gate head_gate (
        .clk       (clk),
        .enable    (head_load),
        .reset     (reset_copy[2]),
        .scan_en   (scan_en),
        .gated_clk (head_clock)
    );

    always @(posedge head_clock) begin
        head <= read_word;
        head_malformed_flag <= malformed;
    end

    assign head_descriptor = {head[127:16], 2'b00, head[13:0]};
    assign head_symbol = head[19:16];
    assign head_last = head[14];
    assign head_malformed = head_malformed_flag;

endmodule
