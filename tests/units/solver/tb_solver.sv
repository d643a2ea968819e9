// Solver unit testbench

`timescale 1ns/1ps

module tb_solver;
  logic clk = 0;
  logic scan_en = 0;
  logic rst_n = 0;
  logic flush = 0;
  always #0.5 clk = ~clk;

  logic                    bk_valid;
  logic [2:0]              bk_count;
  logic                    bk_pass;
  logic [3:0]              bk_age;
  logic [3:0][15:0]        bk_threshold;
  logic [13:0]             bk_lambda;
  logic [3:0][15:0]        bk_mag;
  logic signed [3:0][12:0] bk_re;
  logic signed [3:0][12:0] bk_im;
  logic [3:0][15:0]        bk_index;
  logic [3:0][1:0][9:0]    bk_th;
  logic [3:0][2:0]         bk_gen;
  logic [1:0][15:0]        share;
  logic                    lag_ce;
  logic [5:0]              lag_addr;
  logic [27:0]             lag_rdata;
  logic                    w_valid;
  logic [2:0]              w_gen;
  logic signed [1:0][17:0] w_re;
  logic signed [1:0][17:0] w_im;
  logic                    busy;
  logic                    solve_done;
  logic [7:0]              solve_cycles;

  cfr_solver dut (.*);

  logic [27:0] lag_mem [64];
  always_ff @(posedge clk) if (lag_ce) lag_rdata <= lag_mem[lag_addr];

  int fd, n, clusters, errors, checked_w, checked_i, cycle;
  int exp_s [$];
  int exp_mid [$][40];
  int exp_w [$][5];
  int exp_cycles [$];
  int starts [$];
  int start_index [$];
  int issued;

  always_ff @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string what);
    errors++;
    if (errors < 20) $display("MISMATCH cycle %0d: %s", cycle, what);
  endtask

  // Check the outputs
  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({w_valid, busy, solve_done, lag_ce, lag_addr, w_gen, solve_cycles}))
        fail("unknown control output");
      if (lag_ce && !busy) fail("lag read while not busy");
      if (w_valid) begin
        int e[5];
        if (exp_w.size() == 0) fail("unexpected weight");
        else begin
          e = exp_w.pop_front();
          if (w_gen != e[0] || $signed(w_re[0]) != e[1] || $signed(w_im[0]) != e[2] || $signed(w_re[1]) != e[3] || $signed(w_im[1]) != e[4])
            fail($sformatf("weight gen %0d (%0d,%0d) (%0d,%0d), expected gen %0d (%0d,%0d) (%0d,%0d)",
                 w_gen, $signed(w_re[0]), $signed(w_im[0]), $signed(w_re[1]), $signed(w_im[1]), e[0], e[1], e[2], e[3], e[4]));
          checked_w++;
        end
      end
      if (solve_done) begin
        int c;
        c = exp_cycles.pop_front();
        if (solve_cycles != c) fail($sformatf("solve_cycles %0d expected %0d", solve_cycles, c));
      end
    end
  end

  // Compare a, s and v1 to v3 with the model
  always @(posedge clk) begin
    for (int k = 0; k < starts.size(); k++) begin
      int t, idx;
      t = cycle - starts[k];
      idx = start_index[k];
      if (t == 10) begin
        if (dut.shift != exp_s[idx]) fail($sformatf("cluster %0d s %0d expected %0d", idx, dut.shift, exp_s[idx]));
        for (int i = 0; i < 4; i++)
          if (dut.a_re[i] != exp_mid[idx][2*i] || dut.a_im[i] != exp_mid[idx][2*i+1])
            fail($sformatf("cluster %0d a[%0d] (%0d,%0d) expected (%0d,%0d)", idx, i, dut.a_re[i], dut.a_im[i], exp_mid[idx][2*i], exp_mid[idx][2*i+1]));
        checked_i++;
      end
      for (int step = 1; step <= 3; step++) begin
        if (t == 10 + 5 * step) begin
          for (int i = 0; i < 4; i++)
            if (dut.next_re[i] != exp_mid[idx][8*step+2*i] || dut.next_im[i] != exp_mid[idx][8*step+2*i+1])
              fail($sformatf("cluster %0d v%0d[%0d] (%0d,%0d) expected (%0d,%0d)", idx, step, i, dut.next_re[i], dut.next_im[i], exp_mid[idx][8*step+2*i], exp_mid[idx][8*step+2*i+1]));
        end
      end
    end
  end

  initial begin
    string dir;
    if (!$value$plusargs("dir=%s", dir)) dir = ".";
    bk_valid = 0;
    fd = $fopen({dir, "/lag.txt"}, "r");
    for (int l = 0; l < 64; l++) n = $fscanf(fd, "%d", lag_mem[l]);
    n = $fscanf(fd, "%d %d", share[0], share[1]);
    $fclose(fd);
    // Read the model's answers
    fd = $fopen({dir, "/expect.txt"}, "r");
    while (!$feof(fd)) begin
      int s, mid[40], w[4][5], cyc, got;
      got = $fscanf(fd, "%d", s);
      if (got != 1) break;
      for (int i = 0; i < 40; i++) n = $fscanf(fd, "%d", mid[i]);
      for (int i = 0; i < 4; i++) for (int j = 0; j < 5; j++) n = $fscanf(fd, "%d", w[i][j]);
      n = $fscanf(fd, "%d", cyc);
      exp_s.push_back(s);
      exp_mid.push_back(mid);
    end
    $fclose(fd);
    repeat (5) @(posedge clk);
    rst_n <= 1;
    repeat (3) @(posedge clk);
    fd = $fopen({dir, "/stim.txt"}, "r");
    n = $fscanf(fd, "%d", clusters);
    begin
      int efd;
      efd = $fopen({dir, "/expect.txt"}, "r");
      for (int c = 0; c < clusters; c++) begin
        int count, pass, age, lam, gap, e[8], s, mid[40], w[4][5], cyc;
        n = $fscanf(fd, "%d %d %d %d", count, pass, age, lam);
        bk_count <= count; bk_pass <= pass; bk_age <= age; bk_lambda <= lam;
        for (int i = 0; i < 4; i++) begin
          for (int j = 0; j < 8; j++) n = $fscanf(fd, "%d", e[j]);
          bk_mag[i] <= e[0]; bk_re[i] <= e[1]; bk_im[i] <= e[2]; bk_index[i] <= e[3];
          bk_th[i][0] <= e[4]; bk_th[i][1] <= e[5]; bk_gen[i] <= e[6]; bk_threshold[i] <= e[7];
        end
        if ($test$plusargs("xpad")) begin
          for (int i = count; i < 4; i++) begin
            bk_mag[i] <= 'x; bk_re[i] <= 'x; bk_im[i] <= 'x; bk_index[i] <= 'x; bk_th[i] <= 'x; bk_gen[i] <= 'x;
            bk_threshold[i] <= 'x;
          end
        end
        n = $fscanf(fd, "%d", gap);
        n = $fscanf(efd, "%d", s);
        for (int i = 0; i < 40; i++) n = $fscanf(efd, "%d", mid[i]);
        for (int i = 0; i < 4; i++) for (int j = 0; j < 5; j++) n = $fscanf(efd, "%d", w[i][j]);
        n = $fscanf(efd, "%d", cyc);
        for (int i = 0; i < count; i++) exp_w.push_back(w[i]);
        exp_cycles.push_back(cyc);
        bk_valid <= 1;
        @(posedge clk);
        starts.push_back(cycle);
        start_index.push_back(c);
        bk_valid <= 0;
        // Scramble the booking bus between clusters
        bk_mag <= $urandom; bk_re <= $urandom; bk_im <= $urandom; bk_index <= $urandom;
        bk_th <= {$urandom, $urandom}; bk_gen <= $urandom; bk_count <= $urandom; bk_threshold <= {$urandom, $urandom};
        bk_lambda <= $urandom;
        if ($test$plusargs("xpad")) begin
          bk_mag <= 'x; bk_re <= 'x; bk_im <= 'x; bk_index <= 'x; bk_th <= 'x; bk_gen <= 'x; bk_count <= 'x;
          bk_threshold <= 'x; bk_lambda <= 'x; bk_age <= 'x; bk_pass <= 'x;
        end
        if ($test$plusargs("flush") && c % 500 == 250) begin
          // Flush a cluster in flight and drop what was still due
          repeat (12) @(posedge clk);
          flush <= 1;
          @(posedge clk);
          flush <= 0;
          exp_w.delete();
          exp_cycles.delete();
          starts.delete();
          start_index.delete();
          repeat (gap + 20) @(posedge clk);
        end else
        repeat (gap - 1) @(posedge clk);
        if (c % 100 == 99) $display("tb_solver: %0d clusters issued", c + 1);
      end
      $fclose(efd);
    end
    repeat (60) @(posedge clk);
    if (exp_w.size() != 0) fail($sformatf("%0d weights never came", exp_w.size()));
    if (busy) fail("still busy");
    $display("tb_solver: %0d clusters, %0d weights and %0d intermediate sets checked, %0d errors", clusters, checked_w, checked_i, errors);
    if (errors == 0) $display("PASS");
    else $error("FAIL");
    $finish;
  end
endmodule
