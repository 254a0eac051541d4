// Unknown-value watch, included inside each four-state testbench module

    localparam int WATCH_MAX = 64;

    real reset_ns = 32.0;
    real settle_ns = 0.0;
    real run_ns = 600.0;
    real release_ns = 0.0;

    logic  sample = 1'b0;
    logic  checking = 1'b0;
    int    watched = 0;
    string watch_name [WATCH_MAX];
    string unknown_first [WATCH_MAX];
    string watch_last [WATCH_MAX];
    int    unknown_count [WATCH_MAX];
    int    samples = 0;

    // Samples fall at 0.25 ns and 0.75 ns past each whole ns, away from every
    // clock edge of the testbench, so zero-delay netlists have settled.
    initial begin
        #0.25ns;
        forever begin
            sample = 1'b1;
            #0.25ns sample = 1'b0;
            #0.25ns;
        end
    end

    always @(posedge sample) begin
        if (checking) begin
            samples++;
        end
    end

    // Report and verdict
    task automatic finish_check(input string level);
        int failed;

        failed = 0;
        $display("XCHECK %s: %0d control outputs watched over %0d samples from %0.2f ns to %0.2f ns",
                 level, watched, samples, release_ns + settle_ns, $realtime);
        for (int i = 0; i < WATCH_MAX; i++) begin
            if (watch_name[i] != "") begin
                $display("XCHECK   %-16s %s at the end", watch_name[i], watch_last[i]);
            end
        end
        for (int i = 0; i < WATCH_MAX; i++) begin
            if (unknown_count[i] != 0) begin
                $display("XCHECK FAIL %s.%s is X or Z after reset: first at %s, %0d of %0d samples",
                         level, watch_name[i], unknown_first[i], unknown_count[i], samples);
                failed++;
            end
        end
        if (watched == 0 || samples == 0) begin
            $display("XCHECK FAIL %s: nothing was checked", level);
            failed++;
        end
        if (failed != 0) begin
            $fatal(1, "XCHECK FAIL %s: %0d control outputs unknown after reset", level, failed);
        end
        $display("XCHECK PASS %s: every control output is 0 or 1 after reset", level);
        $finish;
    endtask

`define XCHECK_WATCH(index, sig) \
    initial begin \
        watch_name[index] = `"sig`"; \
        watched++; \
    end \
    always @(posedge sample) begin \
        watch_last[index] = $sformatf("%b", sig); \
        if (checking && ((^(sig)) === 1'bx)) begin \
            if (unknown_count[index] == 0) begin \
                unknown_first[index] = $sformatf("%0.2f ns, value %b", $realtime, sig); \
            end \
            unknown_count[index]++; \
        end \
    end
