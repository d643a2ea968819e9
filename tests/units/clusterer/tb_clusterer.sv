// Clusterer unit testbench

module tb_clusterer;

    parameter int WINDOW_OFFSET = 0;
    parameter string STEM = "vectors";

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic flush = 1'b0;
    logic scan_en = 1'b0;
    logic c_valid = 1'b0;
    logic [15:0] c_index = '0;
    logic [15:0] c_mag = '0;
    logic signed [12:0] c_re = '0;
    logic signed [12:0] c_im = '0;
    logic [1:0][9:0] c_th = '0;
    logic c_mark = 1'b0;
    logic set_enable = 1'b0;
    logic [15:0] set_threshold = '0;
    logic [13:0] set_lambda = '0;

    logic cl_valid;
    logic [3:0] cl_entry_valid;
    logic [3:0][15:0] cl_mag;
    logic signed [3:0][12:0] cl_re;
    logic signed [3:0][12:0] cl_im;
    logic [3:0][15:0] cl_index;
    logic [3:0][1:0][9:0] cl_th;
    logic [3:0] cl_late;
    logic [15:0] cl_threshold_early;
    logic [15:0] cl_threshold_late;
    logic [13:0] cl_lambda;
    logic enabled;
    logic empty;

    cfr_clusterer #(.WINDOW_OFFSET(WINDOW_OFFSET)) dut (.*);

    always #5 clk = ~clk;

    int cycle = 0;
    int errors = 0;
    int clusters = 0;
    int late_entries = 0;
    int expect_file;
    bit done = 0;

    // Check every delivered cluster against the next expected line
    always @(negedge clk) begin
        if (rst_n) begin
            if ($isunknown({cl_valid, enabled, empty})) begin
                $display("ERROR cycle %0d: unknown control output", cycle);
                errors++;
            end
            if (cl_valid) begin
                int t, lambda, count, code, slot;
                int mag, re, im, index, th0, th1, threshold;
                logic [15:0] entry_threshold;
                code = $fscanf(expect_file, "%h %h %h", t, lambda, count);
                if (code != 3) begin
                    $display("ERROR cycle %0d: cluster not expected", cycle);
                    errors++;
                end else begin
                    if (t != cycle) begin
                        $display("ERROR cycle %0d: cluster expected in cycle %0d", cycle, t);
                        errors++;
                    end
                    if (lambda != cl_lambda) begin
                        $display("ERROR cycle %0d: lambda %h, expected %h", cycle, cl_lambda, lambda);
                        errors++;
                    end
                    if (count != $countones(cl_entry_valid)) begin
                        $display("ERROR cycle %0d: %0d entries, expected %0d", cycle, $countones(cl_entry_valid), count);
                        errors++;
                    end
                    slot = 0;
                    for (int k = 0; k < count; k++) begin
                        code = $fscanf(expect_file, "%h %h %h %h %h %h %h", mag, re, im, index, th0, th1, threshold);
                        while (slot < 4 && !cl_entry_valid[slot]) begin
                            slot++;
                        end
                        if (slot < 4) begin
                            if (mag != cl_mag[slot] || re != 32'(cl_re[slot]) || im != 32'(cl_im[slot]) || index != cl_index[slot]
                                || th0 != cl_th[slot][0] || th1 != cl_th[slot][1]) begin
                                $display("ERROR cycle %0d: entry %0d mag %h n %h, expected mag %h n %h", cycle, slot, cl_mag[slot], cl_index[slot], mag, index);
                                errors++;
                            end
                            entry_threshold = cl_late[slot] ? cl_threshold_late : cl_threshold_early;
                            if (threshold != entry_threshold) begin
                                $display("ERROR cycle %0d: entry %0d n %h threshold %h (late %b), expected %h", cycle, slot,
                                         cl_index[slot], entry_threshold, cl_late[slot], 16'(threshold));
                                errors++;
                            end
                            if (cl_late[slot]) begin
                                late_entries++;
                            end
                            slot++;
                        end
                    end
                    clusters++;
                end
            end
        end
    end

    // Drive the stimulus one line per cycle
    initial begin
        int stim_file;
        int code;
        int f_flush, f_valid, f_index, f_mag, f_re, f_im, f_th0, f_th1, f_mark, f_en, f_thr, f_lam;
        stim_file = $fopen({STEM, ".stim"}, "r");
        expect_file = $fopen({STEM, ".exp"}, "r");
        if (stim_file == 0 || expect_file == 0) begin
            $fatal(1, "cannot open %s", STEM);
        end
        $display("running %s with window offset %0d", STEM, WINDOW_OFFSET);
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(posedge clk);
        cycle = 0;
        @(negedge clk);
        while (!$feof(stim_file)) begin
            code = $fscanf(stim_file, "%h %h %h %h %h %h %h %h %h %h %h %h\n", f_flush, f_valid, f_index, f_mag,
                           f_re, f_im, f_th0, f_th1, f_mark, f_en, f_thr, f_lam);
            if (code != 12) begin
                break;
            end
            flush = f_flush[0];
            c_valid = f_valid[0];
            c_index = f_index[15:0];
            c_mag = f_mag[15:0];
            c_re = f_re[12:0];
            c_im = f_im[12:0];
            c_th[0] = f_th0[9:0];
            c_th[1] = f_th1[9:0];
            c_mark = f_mark[0];
            set_enable = f_en[0];
            set_threshold = f_thr[15:0];
            set_lambda = f_lam[13:0];
            @(posedge clk);
            cycle++;
            @(negedge clk);
            if (cycle % 5000 == 0) begin
                $display("cycle %0d, %0d clusters checked", cycle, clusters);
            end
        end
        c_valid = 1'b0;
        repeat (4) @(posedge clk);
        begin
            int t;
            if ($fscanf(expect_file, "%h", t) == 1) begin
                $display("ERROR: expected cluster of cycle %0d never delivered", t);
                errors++;
            end
        end
        if (!empty) begin
            $display("ERROR: table not empty at the end");
            errors++;
        end
        if (errors != 0) begin
            $error("FAIL %s: %0d errors, %0d clusters checked", STEM, errors, clusters);
        end else begin
            $display("PASS %s: %0d clusters (%0d entries after a mark) checked over %0d cycles", STEM, clusters,
                     late_entries, cycle);
        end
        $finish;
    end

endmodule
