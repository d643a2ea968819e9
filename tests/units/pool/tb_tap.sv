// Tap product testbench

module tb_tap;

    parameter int CASES = 20000;
    parameter int BAD = 0;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic signed [17:0] weight_re = '0;
    logic signed [17:0] weight_im = '0;
    logic [31:0] kernel = '0;
    logic signed [17:0] contribution_re;
    logic signed [17:0] contribution_im;

    cfr_pool_tap u_tap (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .product_load    (1'b1),
        .round_load      (1'b1),
        .weight_re       (weight_re),
        .weight_im       (weight_im),
        .kernel          (kernel),
        .contribution_re (contribution_re),
        .contribution_im (contribution_im)
    );

    always #5 clk = ~clk;

    // Round half to even by 14 bits and saturate to 18 bits
    function automatic longint expected(input longint value);
        longint quotient;
        longint remainder;
        quotient = value >>> 14;
        remainder = value - (quotient << 14);
        if (remainder > 8192 || (remainder == 8192 && quotient[0])) begin
            quotient = quotient + 1;
        end
        if (quotient > 131071) begin
            return 131071;
        end else if (quotient < -131072) begin
            return -131072;
        end
        return quotient;
    endfunction

    // Pick an operand, often at or near its limits
    function automatic longint operand(input int bits);
        longint top;
        top = longint'(1) << (bits - 1);
        case ($urandom_range(0, 7))
            6: return ($urandom_range(0, 1) ? -1 : 1) * (longint'(1) << $urandom_range(0, bits - 2));
            7: return 0;
            0: return -top;
            1: return top - 1;
            2: return $urandom_range(0, 7) - 4;
            3: return ($urandom_range(0, 1) ? -top : top - 1) + $urandom_range(0, 3) - 1 - ($urandom_range(0, 1) ? 0 : 1);
            default: return longint'($urandom) % top;
        endcase
    endfunction

    longint want_re [3];
    longint want_im [3];
    int errors = 0;
    int ties = 0;

    initial begin
        repeat (2) @(posedge clk);
        rst_n <= 1'b1;
        for (int n = 0; n < CASES + 2; n++) begin
            longint wr;
            longint wi;
            longint kr;
            longint ki;
            @(negedge clk);
            if (n >= 2) begin
                if (contribution_re != 18'(want_re[n % 3]) || contribution_im != 18'(want_im[n % 3])) begin
                    $display("ERROR case %0d: got %0d %0d, expected %0d %0d", n - 2, contribution_re,
                             contribution_im, want_re[n % 3], want_im[n % 3]);
                    errors++;
                end
            end
            wr = operand(18);
            wi = operand(18);
            kr = operand(16);
            ki = operand(16);
            if (wr < -131072 || wr > 131071) wr = -131072;
            if (wi < -131072 || wi > 131071) wi = 131071;
            if (kr < -32768 || kr > 32767) kr = -32768;
            if (ki < -32768 || ki > 32767) ki = 32767;
            weight_re <= 18'(wr);
            weight_im <= 18'(wi);
            kernel <= {16'(ki), 16'(kr)};
            want_re[(n + 2) % 3] = expected(wr * kr - wi * ki) + ((BAD != 0 && n == CASES / 2) ? 1 : 0);
            want_im[(n + 2) % 3] = expected(wr * ki + wi * kr);
            if (((wr * kr - wi * ki) & 16383) == 8192 || ((wr * ki + wi * kr) & 16383) == 8192) begin
                ties++;
            end
            if (n % 5000 == 0) begin
                $display("tap: %0d cases issued", n);
            end
        end
        if (errors != 0) begin
            $display("FAIL tap: %0d of %0d cases wrong", errors, CASES);
            $fatal(1, "tap products differ from the reference");
        end
        if (ties < 20) begin
            $fatal(1, "only %0d ties to even were tried", ties);
        end
        $display("PASS tap: %0d cases, %0d of them ties to even", CASES, ties);
        $finish;
    end

endmodule
