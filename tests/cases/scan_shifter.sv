// Random pattern through every scan chain, checked at the far end
module scan_shifter #(
    parameter int CHAINS = 4,
    parameter int EXTRA_BITS = 200
) (
    input  logic              clk,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    int length [CHAINS];
    int invert [CHAINS];
    bit history [CHAINS][$];
    int checked [CHAINS];
    int errors [CHAINS];

    initial begin
        int longest;
        int total_errors;
        bit missing;

        longest = 0;
        total_errors = 0;
        missing = 1'b0;
        scan_in = '0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])
                || !$value$plusargs($sformatf("invert_%0d=%%d", chain), invert[chain])) begin
                $display("SCAN: no length or polarity for chain %0d", chain);
                missing = 1'b1;
            end else if (length[chain] > longest) begin
                longest = length[chain];
            end
        end
        if (missing || longest == 0) begin
            $display("SCAN SHIFT FAIL");
            $finish;
        end

        // Shift
        // A bit driven before edge p leaves a chain of L flops after edge p + L - 1, inverted
        // where the chain holds an odd number of inversions (every SDFH stage inverts).
        for (int edge_count = 1; edge_count <= longest + EXTRA_BITS; edge_count++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = $urandom_range(1);
                history[chain].push_back(scan_in[chain]);
            end
            @(posedge clk);
            #1;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (edge_count >= length[chain]) begin
                    bit expected;
                    expected = history[chain][edge_count - length[chain]] ^ invert[chain][0];
                    checked[chain]++;
                    if (scan_out[chain] !== expected) begin
                        errors[chain]++;
                        if (errors[chain] <= 3) begin
                            $display("SCAN: chain %0d after edge %0d gives %b, expected %b",
                                     chain, edge_count, scan_out[chain], expected);
                        end
                    end
                end
            end
        end

        // Results
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("SCAN: chain %0d, %0d flops, %0d bits checked, %0d wrong",
                     chain, length[chain], checked[chain], errors[chain]);
            total_errors += errors[chain];
        end
        $display("FIGURE scan_chain_longest %0d", longest);
        $display("FIGURE scan_shift_errors %0d", total_errors);
        if (total_errors == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $display("SCAN SHIFT FAIL");
        end
        $finish;
    end

endmodule
