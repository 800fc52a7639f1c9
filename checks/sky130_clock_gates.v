// yosys read_liberty leaves out sky130_fd_sc_hd__dlclkp and __sdlclkp,
// because their GCLK is given by a statetable. As in that statetable, the
// latch is open while CLK is low.

module sky130_fd_sc_hd__dlclkp_1 (GCLK, GATE, CLK);
    output GCLK;
    input GATE;
    input CLK;
    reg enable;

    always @*
        if (!CLK)
            enable = GATE;

    assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__dlclkp_2 (GCLK, GATE, CLK);
    output GCLK;
    input GATE;
    input CLK;

    sky130_fd_sc_hd__dlclkp_1 gate (.GCLK(GCLK), .GATE(GATE), .CLK(CLK));
endmodule

module sky130_fd_sc_hd__dlclkp_4 (GCLK, GATE, CLK);
    output GCLK;
    input GATE;
    input CLK;

    sky130_fd_sc_hd__dlclkp_1 gate (.GCLK(GCLK), .GATE(GATE), .CLK(CLK));
endmodule

module sky130_fd_sc_hd__sdlclkp_1 (GCLK, SCE, GATE, CLK);
    output GCLK;
    input SCE;
    input GATE;
    input CLK;

    sky130_fd_sc_hd__dlclkp_1 gate (.GCLK(GCLK), .GATE(GATE | SCE), .CLK(CLK));
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (GCLK, SCE, GATE, CLK);
    output GCLK;
    input SCE;
    input GATE;
    input CLK;

    sky130_fd_sc_hd__dlclkp_1 gate (.GCLK(GCLK), .GATE(GATE | SCE), .CLK(CLK));
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (GCLK, SCE, GATE, CLK);
    output GCLK;
    input SCE;
    input GATE;
    input CLK;

    sky130_fd_sc_hd__dlclkp_1 gate (.GCLK(GCLK), .GATE(GATE | SCE), .CLK(CLK));
endmodule
