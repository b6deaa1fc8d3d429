// Unit testbench of the top level with behavioural lanes.
`timescale 1ns / 1ps

module tb;

  import top_unit_pkg::*;

  logic           clk;
  logic           rst_n;
  logic           in_valid;
  logic           in_ready;
  logic           in_type;
  logic [255:0]   in_data;
  logic           out_valid;
  logic           out_ready;
  logic [255:0]   out_data;
  logic           out_last;
  logic [5:0]     out_bytes;
  logic           scan_en;
  logic [15:0]    scan_in;
  logic [15:0]    scan_out;

  ops_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_type   (in_type),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_last  (out_last),
    .out_bytes (out_bytes),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  // SETTINGS
  int in_rate;
  int ready_rate;
  int block_count;
  bit throughput;
  int errors;
  longint cycle;

  // TRAFFIC
  logic [256:0]   beats [$];           // {type, data}
  logic [7:0]     expected [$];
  int             expected_length [$];
  int             blocks_out;
  int             stored_blocks;
  int             short_blocks;
  int             config_packets;
  int             config_changes;
  logic [8:0]     previous_config;
  int             block_byte;
  bit             in_reset;
  logic [2:0]     bench_depth;
  logic [5:0]     bench_sufficient;
  block_t         block;
  stream_t        stream;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [256:0] config_beat(input logic [2:0] depth, input logic [5:0] sufficient);
    logic [255:0] data;
    data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    data[2:0]  = depth;
    data[13:8] = sufficient;
    config_packets++;
    bench_depth      = clamp_depth(depth);
    bench_sufficient = clamp_sufficient(sufficient);
    return {1'b1, data};
  endfunction

  function automatic logic [256:0] random_config();
    logic [2:0] depth;
    logic [5:0] sufficient;
    depth      = 3'($urandom);
    sufficient = 6'($urandom);
    if ($urandom_range(3) != 0) begin
      depth      = 3'($urandom_range(4, 1));
      sufficient = 6'($urandom_range(32, 8));
    end
    return config_beat(depth, sufficient);
  endfunction

  // One block and the packets around it, with its expected output block
  task automatic add_block(input int kind, input int forced_length = 0);
    int             period;
    int             prefix;
    int             length;
    int             forced [11];
    logic [7:0]     pattern [16];
    logic [8:0]     block_config;
    int             packet_beat;
    logic [256:0]   beat;

    forced = '{1, 27, 28, 29, 60, 4092, 4095, 4096, 4097, 4113, 0};
    period = $urandom_range(8, 1);
    prefix = (kind == 2) ? $urandom_range(4000) : 0;
    for (int j = 0; j < 16; j++) begin
      pattern[j] = 8'($urandom);
    end
    for (int j = 0; j < 4096; j++) begin
      case (kind)
        0: block[j] = 8'($urandom);
        4: block[j] = 8'd0;
        default: block[j] = (j < prefix) ? 8'($urandom) : pattern[j % period];
      endcase
    end
    if (kind == 3) begin
      length = (forced_length != 0) ? forced_length : forced[$urandom_range(10)];
      if (length == 0) begin
        length = $urandom_range(4200, 1);
      end
      {block[1], block[0]} = FORCED_HEADER;
      {block[3], block[2]} = 16'(length);
    end

    repeat ($urandom_range(3) == 0 ? $urandom_range(2, 1) : 0) begin
      beats.push_back(random_config());
    end
    block_config = {bench_sufficient, bench_depth};
    if (block_config != previous_config) begin
      config_changes++;
    end
    previous_config = block_config;

    packet_beat = ($urandom_range(3) == 0) ? (($urandom_range(1) == 0) ? $urandom_range(3, 1) : $urandom_range(127, 1)) : 0;
    for (int n = 0; n < 128; n++) begin
      if (n == packet_beat && packet_beat != 0) begin
        repeat ($urandom_range(2, 1)) begin
          beats.push_back(random_config());
        end
      end
      beat = '0;
      for (int j = 0; j < 32; j++) begin
        beat[8 * j +: 8] = block[32 * n + j];
      end
      beats.push_back(beat);
    end

    length = encode(block, block_config, stream);
    if (length >= 4096) begin
      expected.push_back(8'h00);
      expected.push_back(8'h10);
      expected.push_back(8'h00);
      expected.push_back(8'h80);
      for (int j = 0; j < 4096; j++) begin
        expected.push_back(block[j]);
      end
      expected_length.push_back(4100);
      stored_blocks++;
    end else begin
      if (kind != 3 && !decodes_to(stream, length, block)) begin
        $error("stand-in encoder gives a stream that does not decode");
        errors++;
      end
      expected.push_back(8'(length));
      expected.push_back(8'(length >> 8));
      expected.push_back(8'd0);
      expected.push_back(8'd0);
      for (int j = 0; j < length; j++) begin
        expected.push_back(stream[j]);
      end
      expected_length.push_back(length + 4);
      if (length + 4 <= 64) begin
        short_blocks++;
      end
    end
  endtask

  task automatic add_traffic(input int count);
    for (int b = 0; b < count; b++) begin
      add_block($urandom_range(4));
    end
  endtask

  // The sizes around one beat and around 4,096 bytes, once each
  task automatic add_corners();
    int lengths [10];
    lengths = '{1, 28, 29, 60, 4088, 4092, 4095, 4096, 4097, 4104};
    foreach (lengths[k]) begin
      add_block(3, lengths[k]);
    end
  endtask

  // INGRESS DRIVER
  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      void'(beats.pop_front());
    end
    if (in_reset) begin
      in_valid <= 1'b0;
    end else if (in_valid && !in_ready) begin
      in_valid <= 1'b1;
    end else if (beats.size() != 0 && int'($urandom_range(99)) < in_rate) begin
      in_valid <= 1'b1;
      {in_type, in_data} <= beats[0];
    end else begin
      in_valid <= 1'b0;
    end
    out_ready <= int'($urandom_range(99)) < ready_rate;
  end

  // EGRESS MONITOR
  logic           last_valid;
  logic           last_ready;
  logic [262:0]   last_beat;
  longint         last_block_cycle;
  longint         first_block_cycle;
  int             interval_blocks;

  always @(posedge clk) begin
    last_valid <= out_valid;
    last_ready <= out_ready;
    last_beat  <= {out_last, out_bytes, out_data};
    if (!in_reset && last_valid && !last_ready && !(out_valid && {out_last, out_bytes, out_data} == last_beat)) begin
      $error("egress beat changed while out_ready was 0");
      errors++;
    end
    if (!in_reset && out_valid && out_ready) begin
      check_beat();
    end
  end

  task automatic check_beat();
    int remaining;
    int count;
    if (expected_length.size() == 0) begin
      $error("egress beat with no block expected");
      errors++;
      return;
    end
    remaining = expected_length[0] - block_byte;
    count = (remaining > 32) ? 32 : remaining;
    if (int'(out_bytes) != count || out_last != (remaining <= 32)) begin
      $error("block %0d byte %0d: out_bytes %0d out_last %0b, expected %0d %0b",
             blocks_out, block_byte, out_bytes, out_last, count, remaining <= 32);
      errors++;
    end
    for (int j = 0; j < 32; j++) begin
      if (j < count) begin
        if (out_data[8 * j +: 8] !== expected[j]) begin
          $error("block %0d byte %0d: %02h, expected %02h", blocks_out, block_byte + j, out_data[8 * j +: 8], expected[j]);
          errors++;
          break;
        end
      end else if (out_data[8 * j +: 8] !== 8'd0) begin
        $error("block %0d: byte %0d above out_bytes is %02h", blocks_out, j, out_data[8 * j +: 8]);
        errors++;
        break;
      end
    end
    for (int j = 0; j < count; j++) begin
      void'(expected.pop_front());
    end
    block_byte += count;
    if (remaining <= 32) begin
      void'(expected_length.pop_front());
      block_byte = 0;
      blocks_out++;
      if (blocks_out == 4) begin
        first_block_cycle = cycle;
      end
      last_block_cycle = cycle;
    end
  endtask

  // FILL CREDIT ACCOUNT
  int outstanding [4];

  always @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (in_reset) begin
        outstanding[l] = 0;
      end else begin
        outstanding[l] += int'(dut.dispatch_read && dut.dispatch_lane == 2'(l)) - int'(dut.fill_credit[l]);
        if (outstanding[l] > 8 || outstanding[l] < 0) begin
          $error("lane %0d has %0d fill beats outstanding", l, outstanding[l]);
          errors++;
        end
      end
    end
  end

  // LANE USE
  int lane_blocks [4];

  always @(posedge clk) begin
    if (!in_reset && dut.start) begin
      lane_blocks[dut.start_lane]++;
    end
  end

  // FILL TIME
  // From the start pulse to the last fill credit of the block
  longint fill_start [4];
  int     fill_credits [4];
  int     longest_fill;

  always @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (in_reset) begin
        fill_credits[l] = 0;
      end else begin
        if (dut.start && dut.start_lane == 2'(l)) begin
          fill_start[l]   = cycle;
          fill_credits[l] = 0;
        end
        if (dut.fill_credit[l]) begin
          fill_credits[l]++;
          if (fill_credits[l] == 512) begin
            if (cycle - fill_start[l] > longest_fill) begin
              longest_fill = int'(cycle - fill_start[l]);
            end
            if (cycle - fill_start[l] > 520) begin
              $error("lane %0d fill took %0d cycles", l, cycle - fill_start[l]);
              errors++;
            end
          end
        end
      end
    end
  end

  // RESET
  int lane_reset_length;

  always @(posedge clk) begin
    if (dut.lane_rst_n[0] === 1'b0) begin
      lane_reset_length <= lane_reset_length + 1;
    end else begin
      if (cycle > 8 && lane_reset_length != 0 && lane_reset_length < 12) begin
        $error("lanes held in reset for %0d cycles", lane_reset_length);
        errors++;
      end
      lane_reset_length <= 0;
    end
  end

  task automatic pulse_reset(input int refill);
    int ready_wait;
    @(posedge clk);
    #0.3;
    rst_n    = 1'b0;
    in_reset = 1'b1;
    for (int k = 1; k <= 16; k++) begin
      @(posedge clk);
      #0.1;
      if (k >= 4 && (in_ready !== 1'b0 || out_valid !== 1'b0 || dut.fill_valid !== 4'd0 || dut.seq_valid !== 4'd0)) begin
        $error("%0d cycles into reset: in_ready %b out_valid %b fill_valid %b seq_valid %b",
               k, in_ready, out_valid, dut.fill_valid, dut.seq_valid);
        errors++;
      end
      if (k >= 3 && dut.lane_rst_n !== 4'd0) begin
        $error("%0d cycles into reset: lane reset %b", k, dut.lane_rst_n);
        errors++;
      end
    end
    beats.delete();
    expected.delete();
    expected_length.delete();
    block_byte       = 0;
    bench_depth      = 3'd4;
    bench_sufficient = 6'd32;
    add_traffic(refill);
    rst_n            = 1'b1;
    in_reset         = 1'b0;
    ready_wait       = 0;
    while (in_ready !== 1'b1) begin
      @(posedge clk);
      #0.1;
      ready_wait++;
      if ($isunknown({in_ready, out_valid, out_last, out_bytes, dut.fill_valid, dut.seq_valid, dut.seq_credit})) begin
        $error("control output unknown %0d cycles after reset", ready_wait);
        errors++;
      end
      if ((out_valid !== 1'b0 || dut.fill_valid !== 4'd0 || dut.seq_valid !== 4'd0)) begin
        $error("output active before the first block after reset");
        errors++;
      end
      if (ready_wait > 24) begin
        $error("in_ready still 0 %0d cycles after reset", ready_wait);
        errors++;
        break;
      end
    end
  endtask

  task automatic drain(input int limit);
    longint start;
    start = cycle;
    while ((beats.size() != 0 || expected_length.size() != 0) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (beats.size() != 0 || expected_length.size() != 0) begin
      $error("timeout with %0d beats to send and %0d blocks to receive", beats.size(), expected_length.size());
      errors++;
    end
  endtask

  // SEQUENCE
  initial begin
    int reset_at;

    in_rate     = 70;
    ready_rate  = 70;
    block_count = 24;
    throughput  = 1'b0;
    errors      = 0;
    cycle       = 0;
    blocks_out  = 0;
    block_byte  = 0;
    lane_reset_length = 0;
    longest_fill      = 0;
    lane_blocks       = '{0, 0, 0, 0};
    stored_blocks     = 0;
    short_blocks      = 0;
    config_packets    = 0;
    config_changes    = 0;
    previous_config   = {6'd32, 3'd4};
    void'($value$plusargs("in_rate=%d", in_rate));
    void'($value$plusargs("ready_rate=%d", ready_rate));
    void'($value$plusargs("blocks=%d", block_count));
    if ($test$plusargs("throughput")) begin
      throughput = 1'b1;
      in_rate    = 100;
      ready_rate = 100;
    end

    scan_en          = 1'b0;
    scan_in          = 16'h5a3c;
    rst_n            = 1'b1;
    in_valid         = 1'b0;
    in_type          = 1'b0;
    in_data          = '0;
    out_ready        = 1'b0;
    in_reset         = 1'b1;
    bench_depth      = 3'd4;
    bench_sufficient = 6'd32;

    repeat (2) @(posedge clk);
    if (scan_out !== scan_in) begin
      $error("scan chains are not connected through the lanes");
      errors++;
    end

    if (throughput) begin
      pulse_reset(block_count);
      drain(40000 * block_count);
      if (blocks_out > 4) begin
        $display("block interval %0d cycles over %0d blocks",
                 (last_block_cycle - first_block_cycle) / (blocks_out - 4), blocks_out - 4);
        if ((last_block_cycle - first_block_cycle) / (blocks_out - 4) > 5000) begin
          $error("block interval over 5,000 cycles");
          errors++;
        end
      end
    end else begin
      // normal traffic from the first cycle after reset
      pulse_reset(block_count);
      add_corners();
      drain(4000 * block_count);
      // With a slow host the lowest lanes are always idle in time
      foreach (lane_blocks[l]) begin
        if (in_rate >= 50 && lane_blocks[l] < 2) begin
          $error("lane %0d compressed %0d blocks", l, lane_blocks[l]);
          errors++;
        end
      end

      // reset in mid-traffic, then traffic from the first cycle after it
      add_traffic(8);
      reset_at = $urandom_range(6000, 200);
      repeat (reset_at) @(posedge clk);
      pulse_reset(block_count / 2);
      drain(4000 * block_count);

      // reset while idle
      pulse_reset(6);
      drain(40000);
    end

    $display("longest fill %0d cycles, blocks per lane %0d %0d %0d %0d", longest_fill,
             lane_blocks[0], lane_blocks[1], lane_blocks[2], lane_blocks[3]);
    $display("%0d blocks out (%0d queued as stored, %0d of 1 or 2 beats), %0d configuration packets, %0d changes, %0d errors",
             blocks_out, stored_blocks, short_blocks, config_packets, config_changes, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
