// Output reorder buffer with its layer-major readout. The transform writes
// each RE's four words into SRAM r mod 4 of a 21-slot buffer, and every SRAM
// has its own read lane that walks the beats of the completed PRBs in
// completion order whenever no write holds its port. Each lane feeds a short
// sample queue, and a beat leaves once all four queues hold a sample.
module ulbf_output_reorder (
    input  wire          clk,
    input  wire          reset,
    input  wire          lane_reset,
    input  wire          scan_en,

    input  wire [3:0]    write_enable,
    input  wire [31:0]   write_address,
    input  wire [511:0]  write_data,

    input  wire          prb_done_valid,
    input  wire [4:0]    prb_done_slot,
    input  wire [4:0]    prb_done_layers,
    input  wire [3:0]    prb_done_symbol,

    output wire          slot_free,
    output wire          prb_sent,

    output wire [127:0]  layer_tdata,
    output wire          layer_tvalid,
    output wire          layer_tlast,
    output wire [7:0]    layer_tuser,
    input  wire          layer_tready
);

    // Seven entries are the fewest that keep every SRAM port busy with
    // back-to-back one-offset 16-layer PRBs. Six lose two cycles a PRB.
    localparam DEPTH = 7;

    // Slot records
    wire [20:0] slot_ready;
    wire [83:0] slot_last_layer;
    wire [83:0] slot_symbol;
    wire [3:0]  lane_finished;

    ulbf_slot_table slot_table (
        .clk             (clk),
        .reset           (reset),
        .prb_done_valid  (prb_done_valid),
        .prb_done_slot   (prb_done_slot),
        .prb_done_layers (prb_done_layers),
        .prb_done_symbol (prb_done_symbol),
        .lane_finished   (lane_finished),
        .slot_ready      (slot_ready),
        .slot_last_layer (slot_last_layer),
        .slot_symbol     (slot_symbol),
        .slot_free       (slot_free)
    );

    // Read lanes, on their own copy of the compute reset
    wire [3:0]   pop;
    wire [3:0]   ram_enable;
    wire [3:0]   ram_write;
    wire [31:0]  ram_address;
    wire [511:0] ram_write_data;
    wire [511:0] ram_read_data;
    wire [7:0]   push;
    wire [127:0] push_sample;
    wire [3:0]   push_layer;
    wire [3:0]   push_symbol;
    wire         push_last;

    // Only lane 0 carries the beat's layer, symbol and last flag on to its
    // queue, because the four lanes read the same beats in the same order.
    ulbf_read_lane #(
        .DEPTH (DEPTH)
    ) lane_0 (
        .clk             (clk),
        .reset           (lane_reset),
        .scan_en         (scan_en),
        .write_enable    (write_enable[0]),
        .write_address   (write_address[7:0]),
        .write_data      (write_data[127:0]),
        .slot_ready      (slot_ready),
        .slot_last_layer (slot_last_layer),
        .slot_symbol     (slot_symbol),
        .ram_enable      (ram_enable[0]),
        .ram_write       (ram_write[0]),
        .ram_address     (ram_address[7:0]),
        .ram_write_data  (ram_write_data[127:0]),
        .ram_read_data   (ram_read_data[127:0]),
        .pop             (pop[0]),
        .push            (push[1:0]),
        .push_sample     (push_sample[31:0]),
        .push_layer      (push_layer),
        .push_symbol     (push_symbol),
        .push_last       (push_last),
        .finished        (lane_finished[0])
    );

    ulbf_read_lane #(
        .DEPTH (DEPTH)
    ) lane_1 (
        .clk             (clk),
        .reset           (lane_reset),
        .scan_en         (scan_en),
        .write_enable    (write_enable[1]),
        .write_address   (write_address[15:8]),
        .write_data      (write_data[255:128]),
        .slot_ready      (slot_ready),
        .slot_last_layer (slot_last_layer),
        .slot_symbol     (slot_symbol),
        .ram_enable      (ram_enable[1]),
        .ram_write       (ram_write[1]),
        .ram_address     (ram_address[15:8]),
        .ram_write_data  (ram_write_data[255:128]),
        .ram_read_data   (ram_read_data[255:128]),
        .pop             (pop[1]),
        .push            (push[3:2]),
        .push_sample     (push_sample[63:32]),
        .push_layer      (),
        .push_symbol     (),
        .push_last       (),
        .finished        (lane_finished[1])
    );

    ulbf_read_lane #(
        .DEPTH (DEPTH)
    ) lane_2 (
        .clk             (clk),
        .reset           (lane_reset),
        .scan_en         (scan_en),
        .write_enable    (write_enable[2]),
        .write_address   (write_address[23:16]),
        .write_data      (write_data[383:256]),
        .slot_ready      (slot_ready),
        .slot_last_layer (slot_last_layer),
        .slot_symbol     (slot_symbol),
        .ram_enable      (ram_enable[2]),
        .ram_write       (ram_write[2]),
        .ram_address     (ram_address[23:16]),
        .ram_write_data  (ram_write_data[383:256]),
        .ram_read_data   (ram_read_data[383:256]),
        .pop             (pop[2]),
        .push            (push[5:4]),
        .push_sample     (push_sample[95:64]),
        .push_layer      (),
        .push_symbol     (),
        .push_last       (),
        .finished        (lane_finished[2])
    );

    ulbf_read_lane #(
        .DEPTH (DEPTH)
    ) lane_3 (
        .clk             (clk),
        .reset           (lane_reset),
        .scan_en         (scan_en),
        .write_enable    (write_enable[3]),
        .write_address   (write_address[31:24]),
        .write_data      (write_data[511:384]),
        .slot_ready      (slot_ready),
        .slot_last_layer (slot_last_layer),
        .slot_symbol     (slot_symbol),
        .ram_enable      (ram_enable[3]),
        .ram_write       (ram_write[3]),
        .ram_address     (ram_address[31:24]),
        .ram_write_data  (ram_write_data[511:384]),
        .ram_read_data   (ram_read_data[511:384]),
        .pop             (pop[3]),
        .push            (push[7:6]),
        .push_sample     (push_sample[127:96]),
        .push_layer      (),
        .push_symbol     (),
        .push_last       (),
        .finished        (lane_finished[3])
    );

    // SRAMs
    ulbf_window_ram ram_0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (ram_enable[0]),
        .write      (ram_write[0]),
        .address    (ram_address[7:0]),
        .write_data (ram_write_data[127:0]),
        .read_data  (ram_read_data[127:0])
    );

    ulbf_window_ram ram_1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (ram_enable[1]),
        .write      (ram_write[1]),
        .address    (ram_address[15:8]),
        .write_data (ram_write_data[255:128]),
        .read_data  (ram_read_data[255:128])
    );

    ulbf_window_ram ram_2 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (ram_enable[2]),
        .write      (ram_write[2]),
        .address    (ram_address[23:16]),
        .write_data (ram_write_data[383:256]),
        .read_data  (ram_read_data[383:256])
    );

    ulbf_window_ram ram_3 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (ram_enable[3]),
        .write      (ram_write[3]),
        .address    (ram_address[31:24]),
        .write_data (ram_write_data[511:384]),
        .read_data  (ram_read_data[511:384])
    );

    // Sample queues
    // Each queue's head valid flag has five copies: [q] for the pop of queue
    // q and read lane q, [4] for the layer port. Every queue and its lane pop
    // with the beat, each from its own copies of the five flags behind the
    // pop, so that no register steers the pop logic of all four queues.
    wire [19:0]  head_valid;
    wire [127:0] head_sample;
    wire [3:0]   head_layer;
    wire [3:0]   head_symbol;
    wire         head_last;

    ulbf_sample_queue #(
        .WIDTH        (41),
        .DEPTH        (DEPTH),
        .VALID_COPIES (5)
    ) queue_0 (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .push       (push[1:0]),
        .push_data  ({push_last, push_symbol, push_layer, push_sample[31:0]}),
        .pop        (pop[0]),
        .head_valid (head_valid[4:0]),
        .head_data  ({head_last, head_symbol, head_layer, head_sample[31:0]})
    );

    ulbf_sample_queue #(
        .WIDTH        (32),
        .DEPTH        (DEPTH),
        .VALID_COPIES (5)
    ) queue_1 (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .push       (push[3:2]),
        .push_data  (push_sample[63:32]),
        .pop        (pop[1]),
        .head_valid (head_valid[9:5]),
        .head_data  (head_sample[63:32])
    );

    ulbf_sample_queue #(
        .WIDTH        (32),
        .DEPTH        (DEPTH),
        .VALID_COPIES (5)
    ) queue_2 (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .push       (push[5:4]),
        .push_data  (push_sample[95:64]),
        .pop        (pop[2]),
        .head_valid (head_valid[14:10]),
        .head_data  (head_sample[95:64])
    );

    ulbf_sample_queue #(
        .WIDTH        (32),
        .DEPTH        (DEPTH),
        .VALID_COPIES (5)
    ) queue_3 (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .push       (push[7:6]),
        .push_data  (push_sample[127:96]),
        .pop        (pop[3]),
        .head_valid (head_valid[19:15]),
        .head_data  (head_sample[127:96])
    );

    wire [3:0] beat_ready;

    genvar copy;
    generate
        for (copy = 0; copy < 4; copy = copy + 1) begin : pops
            assign pop[copy] = head_valid[copy] & head_valid[5 + copy] & head_valid[10 + copy]
                             & head_valid[15 + copy] & beat_ready[copy];
        end
    endgenerate

    // Beat assembly and layer port
    ulbf_layer_output layer_output (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .beat_valid   (head_valid[4] & head_valid[9] & head_valid[14] & head_valid[19]),
        .beat_data    (head_sample),
        .beat_user    ({head_symbol, head_layer}),
        .beat_last    (head_last),
        .beat_ready   (beat_ready),
        .layer_tdata  (layer_tdata),
        .layer_tvalid (layer_tvalid),
        .layer_tlast  (layer_tlast),
        .layer_tuser  (layer_tuser),
        .layer_tready (layer_tready),
        .prb_sent     (prb_sent)
    );

endmodule
