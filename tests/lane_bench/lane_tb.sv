`timescale 1ns/1ps
// Self-checking testbench of one ops_lane at its own ports.
module lane_tb;

  localparam int WORDS = 8192;
  localparam int BLOCK_WORDS = 512;
  localparam int FILL_CREDITS = 8;
  localparam int SEQ_CREDITS = 4;
  localparam int RESET_CYCLES = 12;        // the top holds a lane's reset at least this long
  localparam int RESET_LATENCY = 4;        // rst_n falling to quiet links
  localparam int FILL_LATENCY = 2;         // fill beat at the pin to its fill_credit
  localparam int STATUS_LATENCY = 3;       // last seq beat to the first idle slot that must carry the status word
  localparam int STALL_CYCLES = 40000;     // no fill or seq beat
  localparam logic [2:0] TYPE_IDLE = 3'd0;
  localparam logic [2:0] TYPE_NUMBER = 3'd1;
  localparam logic [2:0] TYPE_CONFIG = 3'd2;
  localparam logic [2:0] TYPE_STATUS = 3'd3;

  // PLUSARGS
  real period_ns;
  string test_name;
  string case_name;
  int unsigned seed;

  initial begin
    period_ns = 1.25;
    test_name = "stream";
    case_name = "lane_stream";
    seed = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
  end

  // CLOCK
  logic clk = 1'b1;
  longint cycle = 0;

  initial begin
    #1;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (!clk) begin
        cycle++;
      end
    end
  end

  // DESIGN
  logic        rst_n = 1'b1;
  logic        fill_valid = 1'b0;
  logic [63:0] fill_data = '0;
  logic        fill_credit;
  logic        seq_valid;
  logic [63:0] seq_data;
  logic [3:0]  seq_bytes;
  logic        seq_last;
  logic        seq_credit = 1'b0;
  logic [15:0] ring_in = '0;
  logic [15:0] ring_out;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  ops_lane dut (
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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RANDOM STIMULUS
  logic [31:0] random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int unsigned one_in);
    return next_random() % one_in == 0;
  endfunction

  // FAULTS
  bit failed = 1'b0;

  task automatic fail(input string text);
    if (failed) begin
      return;
    end
    failed = 1'b1;
    $display("ERROR at cycle %0d (%0t): %s", cycle, $time, text);
    $display("BENCH FAIL");
    $finish;
  endtask

  // CASE FILE
  // Per block a header {payload bytes in 47:32, raw S in 13:8, raw D in 2:0}, 512 fill beats and the payload.
  logic [63:0] words [0:WORDS-1];
  int block_count;
  int block_header [0:15];
  int block_bytes [0:15];

  task automatic load_case();
    int index;

    for (int i = 0; i < WORDS; i++) begin
      words[i] = '0;
    end
    $readmemh({"tests/cases/", case_name, ".lane.hex"}, words);
    block_count = 0;
    index = 0;
    while (index < WORDS && words[index][63:60] != 4'hF) begin
      block_header[block_count] = index;
      block_bytes[block_count] = int'(words[index][47:32]);
      index += 1 + BLOCK_WORDS + (block_bytes[block_count] + 7) / 8;
      block_count++;
    end
    if (block_count == 0 || index >= WORDS) begin
      fail($sformatf("case %s is missing or has no end marker", case_name));
    end
    $display("case %s: %0d blocks", case_name, block_count);
  endtask

  function automatic logic [15:0] config_word(input int block);
    return {TYPE_CONFIG, 4'd0, words[block_header[block]][13:8], words[block_header[block]][2:0]};
  endfunction

  function automatic logic [7:0] payload_byte(input int block, input int index);
    return words[block_header[block] + 1 + BLOCK_WORDS + index / 8][8 * (index % 8) +: 8];
  endfunction

  // RUN STATE
  bit  in_reset;
  int  reset_age;
  bit  checking;              // outputs are judged once the first reset has acted
  int  lane_number;
  int  number_value;
  bit  numbered;

  int  fill_block;            // block being filled, or -1
  int  fill_next;             // next block to fill
  int  fill_beat;
  int  fill_credits;
  longint fill_sent [$];      // cycle of each fill beat awaiting its credit
  int  fill_gap_one_in;

  int  seq_block;             // block whose payload the seq link carries
  int  seq_received;          // payload bytes received of seq_block
  int  seq_outstanding;       // beats not yet credited back
  int  credit_delay [$];      // cycles left for each beat's credit
  bit  beat_seen;
  logic [63:0] last_data;
  logic [3:0]  last_bytes;

  int  blocks_done;           // blocks whose last beat has left
  int  status_owed;
  longint last_beat_cycle;
  int  next_config;           // block whose configuration goes on the ring next

  logic [15:0] ring_sent [$]; // ring_in words of the last cycles, oldest first
  int  ring_busy;             // cycles left of a burst of foreign words
  logic [15:0] ring_next;     // word held for the ring

  longint last_progress;
  int  reset_block;
  int  reset_point;           // cycles from the first fill beat
  bit  fill_started;
  longint fill_start_cycle;
  bit  reset_done;

  // RESET
  // The lane's reset is synchronous, so rst_n changes at the falling edge like every input.
  task automatic start_reset();
    $display("reset at cycle %0d: block %0d, fill beat %0d, %0d payload bytes out", cycle, fill_block, fill_beat,
             seq_received);
    rst_n = 1'b0;
    in_reset = 1'b1;
    reset_age = 0;
    fill_valid = 1'b0;
    seq_credit = 1'b0;
    ring_in = '0;
  endtask

  task automatic end_reset();
    rst_n = 1'b1;
    in_reset = 1'b0;
    numbered = 1'b0;
    fill_block = -1;
    fill_beat = 0;
    fill_credits = FILL_CREDITS;
    fill_sent.delete();
    seq_outstanding = 0;
    credit_delay.delete();
    seq_received = 0;
    beat_seen = 1'b0;
    status_owed = 0;
    ring_sent.delete();
    ring_busy = 0;
    ring_next = '0;
    seq_block = blocks_done;
    fill_next = blocks_done;
    next_config = blocks_done;
    fill_started = 1'b0;
  endtask

  // RING CHECK
  // A word comes out two cycles after it went in, a number word one higher and an idle slot
  // possibly holding this lane's status word.
  task automatic check_ring();
    logic [15:0] word;
    logic [15:0] expected;
    logic [15:0] status;

    if (ring_sent.size() < 2) begin
      if (ring_out !== 16'd0) begin
        fail($sformatf("ring_out is %h before any word could pass", ring_out));
      end
      return;
    end
    word = ring_sent.pop_front();
    expected = word;
    if (word[15:13] == TYPE_NUMBER) begin
      expected[2:0] = word[2:0] + 3'd1;
      lane_number = word[1:0];
    end
    status = {TYPE_STATUS, 10'd0, 1'b1, 2'(lane_number)};

    if (word[15:13] == TYPE_IDLE && ring_out === status && status_owed > 0) begin
      status_owed--;
      $display("status word at cycle %0d, %0d cycles after the last beat", cycle, cycle - last_beat_cycle);
      return;
    end
    if (ring_out !== expected) begin
      fail($sformatf("ring_out is %h, expected %h (owed status words %0d)", ring_out, expected, status_owed));
    end
    if (word[15:13] == TYPE_IDLE && status_owed > 0 && cycle - last_beat_cycle > STATUS_LATENCY) begin
      fail($sformatf("an idle slot passed %0d cycles after the last beat without the status word", cycle - last_beat_cycle));
    end
  endtask

  // FILL CHECK
  task automatic check_fill();
    if (!fill_credit) begin
      if (fill_sent.size() > 0 && cycle - fill_sent[0] > FILL_LATENCY) begin
        fail($sformatf("fill beat of cycle %0d has no credit after %0d cycles", fill_sent[0], cycle - fill_sent[0]));
      end
      return;
    end
    if (fill_sent.size() == 0) begin
      fail("fill_credit pulse without a fill beat");
    end
    void'(fill_sent.pop_front());
    fill_credits++;
  endtask

  // SEQ CHECK
  task automatic check_seq();
    int count;
    int block_bytes_left;

    if (!seq_valid) begin
      // Between beats the link holds the last beat.
      if (beat_seen && (seq_data !== last_data || seq_bytes !== last_bytes)) begin
        fail($sformatf("seq_data or seq_bytes changed between beats: %h/%0d after %h/%0d", seq_data, seq_bytes,
                       last_data, last_bytes));
      end
      return;
    end
    last_progress = cycle;
    if (seq_outstanding >= SEQ_CREDITS) begin
      fail("seq beat sent without a credit");
    end
    seq_outstanding++;
    credit_delay.push_back(test_name == "slow" ? 80 + next_random() % 80 : next_random() % 8);
    beat_seen = 1'b1;
    last_data = seq_data;
    last_bytes = seq_bytes;

    if (seq_block >= block_count || fill_block == seq_block) begin
      fail($sformatf("seq beat while no block has been filled (block %0d)", seq_block));
    end
    count = seq_bytes;
    block_bytes_left = block_bytes[seq_block] - seq_received;
    if (count < 1 || count > 8 || (!seq_last && count != 8)) begin
      fail($sformatf("seq beat with %0d bytes and seq_last %b", count, seq_last));
    end
    if (count > block_bytes_left || seq_last !== (count == block_bytes_left)) begin
      fail($sformatf("block %0d: seq beat of %0d bytes, last %b, with %0d bytes left", seq_block, count, seq_last,
                     block_bytes_left));
    end
    for (int j = 0; j < count; j++) begin
      if (seq_data[8 * j +: 8] !== payload_byte(seq_block, seq_received + j)) begin
        fail($sformatf("block %0d payload byte %0d is %h, expected %h", seq_block, seq_received + j,
                       seq_data[8 * j +: 8], payload_byte(seq_block, seq_received + j)));
      end
    end
    seq_received += count;
    if (seq_last) begin
      $display("block %0d done at cycle %0d: %0d bytes", seq_block, cycle, seq_received);
      seq_block++;
      seq_received = 0;
      blocks_done++;
      status_owed++;
      last_beat_cycle = cycle;
      if (status_owed > 1) begin
        fail("a block ended before the status word of the one before");
      end
    end
  endtask

  // SAMPLE
  task automatic sample();
    if (in_reset) begin
      if (reset_age > RESET_LATENCY && (seq_valid !== 1'b0 || fill_credit !== 1'b0 || ring_out !== 16'd0)) begin
        fail($sformatf("seq_valid %b fill_credit %b ring_out %h %0d cycles into reset", seq_valid, fill_credit,
                       ring_out, reset_age));
      end
      return;
    end
    if (!checking) begin
      return;
    end
    if ($isunknown({fill_credit, seq_valid, seq_last, ring_out})) begin
      fail("a control output is unknown after reset");
    end
    check_ring();
    check_fill();
    check_seq();
  endtask

  // SEQ CREDITS
  // One pulse a cycle, each beat's credit after its own delay.
  task automatic drive_credit();
    seq_credit = 1'b0;
    for (int i = 0; i < credit_delay.size(); i++) begin
      if (credit_delay[i] > 0) begin
        credit_delay[i]--;
      end
    end
    if (credit_delay.size() > 0 && credit_delay[0] == 0) begin
      void'(credit_delay.pop_front());
      seq_credit = 1'b1;
      seq_outstanding--;
    end
  endtask

  // RING DRIVE
  // The number word goes out once after reset. A block's configuration goes out before its
  // fill, or in the middle of the fill before it, and foreign status words come in bursts.
  task automatic drive_ring();
    ring_next = '0;
    if (!numbered) begin
      ring_next = {TYPE_NUMBER, 10'd0, 3'(number_value)};
      numbered = 1'b1;
    end else if (next_config < block_count && (next_config == fill_block + 1 && fill_beat >= 100
                                                || fill_block < 0 && next_config == seq_block
                                                   && status_owed == 0)) begin
      ring_next = config_word(next_config);
      next_config++;
    end else if (ring_busy > 0) begin
      ring_busy--;
      ring_next = {TYPE_STATUS, 10'(next_random()), 3'(next_random())};
    end else if (chance(test_name == "stream" ? 300 : 2000)) begin
      ring_busy = 1 + next_random() % 24;
    end
    ring_in = ring_next;
    ring_sent.push_back(ring_next);
  endtask

  // FILL DRIVE
  // A fill starts once the lane is idle, its status word is back and its configuration has gone out.
  task automatic drive_fill();
    int block;

    fill_valid = 1'b0;
    if (fill_block < 0) begin
      if (fill_next < block_count && fill_next == blocks_done && status_owed == 0 && next_config > fill_next
          && ring_sent.size() >= 2) begin
        fill_block = fill_next;
        fill_next++;
        fill_beat = 0;
        fill_started = 1'b1;
        fill_start_cycle = cycle;
      end else begin
        return;
      end
    end
    if (fill_credits == 0 || chance(fill_gap_one_in)) begin
      return;
    end
    block = fill_block;
    fill_valid = 1'b1;
    fill_data = words[block_header[block] + 1 + fill_beat];
    fill_credits--;
    fill_sent.push_back(cycle);
    last_progress = cycle;
    fill_beat++;
    if (fill_beat == BLOCK_WORDS) begin
      fill_block = -1;
    end
  endtask

  // END AND WATCHDOG
  int quiet = 0;

  task automatic check_end();
    if (blocks_done == block_count && status_owed == 0 && credit_delay.size() == 0) begin
      quiet++;
      if (seq_valid || fill_credit) begin
        fail("lane output after the last block");
      end
      if (quiet > 100) begin
        $display("%0d blocks checked", blocks_done);
        $display("BENCH PASS");
        $finish;
      end
    end
    if (cycle - last_progress > STALL_CYCLES) begin
      fail($sformatf("no fill or seq beat for %0d cycles: block %0d, %0d bytes out, %0d status words owed",
                     STALL_CYCLES, seq_block, seq_received, status_owed));
    end
  endtask

  // MAIN LOOP
  // Outputs are sampled at the falling edge and inputs change there for the next rising edge.
  initial begin
    #0.1;
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0) begin
      random_state = 1;
    end
    void'(next_random());
    case (test_name)
      "stream": fill_gap_one_in = 5;
      "slow": fill_gap_one_in = 40;
      "reset": fill_gap_one_in = 3;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s, case %s, seed %0d, period %0.3f ns", test_name, case_name, seed, period_ns);
    load_case();

    number_value = next_random() % 8;
    checking = 1'b0;
    blocks_done = 0;
    reset_done = 1'b0;
    reset_block = 1 + next_random() % 2;
    reset_point = 1 + next_random() % 9000;
    last_progress = 0;
    lane_number = 0;
    end_reset();

    @(negedge clk);
    start_reset();
    forever begin
      @(negedge clk);
      sample();
      if (in_reset) begin
        reset_age++;
        if (reset_age == RESET_CYCLES) begin
          end_reset();
          checking = 1'b1;
        end
      end else if (test_name == "reset" && !reset_done && seq_block == reset_block && fill_started
                   && cycle - fill_start_cycle == reset_point) begin
        // One reset, at a random point of the fill, parse or emission of an early block
        reset_done = 1'b1;
        start_reset();
      end else begin
        drive_credit();
        drive_ring();
        drive_fill();
        check_end();
      end
    end
  end

endmodule
