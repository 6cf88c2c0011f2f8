// The sequencer pairs the PRB record at the head of the antenna queue with the
// descriptor at the head of the descriptor FIFO, applies the pairing and
// resynchronization rules, and either drops the pair or hands it to the
// transform as a job. A job starts once its window half is closed, an output
// slot is free and the settings have arrived, and takes the shift of that
// moment. A window half is released once all its PRBs are dropped or read.
module ulbf_sequencer (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         record_valid,
    input  wire         record_half,
    input  wire [2:0]   record_slot,
    input  wire [3:0]   record_symbol,
    input  wire         record_last,
    input  wire         record_short,
    output wire         record_pop,

    input  wire         descriptor_valid,
    input  wire [127:0] descriptor,
    input  wire [3:0]   descriptor_symbol,
    input  wire         descriptor_last,
    input  wire         descriptor_malformed,
    output wire         descriptor_pop,

    input  wire [1:0]   half_closed,
    input  wire         close_valid,
    input  wire         close_half,
    input  wire [3:0]   close_count,
    output reg          release_valid,
    output reg          release_half,

    input  wire [2:0]   shift,
    input  wire         settings_valid,
    input  wire         slot_free,

    output reg          job_valid,
    input  wire         job_ready,
    output reg          job_half,
    output reg  [2:0]   job_window_slot,
    output reg  [127:0] job_descriptor,
    output reg  [2:0]   job_shift,
    output reg  [4:0]   job_output_slot,
    output reg  [3:0]   job_symbol,
    input  wire         job_read_done,

    output wire         mismatch_event,
    output wire         symbol_drop_event,
    output wire         malformed_event
);

    // Local reset tree
    wire [3:0] reset_copy;

    ulbf_replica #(.WIDTH(1), .COPIES(4)) reset_tree (
        .clk    (clk),
        .value  (reset),
        .copies (reset_copy)
    );

    // Stream state
    reg antenna_discarding;
    reg descriptor_discarding;
    reg antenna_at_start;
    reg descriptor_at_start;

    reg [4:0] free_slots;
    reg [4:0] next_output_slot;

    // Pairing rules
    // Rule 1 drops the head of a discarding stream without waiting for the
    // other stream, and rules 2 to 4 need both heads. We decide in one cycle
    // and act in the next, while both heads are still in place, so the wide
    // pops and the job load start from registers. No decision is taken in the
    // cycle of an action.
    reg action_pending;
    reg action_drop_antenna;
    reg action_drop_descriptor;
    reg action_antenna_older;
    reg action_descriptor_older;
    reg action_mismatch;
    reg action_skip;
    reg action_malformed;
    reg action_start;

    wire decide = ~action_pending;
    wire antenna_drop = decide & record_valid & antenna_discarding;
    wire descriptor_drop = decide & descriptor_valid & descriptor_discarding;
    wire pairing = decide & record_valid & descriptor_valid & ~antenna_discarding & ~descriptor_discarding;

    wire [3:0] symbol_distance = descriptor_symbol - record_symbol;
    wire symbols_differ = (symbol_distance != 4'd0);
    wire antenna_older = (symbols_differ & ~symbol_distance[3]) | (symbol_distance == 4'd8);

    wire realign = pairing & antenna_at_start & descriptor_at_start & symbols_differ;
    wire mismatch = pairing & ~realign & (symbols_differ | (record_last ^ descriptor_last));
    wire regular = pairing & ~realign & ~mismatch;

    wire no_output = record_short | descriptor_malformed;
    wire skip = regular & no_output;

    wire job_open = ~job_valid | job_ready;
    wire start = regular & ~no_output & half_closed[record_half] & (free_slots != 5'd0) & settings_valid & job_open;

    always @(posedge clk) begin
        if (reset_copy[0]) begin
            action_pending <= 1'b0;
            action_drop_antenna <= 1'b0;
            action_drop_descriptor <= 1'b0;
            action_antenna_older <= 1'b0;
            action_descriptor_older <= 1'b0;
            action_mismatch <= 1'b0;
            action_skip <= 1'b0;
            action_malformed <= 1'b0;
            action_start <= 1'b0;
        end else begin
            action_pending <= antenna_drop | descriptor_drop | realign | mismatch | skip | start;
            action_drop_antenna <= antenna_drop;
            action_drop_descriptor <= descriptor_drop;
            action_antenna_older <= realign & antenna_older;
            action_descriptor_older <= realign & ~antenna_older;
            action_mismatch <= mismatch;
            action_skip <= skip;
            action_malformed <= skip & descriptor_malformed;
            action_start <= start;
        end
    end

    // Actions on the heads
    wire pair_pop = action_mismatch | action_skip | action_start;

    assign record_pop = action_drop_antenna | pair_pop;
    assign descriptor_pop = action_drop_descriptor | pair_pop;

    always @(posedge clk) begin
        if (reset_copy[0]) begin
            antenna_discarding <= 1'b0;
            descriptor_discarding <= 1'b0;
            antenna_at_start <= 1'b1;
            descriptor_at_start <= 1'b1;
        end else begin
            if (action_antenna_older)
                antenna_discarding <= 1'b1;
            else if (action_mismatch & ~record_last)
                antenna_discarding <= 1'b1;
            else if (action_drop_antenna & record_last)
                antenna_discarding <= 1'b0;

            if (action_descriptor_older)
                descriptor_discarding <= 1'b1;
            else if (action_mismatch & ~descriptor_last)
                descriptor_discarding <= 1'b1;
            else if (action_drop_descriptor & descriptor_last)
                descriptor_discarding <= 1'b0;

            if (record_pop)
                antenna_at_start <= record_last;
            if (descriptor_pop)
                descriptor_at_start <= descriptor_last;
        end
    end

    // Status events
    assign mismatch_event = action_mismatch;
    assign symbol_drop_event = action_antenna_older | action_descriptor_older;
    assign malformed_event = action_malformed;

    // Output slots
    always @(posedge clk) begin
        if (reset_copy[1]) begin
            free_slots <= 5'd21;
            next_output_slot <= 5'd0;
        end else begin
            if (action_start & ~slot_free)
                free_slots <= free_slots - 5'd1;
            else if (slot_free & ~action_start)
                free_slots <= free_slots + 5'd1;
            if (action_start)
                next_output_slot <= (next_output_slot == 5'd20) ? 5'd0 : next_output_slot + 5'd1;
        end
    end

    // Job register
    wire job_clock;

    ulbf_clock_gate job_gate (
        .clk       (clk),
        .enable    (action_start),
        .reset     (reset_copy[1]),
        .scan_en   (scan_en),
        .gated_clk (job_clock)
    );

    always @(posedge clk) begin
        if (reset_copy[1])
            job_valid <= 1'b0;
        else if (action_start)
            job_valid <= 1'b1;
        else if (job_ready)
            job_valid <= 1'b0;
    end

    always @(posedge job_clock) begin
        job_half <= record_half;
        job_window_slot <= record_slot;
        job_descriptor <= descriptor;
        job_shift <= shift;
        job_output_slot <= next_output_slot;
        job_symbol <= record_symbol;
    end

    // Window half release
    // Halves fill, and so empty, in turn. Every job_read_done therefore
    // belongs to the half that is released next. A half may close after its
    // last record was pushed, so we compare the PRBs it closed with against
    // the records popped from it rather than mark the last record.
    reg       release_pointer;
    reg [3:0] pending_a;
    reg [3:0] pending_b;
    reg       closed_a;
    reg       closed_b;
    reg [3:0] count_a;
    reg [3:0] count_b;
    reg [3:0] popped_a;
    reg [3:0] popped_b;

    wire resolved_a = closed_a & (popped_a == count_a);
    wire resolved_b = closed_b & (popped_b == count_b);
    wire release_now = release_pointer ? (resolved_b & (pending_b == 4'd0)) : (resolved_a & (pending_a == 4'd0));

    // Half A with the release pointer, and half B, on two reset copies
    always @(posedge clk) begin
        if (reset_copy[2]) begin
            release_pointer <= 1'b0;
            pending_a <= 4'd0;
            closed_a <= 1'b0;
            count_a <= 4'd0;
            popped_a <= 4'd0;
            release_valid <= 1'b0;
            release_half <= 1'b0;
        end else begin
            if (action_start & ~record_half & ~(job_read_done & ~release_pointer))
                pending_a <= pending_a + 4'd1;
            else if (job_read_done & ~release_pointer & ~(action_start & ~record_half))
                pending_a <= pending_a - 4'd1;

            if (close_valid & ~close_half) begin
                closed_a <= 1'b1;
                count_a <= close_count;
            end else if (release_now & ~release_pointer) begin
                closed_a <= 1'b0;
            end

            if (release_now & ~release_pointer)
                popped_a <= 4'd0;
            else if (record_pop & ~record_half)
                popped_a <= popped_a + 4'd1;

            release_valid <= release_now;
            release_half <= release_pointer;
            if (release_now)
                release_pointer <= ~release_pointer;
        end
    end

    always @(posedge clk) begin
        if (reset_copy[3]) begin
            pending_b <= 4'd0;
            closed_b <= 1'b0;
            count_b <= 4'd0;
            popped_b <= 4'd0;
        end else begin
            if (action_start & record_half & ~(job_read_done & release_pointer))
                pending_b <= pending_b + 4'd1;
            else if (job_read_done & release_pointer & ~(action_start & record_half))
                pending_b <= pending_b - 4'd1;

            if (close_valid & close_half) begin
                closed_b <= 1'b1;
                count_b <= close_count;
            end else if (release_now & release_pointer) begin
                closed_b <= 1'b0;
            end

            if (release_now & release_pointer)
                popped_b <= 4'd0;
            else if (record_pop & record_half)
                popped_b <= popped_b + 4'd1;
        end
    end

endmodule
