module clock_pin (clock, data, reset_n, scan_data, scan_enable, scan_q, plain_q, plain_q_n);
  input clock;
  input data;
  input reset_n;
  input scan_data;
  input scan_enable;
  output scan_q;
  output plain_q;
  output plain_q_n;

  sg13g2_sdfrbpq_1 scan_flop (.CLK(clock), .D(data), .RESET_B(reset_n), .SCD(scan_data), .SCE(scan_enable), .Q(scan_q));
  sg13g2_dfrbp_1 plain_flop (.CLK(clock), .D(data), .RESET_B(reset_n), .Q(plain_q), .Q_N(plain_q_n));
endmodule
