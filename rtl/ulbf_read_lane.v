// Port registers and read issue of one output SRAM. The transform's write
// always takes the port, and in every other cycle we issue the next read of
// the layer-major beat order, as long as the sample queue has a free credit.
// The read word is captured straight from the SRAM, and one cycle later the
// layer's 32-bit slot is picked and pushed into the sample queue.
module ulbf_read_lane #(
    parameter DEPTH = 7
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         write_enable,
    input  wire [7:0]   write_address,
    input  wire [127:0] write_data,

    input  wire [20:0]  slot_ready,
    input  wire [83:0]  slot_last_layer,
    input  wire [83:0]  slot_symbol,

    output reg          ram_enable,
    output reg          ram_write,
    output reg  [7:0]   ram_address,
    output reg  [127:0] ram_write_data,
    input  wire [127:0] ram_read_data,

    input  wire         pop,
    output wire [1:0]   push,
    output wire [31:0]  push_sample,
    output wire [3:0]   push_layer,
    output wire [3:0]   push_symbol,
    output wire         push_last,
    output wire         finished
);

    // Local reset copies
    // Every replica below has keep on its always block, because keep on the
    // register alone does not stop synthesis from merging equal flops.
    wire [2:0] local_reset;

    genvar copy;
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : reset_copy
            reg stage;

            (* keep *)
            always @(posedge clk)
                stage <= reset;

            assign local_reset[copy] = stage;
        end
    endgenerate

    // Record of the current slot
    reg [20:0] slot;
    reg [5:0]  slot_base;
    reg [3:0]  layer;
    reg [1:0]  part;
    reg [3:0]  last_layer;
    reg [3:0]  symbol;
    integer    index;

    always @(*) begin
        last_layer = 4'd0;
        symbol = 4'd0;
        for (index = 0; index < 21; index = index + 1) begin
            last_layer = last_layer | ({4{slot[index]}} & slot_last_layer[4*index +: 4]);
            symbol = symbol | ({4{slot[index]}} & slot_symbol[4*index +: 4]);
        end
    end

    // Read issue
    reg  [3:0] credits;
    reg        credits_full;

    wire current_ready = |(slot & slot_ready);
    wire layer_end = part == 2'd2;
    wire prb_end = layer_end & (layer == last_layer);
    wire issue = current_ready & ~credits_full & ~write_enable;

    // The slot base counts words in fours, so the beat's offset 4j + l div 4
    // lands in the low bits without a carry.
    wire [5:0] read_row = slot_base + {4'd0, part};
    wire [7:0] read_address = {read_row, layer[3:2]};

    // Cursor through the beats. Two reset copies share the one-hot slot.
    always @(posedge clk) begin
        if (local_reset[0])
            slot[10:0] <= 11'd1;
        else if (issue & prb_end)
            slot[10:0] <= {slot[9:0], slot[20]};
    end

    always @(posedge clk) begin
        if (local_reset[2])
            slot[20:11] <= 10'd0;
        else if (issue & prb_end)
            slot[20:11] <= slot[19:10];
    end

    always @(posedge clk) begin
        if (local_reset[1]) begin
            slot_base <= 6'd0;
            layer <= 4'd0;
            part <= 2'd0;
        end else if (issue) begin
            if (!layer_end) begin
                part <= part + 2'd1;
            end else if (!prb_end) begin
                part <= 2'd0;
                layer <= layer + 4'd1;
            end else begin
                part <= 2'd0;
                layer <= 4'd0;
                slot_base <= slot[20] ? 6'd0 : slot_base + 6'd3;
            end
        end
    end

    // Queue credits
    wire [3:0] credits_next = credits + {3'd0, issue} - {3'd0, pop};

    always @(posedge clk) begin
        if (local_reset[1]) begin
            credits <= 4'd0;
            credits_full <= 1'b0;
        end else begin
            credits <= credits_next;
            credits_full <= credits_next == DEPTH;
        end
    end

    // SRAM port registers
    always @(posedge clk) begin
        if (local_reset[2]) begin
            ram_enable <= 1'b0;
            ram_write <= 1'b0;
        end else begin
            ram_enable <= write_enable | issue;
            ram_write <= write_enable;
        end
    end

    // The address follows issue rather than write_enable, which keeps the
    // transform's write-enable register down to a handful of loads here.
    always @(posedge clk)
        ram_address <= issue ? read_address : write_address;

    wire write_clk;

    ulbf_clock_gate write_gate (
        .clk       (clk),
        .enable    (write_enable),
        .reset     (local_reset[2]),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always @(posedge write_clk)
        ram_write_data <= write_data;

    // Read tag pipeline
    reg        request_valid;
    reg        request_last;
    reg  [3:0] request_layer;
    reg  [3:0] request_symbol;
    reg        sampled_valid;
    reg        sampled_last;
    reg  [3:0] sampled_layer;
    reg  [3:0] sampled_symbol;
    wire [1:0] captured_valid;
    reg        captured_last;
    reg  [3:0] captured_layer;
    reg  [3:0] captured_symbol;

    always @(posedge clk) begin
        if (local_reset[2]) begin
            request_valid <= 1'b0;
            sampled_valid <= 1'b0;
        end else begin
            request_valid <= issue;
            sampled_valid <= request_valid;
        end
    end

    // The captured flag is the queue's push, in one copy for the queue's
    // entries and one for its fill level and the finished flag
    ulbf_replica #(.WIDTH(1), .COPIES(2)) captured_copies (
        .clk    (clk),
        .value  (~local_reset[2] & sampled_valid),
        .copies (captured_valid)
    );

    always @(posedge clk) begin
        request_last <= prb_end;
        request_layer <= layer;
        request_symbol <= symbol;
        sampled_last <= request_last;
        sampled_layer <= request_layer;
        sampled_symbol <= request_symbol;
        captured_last <= sampled_last;
        captured_layer <= sampled_layer;
        captured_symbol <= sampled_symbol;
    end

    // Read data capture
    wire capture_clk;
    reg [127:0] captured_word;

    ulbf_clock_gate capture_gate (
        .clk       (clk),
        .enable    (sampled_valid),
        .reset     (local_reset[2]),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always @(posedge capture_clk)
        captured_word <= ram_read_data;

    // Layer slot select
    // The one-hot select is registered in four copies, each steering eight
    // bits of the sample, to keep every copy inside the fanout limit.
    wire [3:0]  sampled_select = 4'b0001 << sampled_layer[1:0];
    wire [15:0] select_copies;

    generate
        for (copy = 0; copy < 4; copy = copy + 1) begin : select_copy
            reg [3:0] stage;

            (* keep *)
            always @(posedge clk)
                stage <= sampled_select;

            assign select_copies[4*copy +: 4] = stage;
        end
    endgenerate

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : slot_select
            wire [3:0] select = select_copies[4*(bit_index/8) +: 4];

            assign push_sample[bit_index] = (select[0] & captured_word[bit_index])
                                          | (select[1] & captured_word[32 + bit_index])
                                          | (select[2] & captured_word[64 + bit_index])
                                          | (select[3] & captured_word[96 + bit_index]);
        end
    endgenerate

    assign push = captured_valid;
    assign push_layer = captured_layer;
    assign push_symbol = captured_symbol;
    assign push_last = captured_last;
    assign finished = captured_valid[1] & captured_last;

endmodule
