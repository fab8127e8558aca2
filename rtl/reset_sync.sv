// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic scan_mode,
    output logic rst_out_n,
    output logic rst_aligned_n
);

    logic clear_n;
    logic stage_first;
    logic stage_second;
    logic stage_aligned;

    // Keep both stages out of reset in scan mode so that they shift
    assign clear_n = rst_in_n | scan_mode;

    always_ff @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            stage_first <= 1'b0;
            stage_second <= 1'b0;
        end else begin
            stage_first <= 1'b1;
            stage_second <= stage_first;
        end
    end

    assign rst_out_n = stage_second | scan_mode;

    // Copy the synchronizer's output without the asynchronous clear
    // The copy falls only at an edge, so logic that it clears changes only just after an edge and never inside the
    // capture window of a register that has no reset. It samples the second stage, which the clear has already
    // taken low, so it falls at the first edge after assertion. It is released one edge after the second stage.
    // The first stage feeds the second stage alone, as a synchronizer stage must.
    always_ff @(posedge clk) begin
        stage_aligned <= stage_second;
    end

    assign rst_aligned_n = stage_aligned | scan_mode;

endmodule
