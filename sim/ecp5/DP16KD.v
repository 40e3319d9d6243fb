// Block RAM as 1,024 x 18 with port A writing and port B reading, simulation model.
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

  // Port A writes 18 bits at ADA[13:4] with byte enables on ADA[1:0], and
  // port B reads them at ADB[13:4]. The read register follows CEB, the
  // output register OCEB, and RSTB clears both. Port A's read data is not
  // modelled and stays zero.
  initial
    if (DATA_WIDTH_A != 18 || DATA_WIDTH_B != 18 || RESETMODE != "SYNC") begin
      $display("%m: DP16KD model supports only 18-bit ports with a synchronous reset");
      $finish;
    end

  wire [17:0] write_data = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                            DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [9:0]  write_address = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4};
  wire [1:0]  byte_enable   = {ADA1, ADA0};
  wire [9:0]  read_address  = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4};

  reg [17:0] memory [0:1023];
  reg [17:0] read_latch;
  reg [17:0] output_register;

  always @(posedge CLKA)
    if (CEA && WEA) begin
      if (byte_enable[0])
        memory[write_address][8:0] <= write_data[8:0];
      if (byte_enable[1])
        memory[write_address][17:9] <= write_data[17:9];
    end

  always @(posedge CLKB)
    if (CEB && WEB) begin
      $display("%m: DP16KD model does not write through port B");
      $finish;
    end

  always @(posedge CLKB)
    if (RSTB)
      read_latch <= 18'd0;
    else if (CEB)
      read_latch <= memory[read_address];

  always @(posedge CLKB)
    if (RSTB)
      output_register <= 18'd0;
    else if (OCEB)
      output_register <= read_latch;

  wire [17:0] read_data = (REGMODE_B == "OUTREG") ? output_register : read_latch;

  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = read_data;
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = 18'd0;

endmodule

/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
`default_nettype wire
