// Scan shift bench: length, polarity and contents of every chain
`timescale 1ns / 1ps

module scan_tb;

    parameter CHAINS = 2;
    parameter LIMIT = 16;

    reg shift_clk = 1'b0;
    always #5 shift_clk = ~shift_clk;

    reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;
    reg  [CHAINS-1:0] sample;

    // design, scan ports and held inputs, written by checks/scan.sh
    `include "scan_dut.vh"

    integer length [0:CHAINS-1];
    reg     baseline [0:CHAINS-1];
    reg     [30:0] drive_state [0:CHAINS-1];
    reg     [30:0] check_state [0:CHAINS-1];
    integer errors = 0;
    integer found;
    integer longest;
    integer chain;
    integer cycle;
    reg     [CHAINS-1:0] pattern;

    // Sample what the last edge shifted out, then drive the next bit
    task step(input [CHAINS-1:0] value);
        begin
            @(negedge shift_clk);
            sample = scan_out;
            scan_in = value;
        end
    endtask

    task fail(input integer index, input [8*40-1:0] reason);
        begin
            if (errors < 20)
                $display("ERROR chain %0d: %0s (cycle %0d, scan_out %b)", index, reason, cycle, sample[index]);
            errors = errors + 1;
        end
    endtask

    initial begin
        // flush every chain with zeros
        for (cycle = 0; cycle <= LIMIT + 1; cycle = cycle + 1)
            step({CHAINS{1'b0}});
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            baseline[chain] = sample[chain];
            length[chain] = 0;
            if (sample[chain] !== 1'b0 && sample[chain] !== 1'b1)
                fail(chain, "unknown after the flush");
        end

        // walking one: its arrival gives the length
        step({CHAINS{1'b1}});
        found = 0;
        for (cycle = 1; cycle <= LIMIT + 1 && found < CHAINS; cycle = cycle + 1) begin
            step({CHAINS{1'b0}});
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (length[chain] == 0 && sample[chain] !== baseline[chain]) begin
                    length[chain] = cycle;
                    found = found + 1;
                    if (sample[chain] !== ~baseline[chain])
                        fail(chain, "unknown where the one arrives");
                end
            end
        end
        step({CHAINS{1'b0}});

        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] == 0)
                fail(chain, "length not found within the limit");
            else if (sample[chain] !== baseline[chain])
                fail(chain, "more than one pulse for the one");
            // Each SDFH stage gives QN, so the chain inverts once per flop.
            if (length[chain] != 0 && baseline[chain] !== length[chain] % 2)
                fail(chain, "polarity differs from the length");
            if (length[chain] > longest)
                longest = length[chain];
        end

        // pseudo-random bits, a different sequence in each chain, three
        // lengths of the longest chain; the check trails the drive by the length
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            drive_state[chain] = chain + 1;
            check_state[chain] = chain + 1;
        end
        for (cycle = 0; cycle < 3 * longest && errors == 0; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                pattern[chain] = drive_state[chain][0];
                drive_state[chain] = {drive_state[chain][0] ^ drive_state[chain][3], drive_state[chain][30:1]};
            end
            step(pattern);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    if (sample[chain] !== (check_state[chain][0] ^ baseline[chain]))
                        fail(chain, "pattern differs");
                    check_state[chain] = {check_state[chain][0] ^ check_state[chain][3], check_state[chain][30:1]};
                end
            end
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1)
            if (length[chain] == 0)
                $display("chain %0d: length unknown", chain);
            else
                $display("chain %0d: length %0d, %0s", chain, length[chain], baseline[chain] ? "inverting" : "not inverting");
        if (errors == 0)
            $display("SCAN PASS");
        else
            $display("SCAN FAIL %0d errors", errors);
        $finish;
    end

endmodule
