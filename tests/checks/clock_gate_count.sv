// Counts the enabled cycles of one clock gate over a whole run.
module clock_gate_count (
    input clk,
    input enable,
    input test_enable
);

    longint unsigned total = 0;
    longint unsigned enabled = 0;

    always @(posedge clk) begin
        if (clk === 1'b1) begin
            total++;
            if (enable === 1'b1 && test_enable === 1'b0) begin
                enabled++;
            end
        end
    end

    // The line names the gate, which is this monitor's parent scope.
    final begin
        string path;
        int    cut;

        path = $sformatf("%m");
        cut = path.len();
        while (cut > 0 && path[cut - 1] != ".") begin
            cut--;
        end
        if (cut > 0) begin
            path = path.substr(0, cut - 2);
        end

        $display("CLOCK_GATE gate=%s total=%0d enabled=%0d", path, total, enabled);
    end

endmodule

bind tsu_clock_gate clock_gate_count u_enable_count (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable)
);
