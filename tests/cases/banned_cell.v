module banned_cell (input a, input b, output y);
  NAND2xp5_ASAP7_75t_L u_nand (.A(a), .B(b), .Y(y));
endmodule
