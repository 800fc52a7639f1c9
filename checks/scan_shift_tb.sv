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
    localparam int LONGEST = longest();
    localparam int PATTERN_BITS = LONGEST + 64;
    localparam int CYCLES = LONGEST + PATTERN_BITS;
    localparam int FUNCTIONAL_CYCLES = 16;

    logic shift_clock = 1'b0;
    logic scan_en = 1'b1;
    logic test_mode = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] twin_scan_in = '0;
    wire [CHAINS-1:0] scan_out;
    wire [CHAINS-1:0] twin_scan_out;
    bit pattern [CHAINS][CYCLES];
    int compared [CHAINS];
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];
    logic unloaded [CHAINS][LONGEST];
    logic twin_unloaded [CHAINS][LONGEST];
    int scan_out_high [CHAINS];

    `include "scan_dut.svh"

    always #(SHIFT_PERIOD / 2) shift_clock = ~shift_clock;

    task automatic check_scan_out();
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (scan_out[chain] !== 1'b0)
                scan_out_high[chain]++;
            if (twin_scan_out[chain] !== 1'b0)
                scan_out_high[chain]++;
        end
    endtask

    // a different 16-bit LFSR sequence on each chain, driven on the falling
    // edge and compared after the rising edge has shifted it
    initial begin
        logic [15:0] state;
        int sent;
        int changed;
        int differing;
        int first_difference;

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
            twin_scan_in = scan_in;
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

        // load both copies
        for (int cycle = 0; cycle < LONGEST; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = pattern[chain][cycle];
            twin_scan_in = scan_in;
            @(posedge shift_clock);
            @(negedge shift_clock);
        end

        // functional cycles
        // The twin's scan_in is high at every rising edge and low between
        // them, so a scan_in path to any D input captures the opposite value
        // from dut, whose scan_in stays low.
        scan_in = '0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        for (int chain = 0; chain < CHAINS; chain++)
            scan_out_high[chain] = 0;
        for (int cycle = 0; cycle < FUNCTIONAL_CYCLES; cycle++) begin
            twin_scan_in = '1;
            #1;
            check_scan_out();
            @(posedge shift_clock);
            #1;
            twin_scan_in = '0;
            check_scan_out();
            @(negedge shift_clock);
        end

        // unload both copies
        scan_en = 1'b1;
        test_mode = 1'b1;
        for (int cycle = 0; cycle < LONGEST; cycle++) begin
            #1;
            for (int chain = 0; chain < CHAINS; chain++) begin
                unloaded[chain][cycle] = scan_out[chain];
                twin_unloaded[chain][cycle] = twin_scan_out[chain];
            end
            @(posedge shift_clock);
            @(negedge shift_clock);
        end

        // compare the copies
        for (int chain = 0; chain < CHAINS; chain++) begin
            changed = 0;
            differing = 0;
            first_difference = -1;
            for (int shift = 0; shift < LENGTH[chain]; shift++) begin
                if (twin_unloaded[chain][shift] !== unloaded[chain][shift]) begin
                    differing++;
                    first_difference = LENGTH[chain] - 1 - shift;
                end
                if (unloaded[chain][shift] !== (pattern[chain][LONGEST - LENGTH[chain] + shift] ^ INVERTED[chain]))
                    changed++;
            end
            if (LENGTH[chain] > 0 && differing == 0 && scan_out_high[chain] == 0)
                $display("functional chain %0d length %0d changed %0d differing 0 scan_out high 0 ok",
                         chain, LENGTH[chain], changed);
            else if (differing > 0)
                $display("functional chain %0d length %0d changed %0d differing %0d first at flop %0d scan_out high %0d fail",
                         chain, LENGTH[chain], changed, differing, first_difference, scan_out_high[chain]);
            else
                $display("functional chain %0d length %0d changed %0d differing 0 scan_out high %0d fail",
                         chain, LENGTH[chain], changed, scan_out_high[chain]);
        end
        $finish;
    end
endmodule
