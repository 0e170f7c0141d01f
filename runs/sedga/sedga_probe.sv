// Soft-error detector probe, its status taken into registers on bank 1 pins

module sedga_probe (
  input  logic clk,
  input  logic enable,
  input  logic start,
  input  logic force_error,
  output logic error,
  output logic done,
  output logic in_progress
);

  logic sed_error;
  logic sed_done;
  logic sed_in_progress;

`ifdef NO_SED
  // Control build: the same pins and registers without the detector
  assign sed_error = enable ^ force_error;
  assign sed_done = start;
  assign sed_in_progress = enable & start;
`else
  SEDGA #(
    .SED_CLK_FREQ ("2.4"),
    .CHECKALWAYS  ("ENABLED"),
    .DEV_DENSITY  ("85K")
  ) u_sed (
    .SEDENABLE (enable),
    .SEDSTART  (start),
    .SEDFRCERR (force_error),
    .SEDERR    (sed_error),
    .SEDDONE   (sed_done),
    .SEDINPROG (sed_in_progress),
    .SEDCLKOUT ()
  );
`endif

  always_ff @(posedge clk) begin
    error <= sed_error;
    done <= sed_done;
    in_progress <= sed_in_progress;
  end

endmodule
