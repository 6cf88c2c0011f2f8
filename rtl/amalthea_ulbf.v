// Amalthea-ULBF uplink beam combiner, top level
module amalthea_ulbf #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire [127:0] antenna_tdata,
    input  wire [3:0]   antenna_tuser,
    input  wire         antenna_tvalid,
    input  wire         antenna_tlast,
    output wire         antenna_tready,
    input  wire [127:0] descriptor_tdata,
    input  wire         descriptor_tvalid,
    input  wire         descriptor_tlast,
    output wire         descriptor_tready,
    output wire [127:0] layer_tdata,
    output wire [7:0]   layer_tuser,
    output wire         layer_tvalid,
    output wire         layer_tlast,
    input  wire         layer_tready,
    input  wire         ring_in_valid,
    input  wire [15:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [15:0]  ring_out_data,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // Compute reset tree
    // Each unit gets its own copy, the output reorder two, and builds its own
    // local copies from it, so every register of the front end sees the
    // reset at the same cycle.
    wire [8:0] compute_reset;

    ulbf_reset_sync #(.COPIES(9)) compute_reset_tree (
        .clk     (clk),
        .reset_n (rst_n),
        .reset   (compute_reset)
    );

    // Ring reset tree
    wire [1:0] ring_reset;

    ulbf_reset_sync #(.COPIES(2)) ring_reset_tree (
        .clk     (ring_clk),
        .reset_n (ring_rst_n),
        .reset   (ring_reset)
    );

    // Antenna input
    wire         write_valid;
    wire         write_half;
    wire         close_half;
    wire         write_odd;
    wire [7:0]   write_address;
    wire [127:0] write_data;
    wire         half_start;
    wire         half_close;
    wire [3:0]   half_close_count;
    wire [1:0]   half_free;
    wire [1:0]   half_closed;

    wire         record_valid;
    wire         record_half;
    wire [2:0]   record_slot;
    wire [3:0]   record_symbol;
    wire         record_last;
    wire         record_short;
    wire         record_pop;
    wire         short_event;

    ulbf_antenna_input antenna_input (
        .clk            (clk),
        .reset          (compute_reset[0]),
        .scan_en        (scan_en),
        .antenna_tdata  (antenna_tdata),
        .antenna_tuser  (antenna_tuser),
        .antenna_tvalid (antenna_tvalid),
        .antenna_tlast  (antenna_tlast),
        .antenna_tready (antenna_tready),
        .half_free      (half_free),
        .write_valid    (write_valid),
        .write_half     (write_half),
        .write_odd      (write_odd),
        .write_address  (write_address),
        .write_data     (write_data),
        .half_start     (half_start),
        .half_close     (half_close),
        .half_close_count (half_close_count),
        .close_half     (close_half),
        .record_valid   (record_valid),
        .record_half    (record_half),
        .record_slot    (record_slot),
        .record_symbol  (record_symbol),
        .record_last    (record_last),
        .record_short   (record_short),
        .record_pop     (record_pop),
        .short_event    (short_event)
    );

    // Descriptor FIFO
    wire         descriptor_valid;
    wire [127:0] descriptor;
    wire [3:0]   descriptor_symbol;
    wire         descriptor_last;
    wire         descriptor_malformed;
    wire         descriptor_pop;

    ulbf_descriptor_fifo descriptor_fifo (
        .clk               (clk),
        .reset             (compute_reset[1]),
        .scan_en           (scan_en),
        .descriptor_tdata  (descriptor_tdata),
        .descriptor_tvalid (descriptor_tvalid),
        .descriptor_tlast  (descriptor_tlast),
        .descriptor_tready (descriptor_tready),
        .head_valid        (descriptor_valid),
        .head_descriptor   (descriptor),
        .head_symbol       (descriptor_symbol),
        .head_last         (descriptor_last),
        .head_malformed    (descriptor_malformed),
        .head_pop          (descriptor_pop)
    );

    // Input window
    wire         release_valid;
    wire         release_half;
    wire         window_read_half;
    wire         window_read_even;
    wire [7:0]   window_read_address_even;
    wire         window_read_odd;
    wire [7:0]   window_read_address_odd;
    wire [127:0] window_data_even;
    wire [127:0] window_data_odd;

    ulbf_input_window input_window (
        .clk               (clk),
        .reset             (compute_reset[2]),
        .scan_en           (scan_en),
        .write_valid       (write_valid),
        .write_half        (write_half),
        .write_odd         (write_odd),
        .write_address     (write_address),
        .write_data        (write_data),
        .half_start        (half_start),
        .half_close        (half_close),
        .release_valid     (release_valid),
        .release_half      (release_half),
        .half_free         (half_free),
        .half_closed       (half_closed),
        .read_half         (window_read_half),
        .read_even         (window_read_even),
        .read_address_even (window_read_address_even),
        .read_odd          (window_read_odd),
        .read_address_odd  (window_read_address_odd),
        .read_data_even    (window_data_even),
        .read_data_odd     (window_data_odd)
    );

    // Sequencer
    wire [2:0]   shift;
    wire         settings_valid;
    wire         slot_free;
    wire         prb_sent;

    wire         job_valid;
    wire         job_ready;
    wire         job_half;
    wire [2:0]   job_window_slot;
    wire [127:0] job_descriptor;
    wire [2:0]   job_shift;
    wire [4:0]   job_output_slot;
    wire [3:0]   job_symbol;
    wire         job_read_done;

    wire         mismatch_event;
    wire         symbol_drop_event;
    wire         malformed_event;

    ulbf_sequencer sequencer (
        .clk                  (clk),
        .reset                (compute_reset[3]),
        .scan_en              (scan_en),
        .record_valid         (record_valid),
        .record_half          (record_half),
        .record_slot          (record_slot),
        .record_symbol        (record_symbol),
        .record_last          (record_last),
        .record_short         (record_short),
        .record_pop           (record_pop),
        .descriptor_valid     (descriptor_valid),
        .descriptor           (descriptor),
        .descriptor_symbol    (descriptor_symbol),
        .descriptor_last      (descriptor_last),
        .descriptor_malformed (descriptor_malformed),
        .descriptor_pop       (descriptor_pop),
        .half_closed          (half_closed),
        .close_valid          (half_close),
        .close_half           (close_half),
        .close_count          (half_close_count),
        .release_valid        (release_valid),
        .release_half         (release_half),
        .shift                (shift),
        .settings_valid       (settings_valid),
        .slot_free            (slot_free),
        .job_valid            (job_valid),
        .job_ready            (job_ready),
        .job_half             (job_half),
        .job_window_slot      (job_window_slot),
        .job_descriptor       (job_descriptor),
        .job_shift            (job_shift),
        .job_output_slot      (job_output_slot),
        .job_symbol           (job_symbol),
        .job_read_done        (job_read_done),
        .mismatch_event       (mismatch_event),
        .symbol_drop_event    (symbol_drop_event),
        .malformed_event      (malformed_event)
    );

    // Transform
    wire [3:0]   write_enable;
    wire [31:0]  output_write_address;
    wire [511:0] output_write_data;
    wire         prb_done_valid;
    wire [4:0]   prb_done_slot;
    wire [4:0]   prb_done_layers;
    wire [3:0]   prb_done_symbol;

    ulbf_transform #(.LANES(LANES)) transform (
        .clk                      (clk),
        .reset                    (compute_reset[6]),
        .scan_en                  (scan_en),
        .job_valid                (job_valid),
        .job_ready                (job_ready),
        .job_half                 (job_half),
        .job_window_slot          (job_window_slot),
        .job_descriptor           (job_descriptor),
        .job_shift                (job_shift),
        .job_output_slot          (job_output_slot),
        .job_symbol               (job_symbol),
        .window_read_half         (window_read_half),
        .window_read_even         (window_read_even),
        .window_read_address_even (window_read_address_even),
        .window_read_odd          (window_read_odd),
        .window_read_address_odd  (window_read_address_odd),
        .window_data_even         (window_data_even),
        .window_data_odd          (window_data_odd),
        .job_read_done            (job_read_done),
        .write_enable             (write_enable),
        .write_address            (output_write_address),
        .write_data               (output_write_data),
        .prb_done_valid           (prb_done_valid),
        .prb_done_slot            (prb_done_slot),
        .prb_done_layers          (prb_done_layers),
        .prb_done_symbol          (prb_done_symbol)
    );

    // Output reorder
    ulbf_output_reorder output_reorder (
        .clk             (clk),
        .reset           (compute_reset[7]),
        .lane_reset      (compute_reset[8]),
        .scan_en         (scan_en),
        .write_enable    (write_enable),
        .write_address   (output_write_address),
        .write_data      (output_write_data),
        .prb_done_valid  (prb_done_valid),
        .prb_done_slot   (prb_done_slot),
        .prb_done_layers (prb_done_layers),
        .prb_done_symbol (prb_done_symbol),
        .slot_free       (slot_free),
        .prb_sent        (prb_sent),
        .layer_tdata     (layer_tdata),
        .layer_tvalid    (layer_tvalid),
        .layer_tlast     (layer_tlast),
        .layer_tuser     (layer_tuser),
        .layer_tready    (layer_tready)
    );

    // Status counts
    wire [79:0] status;

    ulbf_status status_counts (
        .clk               (clk),
        .reset             (compute_reset[4]),
        .mismatch_event    (mismatch_event),
        .symbol_drop_event (symbol_drop_event),
        .malformed_event   (malformed_event),
        .short_event       (short_event),
        .prb_sent          (prb_sent),
        .status            (status)
    );

    // Settings crossing and ring node
    wire [2:0]  ring_shift;
    wire [79:0] ring_status;
    wire        ring_status_load;

    ulbf_settings_sync settings_sync (
        .clk              (clk),
        .reset            (compute_reset[5]),
        .ring_clk         (ring_clk),
        .ring_reset       (ring_reset[1]),
        .scan_en          (scan_en),
        .status           (status),
        .shift            (shift),
        .settings_valid   (settings_valid),
        .ring_shift       (ring_shift),
        .ring_status      (ring_status),
        .ring_status_load (ring_status_load)
    );

    ulbf_ring_node ring_node (
        .ring_clk       (ring_clk),
        .ring_reset     (ring_reset[0]),
        .scan_en        (scan_en),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .status         (ring_status),
        .status_load    (ring_status_load),
        .shift          (ring_shift)
    );

    // Scan chains are stitched after placement
    assign scan_out = 16'd0;

endmodule
