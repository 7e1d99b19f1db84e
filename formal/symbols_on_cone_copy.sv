// Registers that read symbols_on
module symbols_on_cone_copy #(
    parameter bit RESET = 1'b1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             sweep_start,
    input  logic [2:0]       sweep_kind,
    input  logic [6:0]       tap_in_valid,
    input  logic             ready,
    output logic             symbols_on,
    output logic [6:0]       tap_valid,
    output logic [6:0][11:0] tap_seen,
    output logic             sym_sent,
    output logic             sym_done
);

    // Copy the decision unit's lines, with the mutant's reset as a choice
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            if (RESET) begin
                symbols_on <= 1'b0;
            end
        end else if (sweep_start) begin
            symbols_on <= (sweep_kind == 3'd3) || (sweep_kind == 3'd4);
        end
    end

    for (genvar t = 0; t < 7; t++) begin : g_tap
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                tap_seen[t]  <= 12'd0;
                tap_valid[t] <= 1'b0;
            end else begin
                tap_valid[t] <= symbols_on && tap_in_valid[t] && tap_seen[t] < 12'd2560;
                if (sweep_start) begin
                    tap_seen[t] <= 12'd0;
                end else if (symbols_on && tap_in_valid[t] && tap_seen[t] != 12'hFFF) begin
                    tap_seen[t] <= tap_seen[t] + 12'd1;
                end
            end
        end
    end

    // Answer once every word of the sweep has left the unit
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_done <= 1'b0;
            sym_sent <= 1'b0;
        end else begin
            sym_done <= 1'b0;
            if (sweep_start) begin
                sym_sent <= 1'b0;
            end else if (symbols_on && !sym_sent && ready) begin
                sym_done <= 1'b1;
                sym_sent <= 1'b1;
            end
        end
    end

endmodule
