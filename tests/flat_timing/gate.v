module flat_gate (clk, scan_en, data_in, data_out);
  input clk;
  input scan_en;
  input data_in;
  output data_out;

  wire launch_q;
  wire gated_clk;
  wire capture_q;
  wire [5:0] enable_delay;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(data_in), .QN(launch_q));

  // Enable delay
  BUFx2_ASAP7_75t_R enable_0 (.A(launch_q), .Y(enable_delay[0]));
  BUFx2_ASAP7_75t_R enable_1 (.A(enable_delay[0]), .Y(enable_delay[1]));
  BUFx2_ASAP7_75t_R enable_2 (.A(enable_delay[1]), .Y(enable_delay[2]));
  BUFx2_ASAP7_75t_R enable_3 (.A(enable_delay[2]), .Y(enable_delay[3]));
  BUFx2_ASAP7_75t_R enable_4 (.A(enable_delay[3]), .Y(enable_delay[4]));
  BUFx2_ASAP7_75t_R enable_5 (.A(enable_delay[4]), .Y(enable_delay[5]));
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable_delay[5]), .SE(scan_en), .GCLK(gated_clk));

  DFFHQNx1_ASAP7_75t_R capture (.CLK(gated_clk), .D(launch_q), .QN(capture_q));
  BUFx2_ASAP7_75t_R output_buffer (.A(capture_q), .Y(data_out));
endmodule
