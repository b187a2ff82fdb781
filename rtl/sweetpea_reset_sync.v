// Reset synchronizer: asserts at once, releases on the second clock edge.
module sweetpea_reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    input  wire test_mode,
    output wire reset_out
);

    reg meta_q;
    reg sync_q;

    always @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            meta_q <= 1'b1;
            sync_q <= 1'b1;
        end else begin
            meta_q <= 1'b0;
            sync_q <= meta_q;
        end
    end

    // Test mode hands the pin straight to the logic so the tester controls reset
    assign reset_out = test_mode ? ~reset_n_in : sync_q;

endmodule
