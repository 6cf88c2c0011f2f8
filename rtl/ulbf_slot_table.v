// PRB records of the 21 output slots and their release. A completed PRB
// marks its slot ready and stores its last layer and symbol, which every read
// lane looks up for the slot it is reading. Each lane reports the last read of
// a PRB, and we free the oldest slot once all four lanes have read it.
module ulbf_slot_table (
    input  wire        clk,
    input  wire        reset,

    input  wire        prb_done_valid,
    input  wire [4:0]  prb_done_slot,
    input  wire [4:0]  prb_done_layers,
    input  wire [3:0]  prb_done_symbol,

    input  wire [3:0]  lane_finished,

    output wire [20:0] slot_ready,
    output wire [83:0] slot_last_layer,
    output wire [83:0] slot_symbol,
    output reg         slot_free
);

    // Local reset copies, one for the completion and release logic and one
    // for each seven records
    // Every replica below has keep on its always block, because keep on the
    // register alone does not stop synthesis from merging equal flops.
    wire [3:0] local_reset;

    genvar copy;
    generate
        for (copy = 0; copy < 4; copy = copy + 1) begin : reset_copy
            reg stage;

            (* keep *)
            always @(posedge clk)
                stage <= reset;

            assign local_reset[copy] = stage;
        end
    endgenerate

    // Completion register
    reg done_valid;

    always @(posedge clk) begin
        if (local_reset[0])
            done_valid <= 1'b0;
        else
            done_valid <= prb_done_valid;
    end

    // Two copies of the slot number, last layer and symbol, one for records
    // 0 to 10 and one for records 11 to 20
    wire [25:0] done_copies;

    generate
        for (copy = 0; copy < 2; copy = copy + 1) begin : done_copy
            reg [12:0] stage;

            (* keep *)
            always @(posedge clk)
                stage <= {prb_done_symbol, prb_done_layers[3:0] - 4'd1, prb_done_slot};

            assign done_copies[13*copy +: 13] = stage;
        end
    endgenerate

    // Release of the oldest slot, marked one-hot in the records
    wire [20:0] oldest_slot;
    wire [11:0] finished_counts;
    wire        releasing = (finished_counts[2:0] != 3'd0)
                          & (finished_counts[5:3] != 3'd0)
                          & (finished_counts[8:6] != 3'd0)
                          & (finished_counts[11:9] != 3'd0);

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lane_count
            reg [2:0] count;

            always @(posedge clk) begin
                if (local_reset[0])
                    count <= 3'd0;
                else
                    count <= count + {2'd0, lane_finished[lane]} - {2'd0, releasing};
            end

            assign finished_counts[3*lane +: 3] = count;
        end
    endgenerate

    always @(posedge clk) begin
        if (local_reset[0])
            slot_free <= 1'b0;
        else
            slot_free <= releasing;
    end

    // Slot records
    genvar index;
    generate
        for (index = 0; index < 21; index = index + 1) begin : record
            wire [12:0] done = done_copies[13*(index / 11) +: 13];
            wire        write = done_valid & (done[4:0] == index);
            wire        record_reset = local_reset[1 + index / 7];
            reg         oldest;
            reg         ready;
            reg  [3:0]  last_layer;
            reg  [3:0]  symbol;

            always @(posedge clk) begin
                if (record_reset)
                    oldest <= (index == 0);
                else if (releasing)
                    oldest <= oldest_slot[(index + 20) % 21];
            end

            always @(posedge clk) begin
                if (record_reset)
                    ready <= 1'b0;
                else if (write)
                    ready <= 1'b1;
                else if (releasing & oldest)
                    ready <= 1'b0;
            end

            always @(posedge clk) begin
                if (write) begin
                    last_layer <= done[8:5];
                    symbol <= done[12:9];
                end
            end

            assign oldest_slot[index] = oldest;

            assign slot_ready[index] = ready;
            assign slot_last_layer[4*index +: 4] = last_layer;
            assign slot_symbol[4*index +: 4] = symbol;
        end
    endgenerate

endmodule
