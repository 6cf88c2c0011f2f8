// Clock gate and SRAM models for the netlist comparison. Each input is held
// in a register named after its pin, so that the comparison sees a change
// in what drives it, and each output is a free state of its own.
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg IQN_ENA;
    reg IQN_SE;
    always @(posedge CLK) IQN_ENA <= ENA;
    always @(posedge CLK) IQN_SE <= SE;
    assign GCLK = CLK;
endmodule

module fakeram_256x128 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [127:0] wd_in, output reg [127:0] rd_out);
    reg IQN_ce_in;
    reg IQN_we_in;
    reg [7:0] IQN_addr_in;
    reg [127:0] IQN_wd_in;
    always @(posedge clk) begin
        IQN_ce_in <= ce_in;
        IQN_we_in <= we_in;
        IQN_addr_in <= addr_in;
        IQN_wd_in <= wd_in;
        rd_out <= ~rd_out;
    end
endmodule

module fakeregfile_64x64 (input wclk, input wen_in, input [5:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in,
                          input rclk, input ren_in, input [5:0] raddr_in, output reg [63:0] rdata_out);
    reg IQN_wen_in;
    reg [5:0] IQN_waddr_in;
    reg [63:0] IQN_wdata_in;
    reg [63:0] IQN_wmask_in;
    reg IQN_ren_in;
    reg [5:0] IQN_raddr_in;
    always @(posedge wclk) begin
        IQN_wen_in <= wen_in;
        IQN_waddr_in <= waddr_in;
        IQN_wdata_in <= wdata_in;
        IQN_wmask_in <= wmask_in;
    end
    always @(posedge rclk) begin
        IQN_ren_in <= ren_in;
        IQN_raddr_in <= raddr_in;
        rdata_out <= ~rdata_out;
    end
endmodule
