// Fill link receiver: writes block beats to the window and clears the head table.
module lane_fill (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fill_valid,
  input  logic [63:0] fill_data,
  output logic        fill_credit,

  output logic        window_write,
  output logic [8:0]  window_word,
  output logic [63:0] window_data,

  output logic        clear_write,
  output logic [7:0]  clear_addr,

  output logic        fill_first,         // first beat of a block is written
  output logic        block_start
);

  // PORT REGISTERS

  logic        beat_valid;
  logic [63:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid  <= 1'b0;
      fill_credit <= 1'b0;
    end else begin
      beat_valid  <= fill_valid;
      fill_credit <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= fill_data;
  end

  // CLOCK GATE

  logic gated_clk;
  logic filling;
  logic clearing;
  logic written;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (beat_valid || window_write || filling || clearing || written || block_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // WINDOW WRITE

  logic [8:0] beat_count;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      window_write <= 1'b0;
      beat_count   <= 9'd0;
      filling      <= 1'b0;
      fill_first   <= 1'b0;
    end else begin
      window_write <= beat_valid;
      fill_first   <= beat_valid && !filling;
      if (beat_valid) begin
        beat_count <= beat_count + 9'd1;
        filling    <= beat_count != 9'd511;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (beat_valid) begin
      window_word <= beat_count;
      window_data <= beat_data;
    end
  end

  // HEAD CLEAR

  // Every head word is cleared during the fill, so no entry survives an
  // earlier block or a reset (the SRAM contents are not reset).
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      clearing   <= 1'b0;
      clear_addr <= 8'd0;
    end else if (beat_valid && !filling) begin
      clearing   <= 1'b1;
      clear_addr <= 8'd0;
    end else if (clearing) begin
      clearing   <= clear_addr != 8'd255;
      clear_addr <= clear_addr + 8'd1;
    end
  end

  assign clear_write = clearing;

  // BLOCK START

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      written     <= 1'b0;
      block_start <= 1'b0;
    end else begin
      if (window_write && window_word == 9'd511) begin
        written <= 1'b1;
      end else if (block_start) begin
        written <= 1'b0;
      end
      block_start <= written && !clearing && !block_start;
    end
  end

endmodule
