// Block RAM in the 512 x 36 pseudo dual-port mode only, simulation model.
`default_nettype none
/* verilator lint_off UNUSEDPARAM */  // parameters are kept to match the primitive
/* verilator lint_off UNUSEDSIGNAL */ // pins of the other modes

module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter GSR = "ENABLED"
) (
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  wire CEA, OCEA, CLKA, WEA, RSTA,
  input  wire CSA2, CSA1, CSA0,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  wire CEB, OCEB, CLKB, WEB, RSTB,
  input  wire CSB2, CSB1, CSB0,
  output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // In this mode port A writes 36 bits (DIA low, DIB high) at ADA[13:5] with
  // byte enables on ADA[3:0], and port B reads them at ADB[13:5] onto DOA
  // (low) and DOB (high). The read register follows CEB, the output
  // register OCEB, and RSTB clears both.
  initial
    if (DATA_WIDTH_A != 36 || DATA_WIDTH_B != 36 || RESETMODE != "SYNC") begin
      $display("%m: DP16KD model supports only the 36-bit pseudo dual-port mode with a synchronous reset");
      $finish;
    end

  wire [35:0] write_data = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                            DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
                            DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                            DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [8:0]  write_address = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5};
  wire [3:0]  byte_enable   = {ADA3, ADA2, ADA1, ADA0};
  wire [8:0]  read_address  = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5};

  reg [35:0] memory [0:511];
  reg [35:0] read_latch;
  reg [35:0] output_register;
  integer    lane;

  always @(posedge CLKA)
    if (CEA && WEA)
      for (lane = 0; lane < 4; lane = lane + 1)
        if (byte_enable[lane])
          memory[write_address][9 * lane +: 9] <= write_data[9 * lane +: 9];

  always @(posedge CLKB)
    if (RSTB)
      read_latch <= 36'd0;
    else if (CEB)
      read_latch <= memory[read_address];

  always @(posedge CLKB)
    if (RSTB)
      output_register <= 36'd0;
    else if (OCEB)
      output_register <= read_latch;

  wire [35:0] read_data = (REGMODE_B == "OUTREG") ? output_register : read_latch;

  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0,
          DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = read_data;

endmodule

/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
`default_nettype wire
