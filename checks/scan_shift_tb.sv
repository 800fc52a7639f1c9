`timescale 1ns / 1ps

module scan_shift_tb;
    `include "scan_chains.svh"

    localparam int SHIFT_PERIOD = 40;

    function automatic int longest();
        int result = 0;
        foreach (LENGTH[chain])
            if (LENGTH[chain] > result)
                result = LENGTH[chain];
        return result;
    endfunction

    // the pattern outlasts the longest chain, so every flop passes both values
    localparam int PATTERN_BITS = longest() + 64;
    localparam int CYCLES = longest() + PATTERN_BITS;

    logic shift_clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;
    bit pattern [CHAINS][CYCLES];
    int compared [CHAINS];
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];

    `include "scan_dut.svh"

    always #(SHIFT_PERIOD / 2) shift_clock = ~shift_clock;

    // a different 16-bit LFSR sequence on each chain, driven on the falling
    // edge and compared after the rising edge has shifted it
    initial begin
        logic [15:0] state;
        int sent;

        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 16'hace1 ^ 16'(chain * 16'h1357);
            for (int cycle = 0; cycle < CYCLES; cycle++) begin
                pattern[chain][cycle] = state[0];
                state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
            end
            compared[chain] = 0;
            mismatches[chain] = 0;
            first_mismatch[chain] = -1;
        end

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = pattern[chain][cycle];
            @(posedge shift_clock);
            @(negedge shift_clock);
            for (int chain = 0; chain < CHAINS; chain++) begin
                sent = cycle + 1 - LENGTH[chain];
                if (LENGTH[chain] == 0 || sent < 0 || sent >= PATTERN_BITS)
                    continue;
                compared[chain]++;
                if (scan_out[chain] !== (pattern[chain][sent] ^ INVERTED[chain])) begin
                    mismatches[chain]++;
                    if (first_mismatch[chain] < 0)
                        first_mismatch[chain] = cycle + 1;
                end
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (compared[chain] == PATTERN_BITS && mismatches[chain] == 0)
                $display("chain %0d length %0d compared %0d mismatches 0 ok", chain, LENGTH[chain], compared[chain]);
            else
                $display("chain %0d length %0d compared %0d mismatches %0d first at shift %0d fail",
                         chain, LENGTH[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
        end
        $finish;
    end
endmodule
