// Shift-and-add rows of value * c, c one of 0, 392, 724, 946 and 1024, for a
// value whose sign flip has been applied as a one's complement
module ulbf_ramp_terms (
    input  wire [15:0]  value,
    input  wire [22:0]  select,
    output wire [134:0] rows
);

    // Signed digits: 1024 = 2^10, 946 = 2^10 - 2^6 - 2^4 + 2^1,
    // 724 = 2^9 + 2^8 - 2^5 - 2^4 + 2^2, 392 = 2^9 - 2^7 + 2^3.
    // A negative digit takes the one's complement of the value. Rows are not
    // sign extended: each carries its 16 bits with the top bit inverted,
    // which is the value plus 2^15. ulbf_ramp_correction takes those offsets
    // back out and adds the ones the complements lack.
    wire [26:0] plus = {11'd0, !value[15], value[14:0]};
    wire [26:0] minus = {11'd0, value[15], ~value[14:0]};

    // One-hot magnitude, one register copy per row it takes part in:
    // [3:0] row 0 {392, 724, 946, 1024}, [6:4] row 1 {392, 724, 946},
    // [9:7] row 2 {392, 724, 946}, [11:10] row 3 {724, 946}, [12] row 4 {724}.
    // The upper bits of each row take second copies: [17:13] of 724 in rows
    // 0 to 4, [18] and [20] of 392 in rows 1 and 2, [19], [21] and [22] of
    // 946 in rows 1 to 3. In row 0, 946 and 392 share their lines with 1024
    // and 724.
    wire [12:0] low = select[12:0];
    wire [12:0] high = {select[17], select[22], select[16], select[21], select[15], select[20], select[19], select[14], select[18], low[3:2], select[13], low[0]};

    wire [26:0] row0_low = ({27{low[3] | low[2]}} & (plus << 10)) | ({27{low[1] | low[0]}} & (plus << 9));
    wire [26:0] row0_high = ({27{high[3] | high[2]}} & (plus << 10)) | ({27{high[1] | high[0]}} & (plus << 9));
    wire [26:0] row1_low = ({27{low[6]}} & (minus << 6)) | ({27{low[5]}} & (plus << 8)) | ({27{low[4]}} & (minus << 7));
    wire [26:0] row1_high = ({27{high[6]}} & (minus << 6)) | ({27{high[5]}} & (plus << 8)) | ({27{high[4]}} & (minus << 7));
    wire [26:0] row2_low = ({27{low[9]}} & (minus << 4)) | ({27{low[8]}} & (minus << 5)) | ({27{low[7]}} & (plus << 3));
    wire [26:0] row2_high = ({27{high[9]}} & (minus << 4)) | ({27{high[8]}} & (minus << 5)) | ({27{high[7]}} & (plus << 3));
    wire [26:0] row3_low = ({27{low[11]}} & (plus << 1)) | ({27{low[10]}} & (minus << 4));
    wire [26:0] row3_high = ({27{high[11]}} & (plus << 1)) | ({27{high[10]}} & (minus << 4));
    wire [26:0] row4_low = {27{low[12]}} & (plus << 2);
    wire [26:0] row4_high = {27{high[12]}} & (plus << 2);

    // Each row splits in the middle of its 16 bits
    wire [26:0] row0 = {row0_high[26:17], row0_low[16:0]};
    wire [26:0] row1 = {row1_high[26:14], row1_low[13:0]};
    wire [26:0] row2 = {row2_high[26:11], row2_low[10:0]};
    wire [26:0] row3 = {row3_high[26:9], row3_low[8:0]};
    wire [26:0] row4 = {row4_high[26:10], row4_low[9:0]};

    assign rows = {row4, row3, row2, row1, row0};

endmodule
