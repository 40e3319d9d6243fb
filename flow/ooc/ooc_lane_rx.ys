read_verilog -DSYNTHESIS rtl/common/async_fifo.v rtl/common/sync_level.v
read_verilog -DSYNTHESIS rtl/lane/link_rx_lanes.v rtl/lane/lane_rx.v rtl/lane/rx_gearbox.v rtl/lane/rx_word_lock.v
read_verilog -DSYNTHESIS rtl/lane/rx_eye_train.v rtl/lane/rx_word_path.v rtl/lane/rx_deskew.v
read_verilog -DSYNTHESIS rtl/lane/rx_regs.v
hierarchy -top link_rx_lanes

# nextpnr places DELAYF and IDDRX2F only beside a top-level pad, which an
# out-of-context run does not have. They are swapped for fabric stand-ins: a
# wire for the delay and four flops on SCLK for the DDR register's outputs.
read_verilog <<EOT
module ooc_delayf #(parameter DEL_MODE = "USER_DEFINED", parameter DEL_VALUE = 0)
    (input A, input LOADN, input MOVE, input DIRECTION, output Z, output CFLAG);
  assign Z = A;
  assign CFLAG = 1'b0;
endmodule
module ooc_iddrx2f #(parameter GSR = "ENABLED")
    (input D, input SCLK, input ECLK, input RST, input ALIGNWD, output reg Q0, output reg Q1, output reg Q2, output reg Q3);
  always @(posedge SCLK) begin
    Q0 <= D; Q1 <= Q0; Q2 <= Q1; Q3 <= Q2;
  end
endmodule
EOT
chtype -map DELAYF ooc_delayf -map IDDRX2F ooc_iddrx2f

synth_ecp5 -top link_rx_lanes
