// We take the antenna stream through its port registers and a two-entry skid
// buffer, drop every beat up to the first tlast after reset, and write each
// further beat as one row into the filling half of the input window. Beats are
// counted into PRBs of 48 and PRBs into halves of 8. A half closes when it is
// full, or earlier at a PRB boundary once the other half is free, so the end
// of a symbol is not held back waiting for more beats. Every finished PRB
// leaves a record for the sequencer in a queue.
module ulbf_antenna_input (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire [127:0] antenna_tdata,
    input  wire [3:0]   antenna_tuser,
    input  wire         antenna_tvalid,
    input  wire         antenna_tlast,
    output wire         antenna_tready,

    input  wire [1:0]   half_free,

    output reg          write_valid,
    output wire         write_half,
    output reg          write_odd,
    output reg  [7:0]   write_address,
    output reg  [127:0] write_data,
    output reg          half_start,
    output reg          half_close,
    output reg  [3:0]   half_close_count,
    output wire         close_half,

    output wire         record_valid,
    output wire         record_half,
    output wire [2:0]   record_slot,
    output wire [3:0]   record_symbol,
    output wire         record_last,
    output wire         record_short,
    input  wire         record_pop,

    output reg          short_event
);

    localparam WIDTH = 133;
    localparam RECORD_WIDTH = 10;
    localparam RECORD_DEPTH = 16;

    // Local reset tree
    wire [3:0] reset_copy;

    ulbf_replica #(.WIDTH(1), .COPIES(4)) reset_tree (
        .clk    (clk),
        .value  (reset),
        .copies (reset_copy)
    );

    // Port registers and skid buffer
    wire [WIDTH-1:0] head;
    wire head_valid;
    wire take;

    ulbf_skid_buffer #(.WIDTH(WIDTH)) skid (
        .clk        (clk),
        .reset      (reset_copy[0]),
        .scan_en    (scan_en),
        .in_word    ({antenna_tuser, antenna_tlast, antenna_tdata}),
        .in_valid   (antenna_tvalid),
        .in_ready   (antenna_tready),
        .head       (head),
        .head_valid (head_valid),
        .take       (take)
    );

    wire [127:0] head_data = head[127:0];
    wire         head_last = head[128];
    wire [3:0]   head_user = head[132:129];

    // PRB and window counting
    reg       discarding;
    reg [5:0] beat;
    reg [2:0] slot;
    reg [7:0] address;
    reg       current_half;
    reg       half_open;
    reg [3:0] prb_symbol;

    // The window reports a half as taken two cycles after its first row, so
    // we mask it here from the row on. Without this, PRBs of one or two
    // beats could close the next half early and write over a closed one.
    reg  [1:0] half_taken;
    wire [1:0] half_available = half_free & ~half_taken;

    wire window_ready = half_open | half_available[current_half];
    assign take = head_valid & (discarding | window_ready);

    wire row_write = take & ~discarding;
    wire prb_end = head_last | (beat == 6'd47);
    wire other_half_free = half_available[~current_half];

    always @(posedge clk) begin
        if (reset_copy[1]) begin
            half_taken <= 2'b00;
        end else begin
            if (row_write & ~current_half)
                half_taken[0] <= 1'b1;
            else if (~half_free[0])
                half_taken[0] <= 1'b0;

            if (row_write & current_half)
                half_taken[1] <= 1'b1;
            else if (~half_free[1])
                half_taken[1] <= 1'b0;
        end
    end
    wire half_end = (slot == 3'd7) | other_half_free;

    // A short PRB still takes a whole slot of 24 addresses
    wire [7:0] next_slot_number = {5'd0, slot} + 8'd1;
    wire [7:0] next_slot_base = (next_slot_number << 4) + (next_slot_number << 3);

    // A half that holds whole PRBs and no partial one also closes while the
    // input is idle, so the end of a symbol is flushed without more beats.
    wire idle_close = ~discarding & half_open & (beat == 6'd0) & ~row_write & other_half_free;

    always @(posedge clk) begin
        if (reset_copy[2]) begin
            discarding <= 1'b1;
            beat <= 6'd0;
            slot <= 3'd0;
            address <= 8'd0;
            current_half <= 1'b0;
            half_open <= 1'b0;
        end else if (take & discarding) begin
            discarding <= ~head_last;
        end else if (idle_close) begin
            slot <= 3'd0;
            address <= 8'd0;
            current_half <= ~current_half;
            half_open <= 1'b0;
        end else if (row_write) begin
            half_open <= 1'b1;
            if (~prb_end) begin
                beat <= beat + 6'd1;
                address <= address + {7'd0, beat[0]};
            end else if (~half_end) begin
                beat <= 6'd0;
                slot <= slot + 3'd1;
                address <= next_slot_base;
            end else begin
                beat <= 6'd0;
                slot <= 3'd0;
                address <= 8'd0;
                current_half <= ~current_half;
                half_open <= 1'b0;
            end
        end
    end

    always @(posedge clk)
        if (row_write & (beat == 6'd0))
            prb_symbol <= head_user;

    // Row towards the window
    always @(posedge clk) begin
        if (reset_copy[3]) begin
            write_valid <= 1'b0;
            half_start <= 1'b0;
            half_close <= 1'b0;
            short_event <= 1'b0;
        end else begin
            write_valid <= row_write;
            half_start <= row_write & ~half_open;
            half_close <= (row_write & prb_end & half_end) | idle_close;
            short_event <= row_write & head_last & (beat != 6'd47);
        end
    end

    always @(posedge clk)
        half_close_count <= idle_close ? {1'b0, slot} : {1'b0, slot} + 4'd1;

    // The window, the sequencer and the record queue each take their own
    // register of the current half. Synthesis would merge plain registers of
    // it into one, and the window and sequencer together read one copy in 24
    // gates.
    wire [2:0] half_copies;

    ulbf_replica #(.WIDTH(1), .COPIES(3)) half_register (
        .clk    (clk),
        .value  (current_half),
        .copies (half_copies)
    );

    assign write_half = half_copies[0];
    assign close_half = half_copies[2];

    always @(posedge clk) begin
        write_odd <= beat[0];
        write_address <= address;
        write_data <= head_data;
    end

    // PRB record queue
    // The queue never overflows, because a record stays in it only while its
    // PRB is in the window, which holds 16 PRBs. Records are pushed from
    // registers, one cycle after their last row.
    reg                    record_push;
    reg [RECORD_WIDTH-2:0] record_fields;
    wire [RECORD_WIDTH-1:0] record_new = {half_copies[1], record_fields};

    always @(posedge clk) begin
        if (reset_copy[3])
            record_push <= 1'b0;
        else
            record_push <= row_write & prb_end;
    end

    always @(posedge clk)
        record_fields <= {slot, (beat == 6'd0) ? head_user : prb_symbol, head_last, head_last & (beat != 6'd47)};

    reg  [4:0] record_count;
    reg  [4:0] record_count_next;
    reg        record_filled;
    wire [RECORD_WIDTH*RECORD_DEPTH-1:0] record_entries;
    wire [RECORD_WIDTH*(RECORD_DEPTH+1)-1:0] record_chain = {{RECORD_WIDTH{1'b0}}, record_entries};

    always @(*) begin
        record_count_next = record_count;
        if (record_push & ~record_pop)
            record_count_next = record_count + 5'd1;
        if (record_pop & ~record_push)
            record_count_next = record_count - 5'd1;
    end

    always @(posedge clk) begin
        if (reset_copy[3]) begin
            record_count <= 5'd0;
            record_filled <= 1'b0;
        end else begin
            record_count <= record_count_next;
            record_filled <= (record_count_next != 5'd0);
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < RECORD_DEPTH; entry = entry + 1) begin : record_queue
            reg [RECORD_WIDTH-1:0] stored;

            wire load_new = record_push & (record_pop ? (record_count == entry + 1) : (record_count == entry));

            always @(posedge clk) begin
                if (load_new)
                    stored <= record_new;
                else if (record_pop)
                    stored <= record_chain[(entry+1)*RECORD_WIDTH +: RECORD_WIDTH];
            end

            assign record_entries[entry*RECORD_WIDTH +: RECORD_WIDTH] = stored;
        end
    endgenerate

    assign record_valid = record_filled;
    assign record_half = record_entries[9];
    assign record_slot = record_entries[8:6];
    assign record_symbol = record_entries[5:2];
    assign record_last = record_entries[1];
    assign record_short = record_entries[0];

endmodule
