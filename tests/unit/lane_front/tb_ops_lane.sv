// Bench of a whole lane: blocks in through the fill link, LZ4 bytes out on the seq link, checked against the model.
module tb;

  localparam int CASE_WORDS = 512 + 1 + 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic        fill_valid;
  logic [63:0] fill_data;
  logic        fill_credit;
  logic        seq_valid;
  logic [63:0] seq_data;
  logic [3:0]  seq_bytes;
  logic        seq_last;
  logic        seq_credit;
  logic [15:0] ring_in;
  logic [15:0] ring_out;
  logic [3:0]  scan_out;

  ops_lane u_lane (
    .clk         (clk),
    .rst_n       (rst_n),
    .fill_valid  (fill_valid),
    .fill_data   (fill_data),
    .fill_credit (fill_credit),
    .seq_valid   (seq_valid),
    .seq_data    (seq_data),
    .seq_bytes   (seq_bytes),
    .seq_last    (seq_last),
    .seq_credit  (seq_credit),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  // CASE DATA

  logic [63:0] image [CASE_WORDS];
  logic [63:0] expected [1024];
  int          expected_bytes;
  int          errors;
  int          cycle;
  int          drain_percent;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // SEQ LINK

  // The merger is modelled as a 4-beat buffer drained at random.
  int received;
  int buffered;
  int last_seen;
  int last_cycle;

  always @(posedge clk) begin
    if (!rst_n) begin
      buffered   <= 0;
      seq_credit <= 1'b0;
    end else begin
      logic drain;
      drain = buffered > 0 && $urandom_range(99) < drain_percent;
      seq_credit <= drain;
      buffered   <= buffered + int'(seq_valid) - int'(drain);
      if (buffered + int'(seq_valid) > 4) begin
        errors = errors + 1;
        $error("seq beat sent without a credit");
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && seq_valid) begin
      if (seq_bytes == 4'd0 || seq_bytes > 4'd8 || (!seq_last && seq_bytes != 4'd8)) begin
        errors = errors + 1;
        $error("beat with %0d bytes, last %0d", seq_bytes, seq_last);
      end
      for (int j = 0; j < 8; j++) begin
        if (j < int'(seq_bytes)) begin
          if (received >= expected_bytes) begin
            errors = errors + 1;
            if (errors < 20) $error("byte %0d beyond the expected %0d", received, expected_bytes);
          end else if (seq_data[8*j +: 8] !== expected[1 + received / 8][8 * (received % 8) +: 8]) begin
            errors = errors + 1;
            if (errors < 20) $error("byte %0d: got %02x expected %02x", received, seq_data[8*j +: 8],
                                    expected[1 + received / 8][8 * (received % 8) +: 8]);
          end
          received = received + 1;
        end
      end
      if (seq_last) begin
        last_seen  = 1;
        last_cycle = cycle;
      end
    end
  end

  // CONTROL OUTPUTS

  always @(posedge clk) begin
    if (rst_n && $isunknown({fill_credit, seq_valid, seq_last, ring_out})) begin
      errors = errors + 1;
      $error("control output unknown after reset");
    end
  end

  // RING

  int status_words;
  int number_words;

  always @(posedge clk) begin
    if (rst_n && ring_out[15:13] == 3'd1) begin
      number_words = number_words + 1;
      if (ring_out[12:0] != 13'd1) begin
        errors = errors + 1;
        $error("number word %04x", ring_out);
      end
    end
    if (rst_n && ring_out[15:13] == 3'd3) begin
      status_words = status_words + 1;
      if (ring_out[2:0] != 3'b100) begin
        errors = errors + 1;
        $error("status word %04x", ring_out);
      end
    end
  end

  task automatic ring_send(input logic [15:0] word);
    @(negedge clk);
    ring_in = word;
    @(negedge clk);
    ring_in = 16'd0;
  endtask

  // FILL

  int credits;

  always @(posedge clk) begin
    if (!rst_n) begin
      credits <= 8;
    end else begin
      credits <= credits - int'(fill_valid) + int'(fill_credit);
    end
  end

  logic abort;

  task automatic fill_block();
    int beat;
    beat = 0;
    while (beat < 512 && !abort) begin
      @(negedge clk);
      if (credits > 0 && $urandom_range(99) < 95) begin
        fill_valid = 1'b1;
        fill_data  = image[beat];
        beat = beat + 1;
      end else begin
        fill_valid = 1'b0;
      end
    end
    @(negedge clk);
    fill_valid = 1'b0;
  endtask

  // SEQUENCE

  string dir;
  int    count;
  int    block_cycles_max;
  int    reset_at;

  initial begin
    fill_valid    = 1'b0;
    fill_data     = 64'd0;
    ring_in       = 16'd0;
    errors        = 0;
    cycle         = 0;
    status_words  = 0;
    number_words  = 0;
    drain_percent = 100;
    block_cycles_max = 0;
    if (!$value$plusargs("dir=%s", dir)) begin
      dir = "build/lane_front/cases";
    end
    if (!$value$plusargs("count=%d", count)) begin
      count = 1;
    end
    void'($value$plusargs("drain=%d", drain_percent));
    abort    = 1'b0;
    reset_at = 0;
    void'($value$plusargs("reset_at=%d", reset_at));

    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    ring_send({3'd1, 13'd0});
    repeat (4) @(posedge clk);

    // Block 0 is cut by a reset reset_at cycles after its first beat and
    // then sent again, so the lane restarts on a window and head table
    // that hold an earlier block.
    if (reset_at > 0) begin
      $readmemh($sformatf("%s/case%0d.hex", dir, count - 1), image);
      $readmemh($sformatf("%s/case%0d.seq.hex", dir, count - 1), expected);
      expected_bytes = int'(expected[0]);
      received       = 0;
      ring_send({3'd2, 4'd0, image[512][13:8], image[512][2:0]});
      fork
        fill_block();
      join_none
      repeat (reset_at) @(posedge clk);
      abort = 1'b1;
      @(negedge clk);
      rst_n      = 1'b0;
      fill_valid = 1'b0;
      repeat (12) @(negedge clk);
      abort = 1'b0;
      rst_n = 1'b1;
      status_words = 0;
      $display("reset %0d cycles into a block", reset_at);
      @(negedge clk);
      ring_send({3'd1, 13'd0});
      repeat (4) @(posedge clk);
    end

    for (int index = 0; index < count; index++) begin
      int first_cycle;
      $readmemh($sformatf("%s/case%0d.hex", dir, index), image);
      $readmemh($sformatf("%s/case%0d.seq.hex", dir, index), expected);
      expected_bytes = int'(expected[0]);
      ring_send({3'd2, 4'd0, image[512][13:8], image[512][2:0]});
      repeat (4) @(posedge clk);

      received  = 0;
      last_seen = 0;
      first_cycle = cycle;
      fill_block();
      while (last_seen == 0) begin
        @(posedge clk);
      end
      if (received != expected_bytes) begin
        errors = errors + 1;
        $error("case %0d: %0d bytes, expected %0d", index, received, expected_bytes);
      end
      if (last_cycle - first_cycle > block_cycles_max) begin
        block_cycles_max = last_cycle - first_cycle;
      end
      while (status_words <= index) begin
        @(posedge clk);
      end
      $display("case %0d done: %0d bytes, %0d cycles from first fill beat to last seq beat, errors so far %0d",
               index, received, last_cycle - first_cycle, errors);
    end

    if (number_words == 0) begin
      errors = errors + 1;
      $error("number word not forwarded");
    end
    $display("FIGURE lane_cycles %0d", block_cycles_max);
    if (errors != 0) begin
      $error("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    repeat (2000000) @(posedge clk);
    $error("FAIL: timeout");
    $fatal(1);
  end

endmodule
