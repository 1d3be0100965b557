// Single-port 256x128 SRAM with its inputs launched on the falling clock edge.
module rdc_sram_256x128 (
    input  logic         clk,
    input  logic         ce,
    input  logic         we,
    input  logic [7:0]   addr,
    input  logic [127:0] wdata,
    output logic [127:0] rdata
);

    // INPUT FLOPS
    // The macro samples its inputs half a cycle after these flops launch
    // them, which covers its hold time against an early macro clock.
    logic         ce_q;
    logic         we_q;
    logic [7:0]   addr_q;
    logic [127:0] wdata_q;

    always_ff @(negedge clk) begin
        ce_q <= ce;
        we_q <= we;
        addr_q <= addr;
        wdata_q <= wdata;
    end

    // MACRO
    fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (ce_q),
        .we_in   (we_q),
        .addr_in (addr_q),
        .wd_in   (wdata_q),
        .rd_out  (rdata)
    );

endmodule
