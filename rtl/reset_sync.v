// Reset synchronizer
module reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_mode,
    output wire rst_n_out
);

    reg stage1_q;
    reg stage2_q;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    // Hold the reset inactive in scan so that shift reaches every flop
    assign rst_n_out = stage2_q | scan_mode;

endmodule
