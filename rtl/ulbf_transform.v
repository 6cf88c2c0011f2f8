// Transform datapath, from the input window's read port to the output
// buffer's write ports. The scheduler reads rows and sets up groups of LANES
// elements, the lanes rotate every element by its own ramp coefficient, the
// DFT forms the 16 beams of each RE-pass, and the select, round and merge
// stages write the RE's four words with the last layer's word last. Once a
// PRB starts nothing stalls, so the latency is fixed by the pipeline.
module ulbf_transform #(
    parameter LANES = 4
) (
    input  wire          clk,
    input  wire          reset,
    input  wire          scan_en,

    input  wire          job_valid,
    output wire          job_ready,
    input  wire          job_half,
    input  wire [2:0]    job_window_slot,
    input  wire [127:0]  job_descriptor,
    input  wire [2:0]    job_shift,
    input  wire [4:0]    job_output_slot,
    input  wire [3:0]    job_symbol,

    output wire          window_read_half,
    output wire          window_read_even,
    output wire [7:0]    window_read_address_even,
    output wire          window_read_odd,
    output wire [7:0]    window_read_address_odd,
    input  wire [127:0]  window_data_even,
    input  wire [127:0]  window_data_odd,
    output wire          job_read_done,

    output wire [3:0]    write_enable,
    output wire [31:0]   write_address,
    output wire [511:0]  write_data,

    output wire          prb_done_valid,
    output wire [4:0]    prb_done_slot,
    output wire [4:0]    prb_done_layers,
    output wire [3:0]    prb_done_symbol
);

    localparam ROWS = (LANES + 3) / 4;

    // Local reset copies, the input is a single register of the top's tree
    wire [ROWS+3:0] local_reset;

    ulbf_replica #(.WIDTH(1), .COPIES(ROWS + 4)) reset_copies (
        .clk    (clk),
        .value  (reset),
        .copies (local_reset)
    );

    // Scheduler
    wire                 group_valid;
    wire [2:0]           group_take;
    wire [2:0]           group_remainder;
    wire                 group_parity;
    wire                 group_load;
    wire                 group_load_odd;
    wire [4*LANES-1:0]   group_rotation;
    wire [1:0]           group_done;
    wire [1:0]           group_high;
    wire [2:0]           launch_valid;
    wire [2:0]           launch_lane;
    wire                 launch_write;
    wire [1:0]           launch_load;
    wire [3:0]           launch_re;
    wire                 launch_prb_last;
    wire [63:0]          prb_beams;
    wire [15:0]          prb_passes;
    wire [4:0]           prb_layers;
    wire [10*ROWS-1:0]   prb_first_word;
    wire                 prb_two_pass;
    wire [2:0]           prb_shift;
    wire [7:0]           prb_output_base;
    wire [4:0]           prb_output_slot;
    wire [3:0]           prb_symbol;

    ulbf_row_scheduler #(.LANES(LANES), .ROWS(ROWS)) scheduler (
        .clk                      (clk),
        .reset                    (local_reset[0]),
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
        .job_read_done            (job_read_done),
        .group_valid              (group_valid),
        .group_take               (group_take),
        .group_remainder          (group_remainder),
        .group_parity             (group_parity),
        .group_load               (group_load),
        .group_load_odd           (group_load_odd),
        .group_rotation           (group_rotation),
        .group_done               (group_done),
        .group_high               (group_high),
        .launch_valid             (launch_valid),
        .launch_lane              (launch_lane),
        .launch_write             (launch_write),
        .launch_load              (launch_load),
        .launch_re                (launch_re),
        .launch_prb_last          (launch_prb_last),
        .prb_beams                (prb_beams),
        .prb_passes               (prb_passes),
        .prb_layers               (prb_layers),
        .prb_first_word           (prb_first_word),
        .prb_two_pass             (prb_two_pass),
        .prb_shift                (prb_shift),
        .prb_output_base          (prb_output_base),
        .prb_output_slot          (prb_output_slot),
        .prb_symbol               (prb_symbol)
    );

    // Ramp lanes
    wire [544*ROWS-1:0] rows;
    wire [16*ROWS-1:0]  row_valid;
    wire [32*ROWS-1:0]  row_index;

    ulbf_ramp_lanes #(.LANES(LANES), .ROWS(ROWS)) lanes (
        .clk              (clk),
        .reset            (local_reset[1]),
        .scan_en          (scan_en),
        .window_data_even (window_data_even),
        .window_data_odd  (window_data_odd),
        .group_valid      (group_valid),
        .group_take       (group_take),
        .group_remainder  (group_remainder),
        .group_parity     (group_parity),
        .group_load       (group_load),
        .group_load_odd   (group_load_odd),
        .group_rotation   (group_rotation),
        .group_done       (group_done),
        .group_high       (group_high),
        .rows             (rows),
        .row_valid        (row_valid),
        .row_index        (row_index)
    );

    // Spatial DFT
    wire [672*ROWS-1:0] holding;

    ulbf_spatial_dft #(.ROWS(ROWS)) dft (
        .clk       (clk),
        .reset     (local_reset[2]),
        .scan_en   (scan_en),
        .rows      (rows),
        .row_valid (row_valid),
        .row_index (row_index),
        .holding   (holding)
    );

    // Layer select, one lane per holding register
    wire [176*ROWS-1:0] words;
    wire [ROWS-1:0]     word_valid;
    wire [52*ROWS-1:0]  word_target;
    wire [13*ROWS-1:0]  word_park;
    wire [2*ROWS-1:0]   word_done;
    wire [2*ROWS-1:0]   word_index;
    wire [48*ROWS-1:0]  word_pick;
    wire [16*ROWS-1:0]  word_mask;
    wire [8*ROWS-1:0]   word_address;
    wire [5*ROWS-1:0]   word_slot;
    wire [5*ROWS-1:0]   word_layers;
    wire [4*ROWS-1:0]   word_symbol;

    genvar lane;
    generate
        for (lane = 0; lane < ROWS; lane = lane + 1) begin : selects
            ulbf_layer_select #(.ROWS(ROWS)) select (
                .clk             (clk),
                .reset           (local_reset[3 + lane]),
                .scan_en         (scan_en),
                .holding         (holding[672*lane +: 672]),
                .launch          (launch_valid & (lane ? launch_lane : ~launch_lane)),
                .launch_write    (launch_write),
                .launch_load     (launch_load),
                .launch_re       (launch_re),
                .launch_prb_last (launch_prb_last),
                .prb_beams       (prb_beams),
                .prb_passes      (prb_passes),
                .prb_layers      (prb_layers),
                .prb_first_word  (prb_first_word[10*lane +: 10]),
                .prb_two_pass    (prb_two_pass),
                .prb_shift       (prb_shift),
                .prb_output_base (prb_output_base),
                .prb_output_slot (prb_output_slot),
                .prb_symbol      (prb_symbol),
                .word            (words[176*lane +: 176]),
                .word_valid      (word_valid[lane]),
                .word_target     (word_target[52*lane +: 52]),
                .word_park       (word_park[13*lane +: 13]),
                .word_done       (word_done[2*lane +: 2]),
                .word_index      (word_index[2*lane +: 2]),
                .word_pick       (word_pick[48*lane +: 48]),
                .word_mask       (word_mask[16*lane +: 16]),
                .word_address    (word_address[8*lane +: 8]),
                .word_slot       (word_slot[5*lane +: 5]),
                .word_layers     (word_layers[5*lane +: 5]),
                .word_symbol     (word_symbol[4*lane +: 4])
            );
        end
    endgenerate

    // Round, merge and write
    ulbf_layer_merge #(.ROWS(ROWS)) merge (
        .clk             (clk),
        .reset           (local_reset[ROWS + 3]),
        .scan_en         (scan_en),
        .words           (words),
        .word_valid      (word_valid),
        .word_target     (word_target),
        .word_park       (word_park),
        .word_done       (word_done),
        .word_index      (word_index),
        .word_pick       (word_pick),
        .word_mask       (word_mask),
        .word_address    (word_address),
        .word_slot       (word_slot),
        .word_layers     (word_layers),
        .word_symbol     (word_symbol),
        .write_enable    (write_enable),
        .write_address   (write_address),
        .write_data      (write_data),
        .prb_done_valid  (prb_done_valid),
        .prb_done_slot   (prb_done_slot),
        .prb_done_layers (prb_done_layers),
        .prb_done_symbol (prb_done_symbol)
    );

endmodule
