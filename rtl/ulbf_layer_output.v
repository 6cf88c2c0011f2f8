// Layer port registers with a skid register in front of them. The port
// registers must keep a refused beat in the very cycle layer_tready is low, so
// their clock enable, the valid bits and prb_sent take layer_tready through a
// gate or two, and nothing else does. The skid register catches the one beat
// the queues may send meanwhile, so the queues see a ready from a register.
// Each queue takes the beat with its own copy of that ready.
module ulbf_layer_output (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         beat_valid,
    input  wire [127:0] beat_data,
    input  wire [7:0]   beat_user,
    input  wire         beat_last,
    output wire [3:0]   beat_ready,

    output wire [127:0] layer_tdata,
    output wire         layer_tvalid,
    output wire         layer_tlast,
    output wire [7:0]   layer_tuser,
    input  wire         layer_tready,
    output reg          prb_sent
);

    // Local reset copy, kept apart from the other units' copies
    reg local_reset;

    (* keep *)
    always @(posedge clk)
        local_reset <= reset;

    // The port valid bits also take the incoming reset, so tvalid is low from
    // the first edge that sees it and stays low while the local copy lags.
    wire port_reset = reset | local_reset;

    // Handshake
    reg output_valid;
    reg skid_valid;

    wire move = ~output_valid | layer_tready;
    wire beat_take = beat_valid & ~skid_valid;
    wire skid_valid_next = ~move & (skid_valid | beat_take);
    wire output_valid_next = ~move | skid_valid | beat_take;

    always @(posedge clk) begin
        if (local_reset)
            skid_valid <= 1'b0;
        else
            skid_valid <= skid_valid_next;
    end

    always @(posedge clk) begin
        if (port_reset)
            output_valid <= 1'b0;
        else
            output_valid <= output_valid_next;
    end

    always @(posedge clk) begin
        if (port_reset)
            prb_sent <= 1'b0;
        else
            prb_sent <= output_valid & layer_tready & layer_tlast;
    end

    // Source select copies
    // Both polarities of the select are registered, seven copies each, so
    // that no copy steers more than 20 of the 137 port bits. The keep on each
    // always block stops synthesis from merging the equal flops.
    wire [6:0] from_skid;
    wire [6:0] from_queue;

    genvar copy;
    generate
        for (copy = 0; copy < 7; copy = copy + 1) begin : select_copy
            reg skid_stage;
            reg queue_stage;

            (* keep *)
            always @(posedge clk) begin
                if (local_reset)
                    skid_stage <= 1'b0;
                else
                    skid_stage <= skid_valid_next;
            end

            (* keep *)
            always @(posedge clk) begin
                if (local_reset)
                    queue_stage <= 1'b1;
                else
                    queue_stage <= ~skid_valid_next;
            end

            assign from_skid[copy] = skid_stage;
            assign from_queue[copy] = queue_stage;
        end
    endgenerate

    // Ready copies for the queues, low while the skid register is full
    ulbf_replica #(.WIDTH(1), .COPIES(4)) ready_copies (
        .clk    (clk),
        .value  (local_reset | ~skid_valid_next),
        .copies (beat_ready)
    );

    // Skid register
    wire [136:0] queue_beat = {beat_last, beat_user, beat_data};
    wire skid_clk;
    reg [136:0] skid_beat;

    ulbf_clock_gate skid_gate (
        .clk       (clk),
        .enable    (beat_take),
        .reset     (local_reset),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always @(posedge skid_clk)
        skid_beat <= queue_beat;

    // Port registers
    wire output_clk;
    wire [136:0] output_next;
    reg  [136:0] output_beat;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 137; bit_index = bit_index + 1) begin : source_select
            assign output_next[bit_index] = (from_skid[bit_index/20] & skid_beat[bit_index])
                                          | (from_queue[bit_index/20] & queue_beat[bit_index]);
        end
    endgenerate

    ulbf_clock_gate output_gate (
        .clk       (clk),
        .enable    (move & (skid_valid | beat_take)),
        .reset     (port_reset),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    always @(posedge output_clk)
        output_beat[135:0] <= output_next[135:0];

    // tlast is a control output, so it is cleared by the reset, which also
    // opens the gate; the sample queues behind it take no reset.
    always @(posedge output_clk) begin
        if (port_reset)
            output_beat[136] <= 1'b0;
        else
            output_beat[136] <= output_next[136];
    end

    assign layer_tdata = output_beat[127:0];
    assign layer_tuser = output_beat[135:128];
    assign layer_tlast = output_beat[136];
    assign layer_tvalid = output_valid;

endmodule
