// The input window is two halves (A and B) of two 256x128 SRAMs each, with even
// rows in x0 and odd rows in x1. The antenna input writes the filling half and
// the transform reads a closed one, so a write and a read never meet on one
// SRAM. Each SRAM has its own address and control register, which takes the
// read request or the write, and the read data is captured two cycles later.
module ulbf_input_window (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         write_valid,
    input  wire         write_half,
    input  wire         write_odd,
    input  wire [7:0]   write_address,
    input  wire [127:0] write_data,
    input  wire         half_start,
    input  wire         half_close,

    input  wire         release_valid,
    input  wire         release_half,
    output wire [1:0]   half_free,
    output wire [1:0]   half_closed,

    input  wire         read_half,
    input  wire         read_even,
    input  wire [7:0]   read_address_even,
    input  wire         read_odd,
    input  wire [7:0]   read_address_odd,
    output reg  [127:0] read_data_even,
    output reg  [127:0] read_data_odd
);

    localparam FREE = 2'd0;
    localparam FILLING = 2'd1;
    localparam CLOSED = 2'd2;
    localparam SELECT_COPIES = 8;

    // Local reset tree
    wire [1:0] reset_copy;

    ulbf_replica #(.WIDTH(1), .COPIES(2)) reset_tree (
        .clk    (clk),
        .value  (reset),
        .copies (reset_copy)
    );

    // Half ownership
    reg [1:0] state_a;
    reg [1:0] state_b;

    always @(posedge clk) begin
        if (reset_copy[0]) begin
            state_a <= FREE;
            state_b <= FREE;
        end else begin
            if (half_close & ~write_half)
                state_a <= CLOSED;
            else if (half_start & ~write_half)
                state_a <= FILLING;
            else if (release_valid & ~release_half)
                state_a <= FREE;

            if (half_close & write_half)
                state_b <= CLOSED;
            else if (half_start & write_half)
                state_b <= FILLING;
            else if (release_valid & release_half)
                state_b <= FREE;
        end
    end

    assign half_free = {state_b == FREE, state_a == FREE};
    assign half_closed = {state_b == CLOSED, state_a == CLOSED};

    // Write data, one register per half
    wire data_clock_a;
    wire data_clock_b;
    reg [127:0] write_data_a;
    reg [127:0] write_data_b;

    ulbf_clock_gate data_gate_a (
        .clk       (clk),
        .enable    (write_valid & ~write_half),
        .reset     (reset_copy[0]),
        .scan_en   (scan_en),
        .gated_clk (data_clock_a)
    );

    ulbf_clock_gate data_gate_b (
        .clk       (clk),
        .enable    (write_valid & write_half),
        .reset     (reset_copy[0]),
        .scan_en   (scan_en),
        .gated_clk (data_clock_b)
    );

    always @(posedge data_clock_a)
        write_data_a <= write_data;

    always @(posedge data_clock_b)
        write_data_b <= write_data;

    // Address and control registers
    wire write_a0 = write_valid & ~write_half & ~write_odd;
    wire write_a1 = write_valid & ~write_half & write_odd;
    wire write_b0 = write_valid & write_half & ~write_odd;
    wire write_b1 = write_valid & write_half & write_odd;

    wire read_a0 = read_even & ~read_half;
    wire read_a1 = read_odd & ~read_half;
    wire read_b0 = read_even & read_half;
    wire read_b1 = read_odd & read_half;

    reg       enable_a0;
    reg       enable_a1;
    reg       enable_b0;
    reg       enable_b1;
    reg       write_enable_a0;
    reg       write_enable_a1;
    reg       write_enable_b0;
    reg       write_enable_b1;
    reg [7:0] address_a0;
    reg [7:0] address_a1;
    reg [7:0] address_b0;
    reg [7:0] address_b1;

    always @(posedge clk) begin
        if (reset_copy[1]) begin
            enable_a0 <= 1'b0;
            enable_a1 <= 1'b0;
            enable_b0 <= 1'b0;
            enable_b1 <= 1'b0;
            write_enable_a0 <= 1'b0;
            write_enable_a1 <= 1'b0;
            write_enable_b0 <= 1'b0;
            write_enable_b1 <= 1'b0;
        end else begin
            enable_a0 <= write_a0 | read_a0;
            enable_a1 <= write_a1 | read_a1;
            enable_b0 <= write_b0 | read_b0;
            enable_b1 <= write_b1 | read_b1;
            write_enable_a0 <= write_a0;
            write_enable_a1 <= write_a1;
            write_enable_b0 <= write_b0;
            write_enable_b1 <= write_b1;
        end
    end

    always @(posedge clk) begin
        address_a0 <= write_a0 ? write_address : read_address_even;
        address_a1 <= write_a1 ? write_address : read_address_odd;
        address_b0 <= write_b0 ? write_address : read_address_even;
        address_b1 <= write_b1 ? write_address : read_address_odd;
    end

    // SRAMs
    wire [127:0] data_a0;
    wire [127:0] data_a1;
    wire [127:0] data_b0;
    wire [127:0] data_b1;

    ulbf_window_ram ram_a0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (enable_a0),
        .write      (write_enable_a0),
        .address    (address_a0),
        .write_data (write_data_a),
        .read_data  (data_a0)
    );

    ulbf_window_ram ram_a1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (enable_a1),
        .write      (write_enable_a1),
        .address    (address_a1),
        .write_data (write_data_a),
        .read_data  (data_a1)
    );

    ulbf_window_ram ram_b0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (enable_b0),
        .write      (write_enable_b0),
        .address    (address_b0),
        .write_data (write_data_b),
        .read_data  (data_b0)
    );

    ulbf_window_ram ram_b1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (enable_b1),
        .write      (write_enable_b1),
        .address    (address_b1),
        .write_data (write_data_b),
        .read_data  (data_b1)
    );

    // Read tracking
    reg read_even_sampled;
    reg read_odd_sampled;
    reg read_even_ready;
    reg read_odd_ready;

    always @(posedge clk) begin
        if (reset_copy[1]) begin
            read_even_sampled <= 1'b0;
            read_odd_sampled <= 1'b0;
            read_even_ready <= 1'b0;
            read_odd_ready <= 1'b0;
        end else begin
            read_even_sampled <= read_even;
            read_odd_sampled <= read_odd;
            read_even_ready <= read_even_sampled;
            read_odd_ready <= read_odd_sampled;
        end
    end

    // Half select copies
    // Both polarities of the half are registered, so that every copy drives
    // one cell input for each of the 16 bits it steers. The sampled half has
    // one copy for each polarity's replicas.
    wire [1:0]                 read_half_sampled;
    wire [2*SELECT_COPIES-1:0] from_a;
    wire [2*SELECT_COPIES-1:0] from_b;

    ulbf_replica #(.WIDTH(1), .COPIES(2)) half_sample (
        .clk    (clk),
        .value  (read_half),
        .copies (read_half_sampled)
    );

    ulbf_replica #(.WIDTH(1), .COPIES(2*SELECT_COPIES)) half_a_replica (
        .clk    (clk),
        .value  (~read_half_sampled[0]),
        .copies (from_a)
    );

    ulbf_replica #(.WIDTH(1), .COPIES(2*SELECT_COPIES)) half_b_replica (
        .clk    (clk),
        .value  (read_half_sampled[1]),
        .copies (from_b)
    );

    // Read data capture
    wire capture_clock_even;
    wire capture_clock_odd;

    ulbf_clock_gate capture_gate_even (
        .clk       (clk),
        .enable    (read_even_ready),
        .reset     (reset_copy[1]),
        .scan_en   (scan_en),
        .gated_clk (capture_clock_even)
    );

    ulbf_clock_gate capture_gate_odd (
        .clk       (clk),
        .enable    (read_odd_ready),
        .reset     (reset_copy[1]),
        .scan_en   (scan_en),
        .gated_clk (capture_clock_odd)
    );

    wire [127:0] selected_even;
    wire [127:0] selected_odd;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 128; bit_index = bit_index + 1) begin : read_mux
            localparam EVEN = bit_index % SELECT_COPIES;
            localparam ODD = SELECT_COPIES + bit_index % SELECT_COPIES;

            assign selected_even[bit_index] = (from_a[EVEN] & data_a0[bit_index]) | (from_b[EVEN] & data_b0[bit_index]);
            assign selected_odd[bit_index] = (from_a[ODD] & data_a1[bit_index]) | (from_b[ODD] & data_b1[bit_index]);
        end
    endgenerate

    always @(posedge capture_clock_even)
        read_data_even <= selected_even;

    always @(posedge capture_clock_odd)
        read_data_odd <= selected_odd;

endmodule
