// Row scheduler: takes PRB jobs, reads their rows from the input window and
// cuts the element stream into groups of LANES. The make-up of each group
// (remainder, rows read, rotation index of every lane, rows finished) is
// decided here and travels three cycles to meet its data. The read of an
// RE-pass's last row also launches its layer select a fixed number of cycles
// later, so the latency depends on the read and not on the group.
module ulbf_row_scheduler #(
    parameter LANES = 4,
    parameter ROWS = (LANES + 3) / 4
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 scan_en,

    input  wire                 job_valid,
    output wire                 job_ready,
    input  wire                 job_half,
    input  wire [2:0]           job_window_slot,
    input  wire [127:0]         job_descriptor,
    input  wire [2:0]           job_shift,
    input  wire [4:0]           job_output_slot,
    input  wire [3:0]           job_symbol,

    output wire                 window_read_half,
    output wire                 window_read_even,
    output wire [7:0]           window_read_address_even,
    output wire                 window_read_odd,
    output wire [7:0]           window_read_address_odd,
    output wire                 job_read_done,

    output wire                 group_valid,
    output wire [2:0]           group_take,
    output wire [2:0]           group_remainder,
    output wire                 group_parity,
    output wire                 group_load,
    output wire                 group_load_odd,
    output wire [4*LANES-1:0]   group_rotation,
    output wire [1:0]           group_done,
    output wire [1:0]           group_high,

    output wire [2:0]           launch_valid,
    output wire [2:0]           launch_lane,
    output wire                 launch_write,
    output wire [1:0]           launch_load,
    output wire [3:0]           launch_re,
    output wire                 launch_prb_last,

    output reg  [63:0]          prb_beams,
    output reg  [15:0]          prb_passes,
    output reg  [4:0]           prb_layers,
    output wire [10*ROWS-1:0]   prb_first_word,
    output reg                  prb_two_pass,
    output reg  [2:0]           prb_shift,
    output reg  [7:0]           prb_output_base,
    output reg  [4:0]           prb_output_slot,
    output reg  [3:0]           prb_symbol
);

    // Registers from the read to the select lane's input. A row that ends
    // in the group after the one that starts it finishes a cycle late, and
    // only LANES = 4 never has such rows.
    localparam LAUNCH_DELAY = (LANES == 4) ? 8 : 9;
    localparam GROUP_WIDTH = 4 * LANES + 13;
    localparam LAUNCH_WIDTH = 8;

    // Reset copies, one for the job and read state and one for the pipes
    wire [1:0] local_reset;

    ulbf_replica #(.WIDTH(1), .COPIES(2)) reset_copies (
        .clk    (clk),
        .value  (reset),
        .copies (local_reset)
    );

    // Position in the row stream of a job
    function [6:0] step;
        input [3:0] re;
        input       pass;
        input [1:0] row;
        input       two_pass;
        begin
            if (row != 2'd3)
                step = {re, pass, row + 2'd1};
            else if (pass != two_pass)
                step = {re, 1'b1, 2'd0};
            else
                step = {re + 4'd1, 1'b0, 2'd0};
        end
    endfunction

    function last_row;
        input [3:0] re;
        input       pass;
        input [1:0] row;
        input       two_pass;
        begin
            last_row = (re == 4'd11) && (pass == two_pass) && (row == 2'd3);
        end
    endfunction

    // Descriptor fields
    wire [63:0] job_beams;
    wire [15:0] job_passes;

    genvar layer;
    generate
        for (layer = 0; layer < 16; layer = layer + 1) begin : fields
            assign job_beams[4*layer +: 4] = job_descriptor[32 + 6*layer +: 4];
            assign job_passes[layer] = job_descriptor[36 + 6*layer];
        end
    endgenerate

    // Waiting job
    reg        job_ready_register;
    reg        next_valid;
    reg        next_half;
    reg [7:0]  next_window_base;
    reg        next_two_pass;
    reg [7:0]  next_offsets;
    reg [63:0] next_beams;
    reg [15:0] next_passes;
    reg [4:0]  next_layers;
    reg [1:0]  next_first_word;
    reg [2:0]  next_shift;
    reg [7:0]  next_output_base;
    reg [4:0]  next_output_slot;
    reg [3:0]  next_symbol;

    // First word written for an RE, ((L-1) div 4 + 1) mod 4
    wire [4:0] job_last_layer = job_descriptor[4:0] - 5'd1;
    wire [1:0] job_first_word = job_last_layer[3:2] + 2'd1;

    wire take_job = job_valid && job_ready_register;
    wire next_clock;

    ulbf_clock_gate next_gate (
        .clk       (clk),
        .enable    (take_job),
        .reset     (local_reset[0]),
        .scan_en   (scan_en),
        .gated_clk (next_clock)
    );

    always @(posedge next_clock) begin
        next_half <= job_half;
        next_window_base <= {1'b0, job_window_slot, 4'd0} + {2'd0, job_window_slot, 3'd0};
        next_two_pass <= job_descriptor[5];
        next_offsets <= job_descriptor[13:6];
        next_beams <= job_beams;
        next_passes <= job_passes;
        next_layers <= job_descriptor[4:0];
        next_first_word <= job_first_word;
        next_shift <= job_shift;
        next_output_base <= {job_output_slot, 3'd0} + {1'b0, job_output_slot, 2'd0};
        next_output_slot <= job_output_slot;
        next_symbol <= job_symbol;
    end

    // Running job
    reg        current_valid;
    reg        current_half;
    reg [7:0]  current_window_base;
    reg        current_two_pass;
    reg [7:0]  current_offsets;
    reg [3:0]  current_re;
    reg        current_pass;
    reg [1:0]  current_row;

    // The next two positions of the running job and whether they end it,
    // kept ready so the issue decision does not wait for two steps
    reg        current_last;
    reg [6:0]  current_second;
    reg        current_second_last;
    reg [6:0]  current_third;

    // Elements read but not yet taken, all from one row. The count has a
    // copy for the rotation index of each lane and one for the rest.
    wire [3*LANES+2:0] remainder_copies;
    wire [2:0]         remainder = remainder_copies[2:0];
    reg  [1:0]         remainder_row;
    reg  [3:0]         remainder_base;
    reg  [1:0]         remainder_step;

    // Rows wanted this cycle
    wire [3:0] shortfall = LANES - remainder;
    wire [1:0] wanted = (shortfall > 4'd4) ? 2'd2 : (shortfall != 4'd0) ? 2'd1 : 2'd0;

    // First row of this cycle, from the running job or else from the
    // waiting one, which then becomes the running job
    wire       first_current = (wanted != 2'd0) && current_valid;
    wire       first_next = (wanted != 2'd0) && !current_valid && next_valid;
    wire       first_issue = first_current || first_next;

    wire       issue_half = first_next ? next_half : current_half;
    wire [7:0] issue_window_base = first_next ? next_window_base : current_window_base;
    wire       issue_two_pass = first_next ? next_two_pass : current_two_pass;
    wire [7:0] issue_offsets = first_next ? next_offsets : current_offsets;

    wire [3:0] first_re = first_next ? 4'd0 : current_re;
    wire       first_pass = first_next ? 1'b0 : current_pass;
    wire [1:0] first_row = first_next ? 2'd0 : current_row;
    wire       first_last = !first_next && current_last;

    wire [6:0] second_position = first_next ? 7'd1 : current_second;
    wire [3:0] second_re = second_position[6:3];
    wire       second_pass = second_position[2];
    wire [1:0] second_row = second_position[1:0];
    wire       second_last = !first_next && current_second_last;
    wire [6:0] third_position = first_next ? 7'd2 : current_third;

    // Second row, always the same job so both reads share one half. At
    // LANES = 5 a group can hold the last row of one job and the first
    // element of the next, and the two reads may need different halves. We
    // read that last row a cycle early instead, on the port the previous
    // group left free, and keep it whole in the remainder.
    wire       prefetch = (LANES == 5) && (remainder == 3'd1) && next_valid && second_last;
    wire       second_issue = first_issue && !first_last && ((wanted == 2'd2) || (first_current && prefetch));

    // Group size, short only when no job follows
    wire [1:0] issues = {1'b0, first_issue} + {1'b0, second_issue};
    wire [3:0] available = {1'b0, remainder} + {issues, 2'd0};
    wire [2:0] take = (available > LANES) ? LANES : available[2:0];
    wire [2:0] remainder_next = available - {1'b0, take};

    // Rotation bases of the rows, (m * fx) mod 16 and fy
    wire [1:0] first_fx = first_pass ? issue_offsets[5:4] : issue_offsets[1:0];
    wire [1:0] first_fy = first_pass ? issue_offsets[7:6] : issue_offsets[3:2];
    wire [1:0] second_fx = second_pass ? issue_offsets[5:4] : issue_offsets[1:0];
    wire [1:0] second_fy = second_pass ? issue_offsets[7:6] : issue_offsets[3:2];
    wire [3:0] first_base = {2'd0, first_row} * {2'd0, first_fx};
    wire [3:0] second_base = {2'd0, second_row} * {2'd0, second_fx};

    ulbf_replica #(.WIDTH(3), .COPIES(LANES + 1)) remainder_register (
        .clk    (clk),
        .value  (local_reset[0] ? 3'd0 : remainder_next),
        .copies (remainder_copies)
    );

    // Rotation index of every lane
    reg  [4*LANES-1:0] rotation;
    reg  [2:0] lane_remainder;
    reg  [3:0] lane_position;
    reg  [3:0] lane_base;
    reg  [1:0] lane_step;
    integer lane;

    always @* begin
        rotation = {4*LANES{1'b0}};
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            lane_remainder = remainder_copies[3*lane + 3 +: 3];
            lane_position = lane - lane_remainder;
            if (lane < lane_remainder) begin
                lane_base = remainder_base;
                lane_step = remainder_step;
            end else if (lane < lane_remainder + 4) begin
                lane_base = first_base;
                lane_step = first_fy;
            end else begin
                lane_base = second_base;
                lane_step = second_fy;
            end
            rotation[4*lane +: 4] = lane_base + {2'd0, lane_position[1:0]} * {2'd0, lane_step};
        end
    end

    // Rows finished by this group, indexed by row parity
    wire       remainder_done = (remainder != 3'd0);
    wire       first_done = first_issue && ({1'b0, remainder} + 4'd4 <= {1'b0, take});
    wire [1:0] done;
    wire [1:0] high;

    assign done[0] = (remainder_done && !remainder_row[0]) || (first_done && !first_row[0]);
    assign done[1] = (remainder_done && remainder_row[0]) || (first_done && first_row[0]);
    assign high[0] = (remainder_done && !remainder_row[0]) ? remainder_row[1] : first_row[1];
    assign high[1] = (remainder_done && remainder_row[0]) ? remainder_row[1] : first_row[1];

    wire parity = remainder_done ? remainder_row[0] : first_row[0];
    wire load_odd = second_issue ? second_row[0] : first_row[0];

    // Reads
    wire       even_first = first_issue && !first_row[0];
    wire       even_second = second_issue && !second_row[0];
    wire       odd_first = first_issue && first_row[0];
    wire       odd_second = second_issue && second_row[0];
    wire [7:0] first_address = issue_window_base + {3'd0, first_re, first_row[1]};
    wire [7:0] second_address = issue_window_base + {3'd0, second_re, second_row[1]};

    // Launch at the read of an RE-pass's last row
    wire       launch_first = first_issue && (first_row == 2'd3);
    wire       launch_second = second_issue && (second_row == 2'd3);
    wire       launch_now = launch_first || launch_second;
    wire [3:0] launch_re_now = launch_first ? first_re : second_re;
    wire       launch_pass_now = launch_first ? first_pass : second_pass;
    wire       launch_write_now = (launch_pass_now == issue_two_pass);
    wire       launch_first_pass = (launch_re_now == 4'd0) && !launch_pass_now;
    wire       launch_second_pass = issue_two_pass ? ((launch_re_now == 4'd0) && launch_pass_now) : (launch_re_now == 4'd1);

    // The second lane at ROWS = 2 takes its copy of the PRB fields at the
    // PRB's second RE-pass, while they are still in prb_*
    wire       launch_load_now = launch_first_pass || ((ROWS == 2) && launch_second_pass);
    wire       launch_last_now = (launch_re_now == 4'd11) && launch_write_now;
    reg        launch_lane_next;

    // Job intake and stream state
    wire next_valid_next = take_job || (next_valid && !first_next);

    always @(posedge clk) begin
        if (local_reset[0]) begin
            job_ready_register <= 1'b0;
            next_valid <= 1'b0;
            current_valid <= 1'b0;
            launch_lane_next <= 1'b0;
        end else begin
            job_ready_register <= !next_valid_next;
            next_valid <= next_valid_next;
            if (first_next)
                current_valid <= 1'b1;
            else if (first_current && (first_last || (second_issue && second_last)))
                current_valid <= 1'b0;
            if (launch_now && (ROWS == 2))
                launch_lane_next <= !launch_lane_next;
        end
    end

    // Positions after this cycle's rows
    wire [6:0] fourth_position = step(third_position[6:3], third_position[2], third_position[1:0], issue_two_pass);
    wire [6:0] fifth_position = step(fourth_position[6:3], fourth_position[2], fourth_position[1:0], issue_two_pass);
    wire       third_last = last_row(third_position[6:3], third_position[2], third_position[1:0], issue_two_pass);
    wire       fourth_last = last_row(fourth_position[6:3], fourth_position[2], fourth_position[1:0], issue_two_pass);

    always @(posedge clk) begin
        if (first_issue) begin
            current_re <= second_issue ? third_position[6:3] : second_re;
            current_pass <= second_issue ? third_position[2] : second_pass;
            current_row <= second_issue ? third_position[1:0] : second_row;
            current_last <= second_issue ? third_last : second_last;
            current_second <= second_issue ? fourth_position : third_position;
            current_second_last <= second_issue ? fourth_last : third_last;
            current_third <= second_issue ? fifth_position : fourth_position;
            remainder_row <= second_issue ? second_row : first_row;
            remainder_base <= second_issue ? second_base : first_base;
            remainder_step <= second_issue ? second_fy : first_fy;
        end
    end

    // PRB fields, switched at the PRB's first read
    wire job_clock;

    ulbf_clock_gate job_gate (
        .clk       (clk),
        .enable    (first_next),
        .reset     (local_reset[1]),
        .scan_en   (scan_en),
        .gated_clk (job_clock)
    );

    always @(posedge job_clock) begin
        current_half <= next_half;
        current_window_base <= next_window_base;
        current_two_pass <= next_two_pass;
        current_offsets <= next_offsets;
        prb_beams <= next_beams;
        prb_passes <= next_passes;
        prb_layers <= next_layers;
        prb_two_pass <= next_two_pass;
        prb_shift <= next_shift;
        prb_output_base <= next_output_base;
        prb_output_slot <= next_output_slot;
        prb_symbol <= next_symbol;
    end

    // Five copies of the first word for each select lane, one for the word
    // number and one per slot
    ulbf_replica #(.WIDTH(2), .COPIES(5*ROWS)) first_word_copies (
        .clk    (job_clock),
        .value  (next_first_word),
        .copies (prb_first_word)
    );

    // Read port
    reg       read_half;
    reg       read_even;
    reg       read_odd;
    reg [7:0] read_address_even;
    reg [7:0] read_address_odd;
    reg       read_done;

    always @(posedge clk) begin
        if (local_reset[0]) begin
            read_even <= 1'b0;
            read_odd <= 1'b0;
            read_done <= 1'b0;
        end else begin
            read_even <= even_first || even_second;
            read_odd <= odd_first || odd_second;
            read_done <= (first_issue && first_last) || (second_issue && second_last);
        end
    end

    always @(posedge clk) begin
        read_half <= issue_half;
        read_address_even <= even_first ? first_address : second_address;
        read_address_odd <= odd_first ? first_address : second_address;
    end

    // Group records, three cycles to the data
    reg  [2:0]             group_valid_pipe;
    reg  [3*GROUP_WIDTH-1:0] group_pipe;
    wire [GROUP_WIDTH-1:0] group_now = {high, done, rotation, load_odd, first_issue, parity, remainder, take};

    always @(posedge clk) begin
        if (local_reset[1])
            group_valid_pipe <= 3'd0;
        else
            group_valid_pipe <= {group_valid_pipe[1:0], (take != 3'd0)};
    end

    always @(posedge clk)
        group_pipe <= {group_pipe[2*GROUP_WIDTH-1:0], group_now};

    wire [GROUP_WIDTH-1:0] group_out = group_pipe[3*GROUP_WIDTH-1 -: GROUP_WIDTH];

    assign group_valid = group_valid_pipe[2];
    assign group_take = group_out[2:0];
    assign group_remainder = group_out[5:3];
    assign group_parity = group_out[6];
    assign group_load = group_out[7] && group_valid_pipe[2];
    assign group_load_odd = group_out[8];
    assign group_rotation = group_out[4*LANES+8:9];
    assign group_done = group_out[4*LANES+10:4*LANES+9] & {2{group_valid_pipe[2]}};
    assign group_high = group_out[4*LANES+12:4*LANES+11];

    // Launch records. The valid and lane flags of the last stage come in
    // three copies for the select lanes, and the load flag in two: the word
    // sequence takes no load.
    reg  [LAUNCH_DELAY-2:0]              launch_valid_pipe;
    reg  [LAUNCH_DELAY*LAUNCH_WIDTH-1:0] launch_pipe;
    wire [LAUNCH_WIDTH-1:0]              launch_now_record = {launch_last_now, launch_re_now, launch_load_now, launch_write_now, launch_lane_next};

    always @(posedge clk) begin
        if (local_reset[1])
            launch_valid_pipe <= {(LAUNCH_DELAY-1){1'b0}};
        else
            launch_valid_pipe <= {launch_valid_pipe[LAUNCH_DELAY-3:0], launch_now};
    end

    always @(posedge clk)
        launch_pipe <= {launch_pipe[(LAUNCH_DELAY-1)*LAUNCH_WIDTH-1:0], launch_now_record};

    wire [LAUNCH_WIDTH-1:0] launch_out = launch_pipe[LAUNCH_DELAY*LAUNCH_WIDTH-1 -: LAUNCH_WIDTH];
    wire [LAUNCH_WIDTH-1:0] launch_before = launch_pipe[(LAUNCH_DELAY-1)*LAUNCH_WIDTH-1 -: LAUNCH_WIDTH];
    wire                    launch_valid_next = !local_reset[1] && launch_valid_pipe[LAUNCH_DELAY-2];
    wire [1:0]              sequence_flags;
    wire [5:0]              launch_flags;

    ulbf_replica #(.WIDTH(2), .COPIES(1)) sequence_copy (
        .clk    (clk),
        .value  ({launch_before[0], launch_valid_next}),
        .copies (sequence_flags)
    );

    ulbf_replica #(.WIDTH(3), .COPIES(2)) launch_copies (
        .clk    (clk),
        .value  ({launch_before[0], launch_before[2], launch_valid_next}),
        .copies (launch_flags)
    );

    assign launch_valid = {launch_flags[3], launch_flags[0], sequence_flags[0]};
    assign launch_load = {launch_flags[4], launch_flags[1]};
    assign launch_lane = {launch_flags[5], launch_flags[2], sequence_flags[1]};
    assign launch_write = launch_out[1];
    assign launch_re = launch_out[6:3];
    assign launch_prb_last = launch_out[7];

    // Outputs
    assign job_ready = job_ready_register;
    assign window_read_half = read_half;
    assign window_read_even = read_even;
    assign window_read_odd = read_odd;
    assign window_read_address_even = read_address_even;
    assign window_read_address_odd = read_address_odd;
    assign job_read_done = read_done;

endmodule
