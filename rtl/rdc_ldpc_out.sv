// Output registers of the decision stream to the LDPC decoder.
module rdc_ldpc_out (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       fd0,
    input  logic       fd1,
    input  logic [3:0] rel0,
    input  logic [3:0] rel1,
    input  logic       fd_valid,
    input  logic       fd_valid_next,
    output logic       ldpc_valid,
    output logic       ldpc_last,
    output logic       ldpc_abort,
    output logic [1:0] ldpc_decision,
    output logic [7:0] ldpc_reliability
);

    // STREAM
    // A valid pair on the outputs without the last flag means that the frame
    // is open. The reset cuts it with a single abort cycle, because valid is
    // low from the first reset edge on.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ldpc_valid <= 1'b0;
            ldpc_last <= 1'b0;
            ldpc_abort <= ldpc_valid & ~ldpc_last;
            ldpc_decision <= 2'd0;
            ldpc_reliability <= 8'd0;
        end else begin
            ldpc_valid <= fd_valid;
            ldpc_last <= fd_valid & ~fd_valid_next;
            ldpc_abort <= 1'b0;
            if (fd_valid) begin
                ldpc_decision <= {fd1, fd0};
                ldpc_reliability <= {rel1, rel0};
            end else begin
                ldpc_decision <= 2'd0;
                ldpc_reliability <= 8'd0;
            end
        end
    end

endmodule
