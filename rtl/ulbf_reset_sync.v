// Reset synchronizer: active-low pin in, active-high synchronous reset out,
// in COPIES register copies for the units behind it
module ulbf_reset_sync #(
    parameter COPIES = 1
) (
    input  wire              clk,
    input  wire              reset_n,
    output wire [COPIES-1:0] reset
);

    // No ASAP7 scan flop has an asynchronous reset, so the pin is sampled
    // like any other asynchronous input and the reset is both asserted and
    // released on clock edges.
    reg first_stage;
    reg second_stage;

    always @(posedge clk) begin
        first_stage <= ~reset_n;
        second_stage <= first_stage;
    end

    ulbf_replica #(.WIDTH(1), .COPIES(COPIES)) tree (
        .clk    (clk),
        .value  (second_stage),
        .copies (reset)
    );

endmodule
