// Counts the accesses and gated clock pulses of one SRAM macro over a whole run.
module sram_gate_count #(
    parameter string KIND = "unknown"
) (
    input clk,
    input ce,
    input gated_clk
);

    // COUNTS
    longint unsigned total = 0;
    longint unsigned accesses = 0;
    longint unsigned enabled = 0;
    longint unsigned missed = 0;

    // ACCESS EDGE
    // The gated clock rises in the same time step as clk but a delta later, so
    // an access is judged at the following falling edge, when both have settled.
    bit       access_open = 1'b0;
    realtime  access_time = 0.0;
    realtime  pulse_time = -1.0;

    always @(posedge clk) begin
        if (clk === 1'b1) begin
            total++;
            if (ce === 1'b1) begin
                accesses++;
                access_open = 1'b1;
                access_time = $realtime;
            end
        end
    end

    always @(posedge gated_clk) begin
        if (gated_clk === 1'b1) begin
            enabled++;
            pulse_time = $realtime;
        end
    end

    always @(negedge clk) begin
        if (access_open) begin
            if (pulse_time != access_time) begin
                missed++;
            end
            access_open = 1'b0;
        end
    end

    // REPORT
    // The line names the wrapper, which is this monitor's parent scope.
    final begin
        string path;
        int    cut;

        if (access_open && pulse_time != access_time) begin
            missed++;
        end

        path = $sformatf("%m");
        cut = path.len();
        while (cut > 0 && path[cut - 1] != ".") begin
            cut--;
        end
        if (cut > 0) begin
            path = path.substr(0, cut - 2);
        end

        $display("SRAM_GATE macro=%s kind=%s total=%0d access=%0d enabled=%0d missed=%0d",
                 path, KIND, total, accesses, enabled, missed);
    end

endmodule
