// The ring node passes every word from ring_in to ring_out through three
// registers. After its reset it drops words until it has seen an idle cycle.
// It acts only on a run of exactly two valid words between idle cycles: a done
// message passes unchanged, a nonzero hop is counted down, and at hop zero a
// write loads the register, a read replaces the data word, and both set done.
module ulbf_ring_node (
    input  wire        ring_clk,
    input  wire        ring_reset,
    input  wire        scan_en,

    input  wire        ring_in_valid,
    input  wire [15:0] ring_in_data,
    output reg         ring_out_valid,
    output reg  [15:0] ring_out_data,

    input  wire [79:0] status,
    input  wire        status_load,
    output reg  [2:0]  shift
);

    // Local reset tree
    wire [6:0] reset_copy;

    ulbf_replica #(.WIDTH(1), .COPIES(7)) reset_tree (
        .clk    (ring_clk),
        .value  (ring_reset),
        .copies (reset_copy)
    );

    // Word pipeline
    // A word is passed on only when an idle cycle has been sampled after the
    // reset and before the word. The input registers take the pins as they
    // are, and this qualification is applied behind them.
    reg        input_valid;
    reg [15:0] input_data;
    reg        input_live;
    reg        idle_seen;
    reg        middle_valid;
    reg [15:0] middle_data;

    wire input_passed = input_valid & idle_seen;

    always @(posedge ring_clk) begin
        if (reset_copy[0]) begin
            input_valid <= 1'b0;
            input_live <= 1'b0;
            idle_seen <= 1'b0;
            middle_valid <= 1'b0;
            ring_out_valid <= 1'b0;
        end else begin
            input_valid <= ring_in_valid;
            input_live <= 1'b1;
            idle_seen <= idle_seen | (input_live & ~input_valid);
            middle_valid <= input_passed;
            ring_out_valid <= middle_valid;
        end
    end

    always @(posedge ring_clk) begin
        input_data <= ring_in_data;
        middle_data <= input_data;
    end

    // Run check on the header
    // We take ring_in_valid into this check straight from the pin, because
    // the idle after the data word is still on the pin when the header must be
    // loaded into ring_out. The ring's input budget leaves 5 ns of the 10 ns
    // period for it.
    wire [3:0] hop = middle_data[15:12];
    wire       done = middle_data[11];
    wire       exact_run = ~ring_out_valid & middle_valid & input_passed & ~ring_in_valid;
    wire       count_down = exact_run & ~done & (hop != 4'd0);
    wire       act = exact_run & ~done & (hop == 4'd0);

    reg       acting;
    reg       acting_write;
    reg [5:0] acting_select;

    always @(posedge ring_clk) begin
        if (reset_copy[1])
            acting <= 1'b0;
        else
            acting <= act;
    end

    // The address is decoded as it is taken, one flag for each register:
    // the shift at 0x00 and the five counts at 0x10 to 0x14. A flag then
    // steers one cell input per bit of the read value.
    wire [7:0] address = middle_data[7:0];

    always @(posedge ring_clk) begin
        if (act) begin
            acting_write <= middle_data[10];
            acting_select <= {address == 8'h14, address == 8'h13, address == 8'h12,
                              address == 8'h11, address == 8'h10, address == 8'h00};
        end
    end

    // Registers
    reg [15:0] mismatch_count;
    reg [15:0] symbol_drop_count;
    reg [15:0] malformed_count;
    reg [15:0] short_prb_count;
    reg [15:0] prb_count;

    always @(posedge ring_clk) begin
        if (reset_copy[1])
            shift <= 3'd0;
        else if (acting & acting_write & acting_select[0])
            shift <= middle_data[2:0];
    end

    wire status_clock;

    ulbf_clock_gate status_gate (
        .clk       (ring_clk),
        .enable    (status_load),
        .reset     (reset_copy[1]),
        .scan_en   (scan_en),
        .gated_clk (status_clock)
    );

    always @(posedge status_clock)
        if (reset_copy[2])
            mismatch_count <= 16'd0;
        else
            mismatch_count <= status[15:0];

    always @(posedge status_clock)
        if (reset_copy[3])
            symbol_drop_count <= 16'd0;
        else
            symbol_drop_count <= status[31:16];

    always @(posedge status_clock)
        if (reset_copy[4])
            malformed_count <= 16'd0;
        else
            malformed_count <= status[47:32];

    always @(posedge status_clock)
        if (reset_copy[5])
            short_prb_count <= 16'd0;
        else
            short_prb_count <= status[63:48];

    always @(posedge status_clock)
        if (reset_copy[6])
            prb_count <= 16'd0;
        else
            prb_count <= status[79:64];

    // Any other address reads 0
    wire [15:0] read_value = ({16{acting_select[0]}} & {13'd0, shift})
                           | ({16{acting_select[1]}} & mismatch_count)
                           | ({16{acting_select[2]}} & symbol_drop_count)
                           | ({16{acting_select[3]}} & malformed_count)
                           | ({16{acting_select[4]}} & short_prb_count)
                           | ({16{acting_select[5]}} & prb_count);

    // Output word
    always @(posedge ring_clk) begin
        if (act)
            ring_out_data <= {middle_data[15:12], 1'b1, middle_data[10:0]};
        else if (count_down)
            ring_out_data <= {hop - 4'd1, middle_data[11:0]};
        else if (acting & ~acting_write)
            ring_out_data <= read_value;
        else
            ring_out_data <= middle_data;
    end

endmodule
