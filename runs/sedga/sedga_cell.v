// SEDGA as a black box, since the synthesis library has none
(* blackbox *)
module SEDGA(SEDENABLE, SEDSTART, SEDFRCERR, SEDERR, SEDDONE, SEDINPROG, SEDCLKOUT);
    parameter SED_CLK_FREQ = "3.5";
    parameter CHECKALWAYS = "DISABLED";
    parameter DEV_DENSITY = "85KUM";
    input SEDENABLE;
    input SEDSTART;
    input SEDFRCERR;
    output SEDERR;
    output SEDDONE;
    output SEDINPROG;
    output SEDCLKOUT;
endmodule
