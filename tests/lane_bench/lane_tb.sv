`timescale 1ns/1ps
// Self-checking testbench of one ops_lane at its own ports.
module lane_tb;

  localparam int WORDS = 32768;
  localparam int MAX_BLOCKS = 64;
  localparam int BLOCK_WORDS = 512;
  localparam int FILL_CREDITS = 8;
  localparam int SEQ_CREDITS = 4;
  localparam int RESET_CYCLES = 12;        // the top holds a lane's reset at least this long
  localparam int RESET_LATENCY = 4;        // rst_n falling to quiet links
  localparam int FILL_LATENCY = 2;         // fill beat at the pin to its fill_credit
  localparam int STATUS_LATENCY = 3;       // last seq beat to the first idle slot that must carry the status word
  localparam int CREDIT_RETURN = 6;        // fill_credit at the pin to the next beat it pays for, at the top
  localparam int WORD_RETURN = 3;          // seq beat that completes a merger word to its first credit
  localparam int DROP_RETURN = 2;          // seq beat past 4,096 bytes to its credit
  localparam int DROPPED_BEATS = 512;      // beats from this one on lie past 4,096 bytes
  localparam int STALL_CYCLES = 30000;     // no fill beat, seq beat or status word
  localparam int BLOCK_LIMIT = 40000;      // run limit per block
  localparam logic [2:0] TYPE_IDLE = 3'd0;
  localparam logic [2:0] TYPE_NUMBER = 3'd1;
  localparam logic [2:0] TYPE_CONFIG = 3'd2;
  localparam logic [2:0] TYPE_STATUS = 3'd3;

  // Case header flags
  localparam int FLAG_NO_CONFIG = 16;
  localparam int FLAG_RESET = 17;
  localparam int PHASE_FILL = 0;
  localparam int PHASE_PARSE = 1;
  localparam int PHASE_EMIT = 2;
  localparam int PHASE_STATUS = 3;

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
  // A local generator keeps the stimulus the same in every simulator and in gate-level runs.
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
  // The time step still completes after $finish, so only the first fault is printed.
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
  // Per block a header {payload bytes in 47:32, flags in 19:16, raw S in 13:8, raw D in 2:0},
  // 512 fill beats and the payload.
  logic [63:0] words [0:WORDS-1];
  int block_count;
  int block_header [0:MAX_BLOCKS-1];
  int block_bytes [0:MAX_BLOCKS-1];

  task automatic load_case();
    int index;

    for (int i = 0; i < WORDS; i++) begin
      words[i] = '0;
    end
    $readmemh({"tests/cases/", case_name, ".lane.hex"}, words);
    block_count = 0;
    index = 0;
    while (index < WORDS && words[index][63:60] != 4'hF && block_count < MAX_BLOCKS) begin
      block_header[block_count] = index;
      block_bytes[block_count] = int'(words[index][47:32]);
      index += 1 + BLOCK_WORDS + (block_bytes[block_count] + 7) / 8;
      block_count++;
    end
    if (block_count == 0 || index >= WORDS || words[index][63:60] != 4'hF) begin
      fail($sformatf("case %s is missing, has no end marker or holds over %0d blocks", case_name, MAX_BLOCKS));
    end
    $display("case %s: %0d blocks", case_name, block_count);
  endtask

  function automatic logic [15:0] config_word(input int block);
    return {TYPE_CONFIG, 4'd0, words[block_header[block]][13:8], words[block_header[block]][2:0]};
  endfunction

  function automatic bit sends_config(input int block);
    return !words[block_header[block]][FLAG_NO_CONFIG];
  endfunction

  function automatic bit resets_once(input int block);
    return words[block_header[block]][FLAG_RESET];
  endfunction

  function automatic int reset_phase(input int block);
    return int'(words[block_header[block]][19:18]);
  endfunction

  function automatic logic [7:0] payload_byte(input int block, input int index);
    return words[block_header[block] + 1 + BLOCK_WORDS + index / 8][8 * (index % 8) +: 8];
  endfunction

  // TEST SETTINGS
  bit  top_pace;              // fill and seq credits paced as the top paces them
  int  contention_one_in;     // merger words that wait behind other lanes, 0 for none
  int  fill_gap_one_in;
  int  fill_pause_one_in;     // long pauses of the fill, 0 for none
  int  credit_base;           // seq credit delay of the random tests, from base to base + spread - 1
  int  credit_spread;
  int  credit_stall_one_in;   // long seq credit stalls, 0 for none
  int  burst_one_in;          // bursts of foreign status words on the ring, 0 for none
  bit  decoy_configs;
  bit  measure;

  // RUN STATE
  bit  in_reset;
  int  reset_age;
  bit  checking;              // outputs are judged once the first reset has acted
  int  resets_done;
  int  lane_number;
  int  number_value;
  bit  number_wanted;
  bit  renumbered;

  int  fill_block;            // block being filled, or -1
  int  fill_beat;
  int  fill_credits;
  int  fill_pause;
  longint fill_sent [$];      // cycle of each fill beat awaiting its credit
  longint fill_return [$];    // cycle at which each returned credit may pay for a beat
  bit  fill_first_cycle;      // the retry's first beat goes out in the first cycle the lane takes one

  int  seq_block;             // block whose payload the seq link carries
  int  seq_received;          // payload bytes received of seq_block
  int  seq_beats;             // beats received of seq_block
  int  word_beats;            // beats in the merger's word buffer
  int  seq_outstanding;       // beats not yet credited back
  longint credit_due [$];     // cycle of each pending seq credit pulse, one a cycle
  bit  beat_seen;
  logic [63:0] last_data;
  logic [3:0]  last_bytes;

  int  blocks_done;           // blocks whose last beat has left
  int  status_owed;
  longint last_beat_cycle;

  logic [15:0] ring_queue [$]; // words waiting for ring_in
  int  config_block;           // block whose configuration goes on the ring next
  int  config_pending;         // block whose configuration word has not come back out yet, or -1
  bit  config_ready [0:MAX_BLOCKS-1];
  logic [15:0] last_config;    // configuration the lane holds as pending, as the top tracks it
  longint config_time;         // cycle at which the config test releases the next word
  logic [15:0] ring_sent [$];  // ring_in words of the last cycles, oldest first
  int  ring_busy;              // cycles left of a burst of foreign words

  longint last_progress;
  longint run_limit;
  longint block_start_cycle [0:MAX_BLOCKS-1];
  longint lane_cycles;
  bit  reset_used [0:MAX_BLOCKS-1];
  int  reset_point;
  longint fill_end_cycle;

  // RESET
  // The lane's reset is synchronous, so rst_n changes at the falling edge like every input.
  // Beats, credits and ring words are offered through the whole reset, and the lane must take none.
  task automatic start_reset();
    $display("reset at cycle %0d: fill block %0d beat %0d, seq block %0d with %0d bytes out, %0d status words owed",
             cycle, fill_block, fill_beat, seq_block, seq_received, status_owed);
    rst_n = 1'b0;
    in_reset = 1'b1;
    reset_age = 0;
  endtask

  task automatic drive_in_reset();
    fill_valid = chance(2);
    fill_data = {next_random(), next_random()};
    seq_credit = chance(2);
    ring_in = {1'b0, 2'(next_random()), 13'(next_random())};
  endtask

  task automatic end_reset();
    rst_n = 1'b1;
    in_reset = 1'b0;
    resets_done++;
    fill_block = -1;
    fill_beat = 0;
    fill_credits = FILL_CREDITS;
    fill_pause = 0;
    fill_sent.delete();
    fill_return.delete();
    seq_block = blocks_done;
    seq_received = 0;
    seq_beats = 0;
    word_beats = 0;
    seq_outstanding = 0;
    credit_due.delete();
    beat_seen = 1'b0;
    status_owed = 0;
    ring_queue.delete();
    ring_sent.delete();
    ring_busy = 0;
    config_block = blocks_done;
    config_pending = -1;
    last_config = {TYPE_CONFIG, 4'd0, 6'd32, 3'd4};
    number_wanted = 1'b1;
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      config_ready[b] = 1'b0;
    end
    if (blocks_done < block_count) begin
      block_start_cycle[blocks_done] = -1;
    end

    // In the first cycle of rst_n high the lane is still in reset and must drop what it is offered.
    fill_valid = 1'b1;
    fill_data = {next_random(), next_random()};
    seq_credit = 1'b1;
    ring_in = {TYPE_CONFIG, 4'd0, 6'(next_random()), 3'(next_random())};
    ring_sent.push_back(16'd0);
    fill_first_cycle = blocks_done < block_count && !sends_config(blocks_done);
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
      last_progress = cycle;
      if (block_start_cycle[blocks_done - 1] >= 0 && cycle - block_start_cycle[blocks_done - 1] > lane_cycles) begin
        lane_cycles = cycle - block_start_cycle[blocks_done - 1];
      end
      $display("status word at cycle %0d, %0d cycles after the last beat, %0d after the block's first fill beat",
               cycle, cycle - last_beat_cycle, cycle - block_start_cycle[blocks_done - 1]);
      return;
    end
    if (ring_out !== expected) begin
      fail($sformatf("ring_out is %h, expected %h (owed status words %0d)", ring_out, expected, status_owed));
    end
    if (word[15:13] == TYPE_IDLE && status_owed > 0 && cycle - last_beat_cycle > STATUS_LATENCY) begin
      fail($sformatf("an idle slot passed %0d cycles after the last beat without the status word", cycle - last_beat_cycle));
    end
    if (word[15:13] == TYPE_CONFIG && config_pending >= 0 && word == config_word(config_pending)) begin
      config_ready[config_pending] = 1'b1;
      config_pending = -1;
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
    fill_return.push_back(cycle + (top_pace ? CREDIT_RETURN : 0));
  endtask

  // SEQ CREDIT PLAN
  // At the top's pace the merger gathers 4 beats into a word and returns their credits after its
  // write, one a cycle. Beats past 4,096 bytes are dropped and their credits return at once.
  task automatic plan_credits(input bit last);
    longint due;
    int wait_cycles;

    if (top_pace) begin
      word_beats++;
      if (seq_beats > DROPPED_BEATS) begin
        word_beats = 0;
        push_credit(cycle + DROP_RETURN);
      end else if (word_beats == SEQ_CREDITS || last) begin
        wait_cycles = contention_one_in > 0 && chance(contention_one_in) ? 1 + next_random() % 3 : 0;
        for (int j = 0; j < word_beats; j++) begin
          push_credit(cycle + WORD_RETURN + wait_cycles + j);
        end
        word_beats = 0;
      end
      return;
    end
    due = cycle + credit_base + next_random() % credit_spread;
    if (credit_stall_one_in > 0 && chance(credit_stall_one_in)) begin
      due = cycle + 200 + next_random() % 800;
    end
    push_credit(due);
  endtask

  task automatic push_credit(input longint due);
    if (credit_due.size() > 0 && due <= credit_due[$]) begin
      due = credit_due[$] + 1;
    end
    credit_due.push_back(due);
  endtask

  // SEQ CHECK
  task automatic check_seq();
    int count;
    int bytes_left;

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
    if (seq_block >= block_count || fill_block == seq_block || block_start_cycle[seq_block] < 0) begin
      fail($sformatf("seq beat while no block has been filled (block %0d)", seq_block));
    end
    seq_outstanding++;
    seq_beats++;
    beat_seen = 1'b1;
    last_data = seq_data;
    last_bytes = seq_bytes;

    count = seq_bytes;
    bytes_left = block_bytes[seq_block] - seq_received;
    if (count < 1 || count > 8 || (!seq_last && count != 8)) begin
      fail($sformatf("seq beat with %0d bytes and seq_last %b", count, seq_last));
    end
    if (count > bytes_left || seq_last !== (count == bytes_left)) begin
      fail($sformatf("block %0d: seq beat of %0d bytes, last %b, with %0d bytes left", seq_block, count, seq_last,
                     bytes_left));
    end
    for (int j = 0; j < count; j++) begin
      if (seq_data[8 * j +: 8] !== payload_byte(seq_block, seq_received + j)) begin
        fail($sformatf("block %0d payload byte %0d is %h, expected %h", seq_block, seq_received + j,
                       seq_data[8 * j +: 8], payload_byte(seq_block, seq_received + j)));
      end
    end
    seq_received += count;
    plan_credits(seq_last);
    if (seq_last) begin
      $display("block %0d done at cycle %0d: %0d bytes, %0d cycles after its first fill beat", seq_block, cycle,
               seq_received, cycle - block_start_cycle[seq_block]);
      seq_block++;
      seq_received = 0;
      seq_beats = 0;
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
  task automatic drive_credit();
    seq_credit = 1'b0;
    if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      seq_credit = 1'b1;
      seq_outstanding--;
    end
  endtask

  // CONFIGURATION PLAN
  // At the top's pace a configuration goes out only to an idle lane, and only when it differs from
  // the one the lane holds. Otherwise a block's configuration goes out in the middle of the fill
  // before it, or once the lane is idle, and the config test puts decoys ahead of it.
  task automatic plan_config();
    bit idle;
    bit due;

    if (config_block >= block_count || ring_queue.size() > 0 || config_pending >= 0) begin
      return;
    end
    if (!sends_config(config_block)) begin
      config_ready[config_block] = 1'b1;
      config_block++;
      return;
    end
    idle = fill_block < 0 && config_block == blocks_done && status_owed == 0;
    if (top_pace) begin
      if (!idle || seq_outstanding > 0) begin
        return;
      end
      if (config_word(config_block) == last_config) begin
        config_ready[config_block] = 1'b1;
        config_block++;
        return;
      end
    end else begin
      due = idle || config_block == fill_block + 1 && fill_beat >= 100
            || config_block == seq_block + 1 && fill_block < 0 && block_start_cycle[seq_block] >= 0;
      if (!due) begin
        return;
      end
      if (decoy_configs && !idle) begin
        if (config_time < 0) begin
          config_time = cycle + next_random() % 3000;
        end
        if (cycle < config_time) begin
          return;
        end
        config_time = -1;
        repeat (next_random() % 4) begin
          ring_queue.push_back({TYPE_CONFIG, 4'd0, 6'(next_random()), 3'(next_random())});
        end
      end
    end
    ring_queue.push_back(config_word(config_block));
    last_config = config_word(config_block);
    config_pending = config_block;
    config_block++;
  endtask

  // RING DRIVE
  // The number word goes out once after reset, in the first cycle that the lane takes it, and the
  // config test renumbers the lane once. Foreign status words come in bursts.
  task automatic drive_ring();
    logic [15:0] word;

    word = '0;
    if (number_wanted) begin
      word = {TYPE_NUMBER, 10'd0, 3'(number_value)};
      number_wanted = 1'b0;
    end else if (ring_queue.size() > 0) begin
      word = ring_queue.pop_front();
    end else if (ring_busy > 0) begin
      ring_busy--;
      word = {TYPE_STATUS, 10'(next_random()), 3'(next_random())};
    end else if (decoy_configs && !renumbered && blocks_done == block_count / 2 && status_owed == 0) begin
      renumbered = 1'b1;
      number_value = number_value + 1 + next_random() % 6;
      word = {TYPE_NUMBER, 10'd0, 3'(number_value)};
      $display("lane renumbered with %0d at cycle %0d", number_value % 8, cycle);
    end else if (burst_one_in > 0 && chance(burst_one_in)) begin
      ring_busy = 1 + next_random() % 24;
    end
    ring_in = word;
    ring_sent.push_back(word);
  endtask

  // FILL DRIVE
  // A fill starts once the lane is idle, its status word is back, its seq credits have all come
  // back and its configuration has passed the lane.
  task automatic drive_fill();
    fill_valid = 1'b0;
    while (fill_return.size() > 0 && fill_return[0] <= cycle) begin
      void'(fill_return.pop_front());
      fill_credits++;
    end
    if (fill_block < 0) begin
      if (blocks_done < block_count && block_start_cycle[blocks_done] < 0 && status_owed == 0
          && seq_outstanding == 0 && config_ready[blocks_done] && (fill_first_cycle || ring_sent.size() >= 2)) begin
        fill_block = blocks_done;
        fill_beat = 0;
        block_start_cycle[fill_block] = cycle;
        if (fill_first_cycle) begin
          $display("block %0d fill from cycle %0d, the first cycle in which the lane takes a beat after its reset",
                   fill_block, cycle);
        end else begin
          $display("block %0d fill from cycle %0d", fill_block, cycle);
        end
        reset_point = 1 + next_random() % 510;
      end else begin
        return;
      end
    end
    if (fill_pause > 0) begin
      fill_pause--;
      return;
    end
    if (!fill_first_cycle && fill_beat > 0 && fill_pause_one_in > 0 && chance(fill_pause_one_in)) begin
      fill_pause = 1 + next_random() % 80;
      return;
    end
    if (fill_credits == 0 || !fill_first_cycle && fill_gap_one_in > 0 && chance(fill_gap_one_in)) begin
      return;
    end
    fill_first_cycle = 1'b0;
    fill_valid = 1'b1;
    fill_data = words[block_header[fill_block] + 1 + fill_beat];
    fill_credits--;
    fill_sent.push_back(cycle);
    last_progress = cycle;
    fill_beat++;
    if (fill_beat == BLOCK_WORDS) begin
      fill_block = -1;
      fill_end_cycle = cycle;
    end
  endtask

  // RESET PLAN
  // The reset test resets the lane once in each marked block, at a point of the phase that the case
  // gives, and the block is then sent again unless it had ended.
  function automatic bit reset_wanted();
    int block;
    int beats;
    bit now;

    now = 1'b0;
    if (test_name != "reset") begin
      return 1'b0;
    end
    block = blocks_done - 1;
    if (block >= 0 && resets_once(block) && !reset_used[block] && reset_phase(block) == PHASE_STATUS) begin
      now = status_owed > 0 && cycle == last_beat_cycle + 1;
    end else begin
      block = fill_block >= 0 ? fill_block : seq_block;
      if (block >= block_count || !resets_once(block) || reset_used[block] || block_start_cycle[block] < 0) begin
        return 1'b0;
      end
      beats = (block_bytes[block] + 7) / 8;
      case (reset_phase(block))
        PHASE_FILL: now = fill_block == block && fill_beat == reset_point;
        PHASE_PARSE: now = fill_block < 0 && cycle >= fill_end_cycle + 20 + reset_point % 400;
        PHASE_EMIT: now = seq_beats >= 1 + reset_point % (beats > 2 ? beats - 2 : 1) && seq_outstanding > 0;
        default: now = 1'b0;
      endcase
    end
    if (now) begin
      reset_used[block] = 1'b1;
      $display("reset in block %0d, phase %0d", block, reset_phase(block));
    end
    return now;
  endfunction

  // END AND WATCHDOG
  int quiet = 0;

  task automatic check_end();
    if (blocks_done == block_count && status_owed == 0 && credit_due.size() == 0) begin
      quiet++;
      if (seq_valid || fill_credit) begin
        fail("lane output after the last block");
      end
      if (quiet > 100) begin
        $display("%0d blocks checked, %0d resets", blocks_done, resets_done);
        if (measure) begin
          $display("FIGURE lane_cycles %0d", lane_cycles);
        end
        $display("BENCH PASS");
        $finish;
      end
    end
    if (cycle - last_progress > STALL_CYCLES) begin
      fail($sformatf("watchdog: no fill beat, seq beat or status word for %0d cycles, at block %0d with %0d bytes out, %0d status words owed, %0d credits outstanding",
                     STALL_CYCLES, seq_block, seq_received, status_owed, seq_outstanding));
    end
    if (cycle > run_limit) begin
      fail($sformatf("watchdog: run limit of %0d cycles reached at block %0d of %0d", run_limit, blocks_done,
                     block_count));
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
    top_pace = 1'b0;
    contention_one_in = 0;
    fill_gap_one_in = 0;
    fill_pause_one_in = 0;
    credit_base = 1;
    credit_spread = 8;
    credit_stall_one_in = 0;
    burst_one_in = 0;
    decoy_configs = 1'b0;
    measure = 1'b0;
    case (test_name)
      "workload", "worst": begin
        top_pace = 1'b1;
        contention_one_in = 4;
        burst_one_in = 4000;
        measure = 1'b1;
      end
      "chain": begin
        top_pace = 1'b1;
      end
      "stream": begin
        fill_gap_one_in = 5;
        burst_one_in = 300;
      end
      "slow": begin
        fill_gap_one_in = 40;
        credit_base = 80;
        credit_spread = 80;
        burst_one_in = 2000;
      end
      "backpressure": begin
        fill_gap_one_in = 4;
        fill_pause_one_in = 48;
        credit_stall_one_in = 40;
        burst_one_in = 150;
      end
      "reset": begin
        fill_gap_one_in = 3;
        burst_one_in = 2000;
      end
      "config": begin
        fill_gap_one_in = 8;
        credit_spread = 16;
        burst_one_in = 1000;
        decoy_configs = 1'b1;
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s, case %s, seed %0d, period %0.3f ns", test_name, case_name, seed, period_ns);
    load_case();

    number_value = next_random() % 8;
    renumbered = 1'b0;
    checking = 1'b0;
    resets_done = 0;
    blocks_done = 0;
    lane_number = 0;
    lane_cycles = 0;
    last_progress = 0;
    last_beat_cycle = 0;
    fill_end_cycle = 0;
    config_time = -1;
    run_limit = longint'(BLOCK_LIMIT) * (block_count + 2);
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      block_start_cycle[b] = -1;
      reset_used[b] = 1'b0;
    end
    fill_block = -1;
    fill_beat = 0;
    seq_block = 0;
    seq_received = 0;
    seq_beats = 0;
    seq_outstanding = 0;
    status_owed = 0;
    reset_point = 1;
    fill_first_cycle = 1'b0;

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
        end else begin
          drive_in_reset();
        end
      end else if (reset_wanted()) begin
        start_reset();
        drive_in_reset();
      end else begin
        drive_credit();
        plan_config();
        drive_ring();
        drive_fill();
        check_end();
      end
    end
  end

endmodule
