`timescale 1ns/1ps
// Self-checking testbench of ops_top at its ports.
module ops_tb;

  import lz4_check::*;

  localparam int LINES = 4096;
  localparam int BLOCK_BEATS = 128;
  localparam int MAX_BLOCKS = LINES / BLOCK_BEATS;
  localparam int RESET_CYCLES = 16;        // minimum pulse
  localparam int RESET_LATENCY = 4;        // rst_n falling to in_ready and out_valid at 0
  localparam int READY_AFTER_RESET = 24;   // rst_n rising to in_ready at 1
  localparam int QUIET_CYCLES = 200;       // checked for stray beats after the last block
  localparam longint STALL_CYCLES = 60000; // no transfer at either port
  localparam longint BLOCK_CYCLES = 30000; // run limit per block

  // PLUSARGS
  real period_ns;
  string test_name;
  string case_name;
  string case_folder;
  int unsigned seed;

  initial begin
    period_ns = 1.25;
    test_name = "check";
    case_name = "workload";
    case_folder = "tests/cases";
    seed = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("seed=%d", seed));
  end

  // CLOCK
  logic clk = 1'b1;
  longint cycle = 0;

  // The clock starts high, so that rst_n falls before the first rising edge.
  initial begin
    #1;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk) begin
        cycle++;
      end
    end
  end

  // DESIGN
  logic         rst_n = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic         in_type = 1'b0;
  logic [255:0] in_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [255:0] out_data;
  logic         out_last;
  logic [5:0]   out_bytes;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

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

  // CASE FILES
  // A line is {4'hF marker, ..., in_type or out_last and out_bytes, 256 data bits}.
  logic [263:0] ingress_lines [0:LINES-1];
  logic [263:0] egress_lines [0:LINES-1];
  int ingress_count;
  int egress_count;
  int case_blocks;
  int case_configs;

  // Data beats accepted since the last reset, and the time of each block's last one
  logic [255:0] sent_beats [0:LINES-1];
  longint last_in_cycle [0:MAX_BLOCKS-1];
  longint block_end_cycle [0:MAX_BLOCKS-1];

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

  task automatic load_case(input string name);
    string path;
    int blocks_out;
    int beats;

    for (int i = 0; i < LINES; i++) begin
      ingress_lines[i] = '0;
      egress_lines[i] = '0;
    end
    path = {case_folder, "/", name, ".in.hex"};
    $readmemh(path, ingress_lines);
    path = {case_folder, "/", name, ".out.hex"};
    $readmemh(path, egress_lines);

    ingress_count = -1;
    beats = 0;
    case_configs = 0;
    for (int i = 0; i < LINES; i++) begin
      if (ingress_lines[i][263:260] == 4'hF) begin
        ingress_count = i;
        break;
      end
      if (ingress_lines[i][256] == 1'b0) begin
        beats++;
      end else begin
        case_configs++;
      end
    end
    egress_count = -1;
    blocks_out = 0;
    for (int i = 0; i < LINES; i++) begin
      if (egress_lines[i][263:260] == 4'hF) begin
        egress_count = i;
        break;
      end
      if (egress_lines[i][262]) begin
        blocks_out++;
      end
    end

    if (ingress_count <= 0 || egress_count <= 0) begin
      fail($sformatf("case %s is missing from %s or has no end marker", name, case_folder));
    end
    if (beats % BLOCK_BEATS != 0 || beats / BLOCK_BEATS != blocks_out) begin
      fail($sformatf("case %s holds %0d data beats and %0d output blocks", name, beats, blocks_out));
    end
    case_blocks = blocks_out;
    $display("case %s: %0d ingress beats, %0d blocks, %0d egress beats", name, ingress_count, case_blocks, egress_count);
  endtask

  // RUN STATE
  int  ingress_index;        // next line of the ingress file
  int  data_beats;           // accepted since the last reset
  int  config_packets;
  int  ingress_gap;
  int  egress_index;         // next line of the egress file
  int  blocks_done;
  int  beat_in_block;
  frame_t frame;
  int  frame_length;
  int  stored_blocks;
  bit  checking;             // outputs are judged once the first reset has acted
  bit  in_reset;
  int  reset_age;            // samples since rst_n fell
  int  release_age;          // samples since rst_n rose
  bit  ready_seen;
  bit  reset_wanted;
  int  resets_done;
  int  reset_trigger_beats;
  int  reset_delay;
  logic ready_before;
  bit  ingress_taken;
  bit  held_valid;
  logic [255:0] held_data;
  logic         held_last;
  logic [5:0]   held_bytes;
  longint last_progress;
  longint lane_cycles;
  bit  measure_lanes;
  int  ready_low_one_in;
  int  ready_burst;
  int  gap_one_in;
  int  quiet;                // cycles with nothing left to send or receive

  task automatic start_epoch(input string name);
    load_case(name);
    ingress_index = 0;
    data_beats = 0;
    config_packets = 0;
    ingress_gap = 0;
    egress_index = 0;
    blocks_done = 0;
    beat_in_block = 0;
    frame_length = 0;
    held_valid = 1'b0;
    release_age = 0;
    ready_seen = 1'b0;
  endtask

  // INGRESS DRIVE
  task automatic drive_ingress();
    if (in_reset) begin
      // Offer a beat through the whole reset, so that an accepted one shows as a fault.
      in_valid = 1'b1;
      in_type = next_random() % 2;
      in_data = {8{next_random()}};
      in_data[13:8] = 6'd8;
      in_data[2:0] = 3'd1;
      return;
    end
    if (ingress_taken) begin
      ingress_taken = 1'b0;
      in_valid = 1'b0;
    end
    if (in_valid) begin
      return;
    end
    if (ingress_gap > 0) begin
      ingress_gap--;
      return;
    end
    if (ingress_index < ingress_count) begin
      in_valid = 1'b1;
      in_type = ingress_lines[ingress_index][256];
      in_data = ingress_lines[ingress_index][255:0];
    end
  endtask

  // EGRESS DRIVE
  task automatic drive_egress();
    if (in_reset || test_name == "worst") begin
      out_ready = 1'b1;
    end else if (test_name == "backpressure") begin
      if (ready_burst == 0) begin
        out_ready = ~out_ready;
        ready_burst = 1 + next_random() % 12;
      end
      ready_burst--;
    end else begin
      out_ready = !chance(ready_low_one_in);
    end
  endtask

  // INGRESS SAMPLE
  task automatic sample_ingress();
    int block;

    if (!checking) begin
      return;
    end
    if (in_ready !== ready_before && !(in_reset && reset_age == 1)) begin
      fail("in_ready changed between clock edges, so it does not come from a register");
    end
    if (in_reset) begin
      if (reset_age > RESET_LATENCY && in_ready !== 1'b0) begin
        fail($sformatf("in_ready is %b %0d cycles after rst_n fell", in_ready, reset_age - 1));
      end
      return;
    end
    if ($isunknown(in_ready)) begin
      fail("in_ready is unknown after reset");
    end

    release_age++;
    if (in_ready) begin
      ready_seen = 1'b1;
    end
    if (!ready_seen && release_age > READY_AFTER_RESET) begin
      fail($sformatf("in_ready has not risen %0d cycles after rst_n rose", READY_AFTER_RESET));
    end

    if (in_valid && in_ready) begin
      last_progress = cycle;
      if (in_type) begin
        config_packets++;
      end else begin
        sent_beats[data_beats] = in_data;
        data_beats++;
        if (data_beats % BLOCK_BEATS == 0) begin
          block = data_beats / BLOCK_BEATS - 1;
          last_in_cycle[block] = cycle;
        end
      end
      ingress_index++;
      ingress_taken = 1'b1;
      if (chance(gap_one_in)) begin
        ingress_gap = 1 + next_random() % 4;
      end
    end
  endtask

  // BLOCK CHECK
  task automatic check_block();
    block_t original;
    string fault;
    bit stored;
    int sequences;
    longint span;

    if (data_beats < (blocks_done + 1) * BLOCK_BEATS) begin
      fail($sformatf("block %0d ended at egress before its last ingress beat was accepted", blocks_done));
    end
    for (int beat = 0; beat < BLOCK_BEATS; beat++) begin
      for (int j = 0; j < 32; j++) begin
        original[32 * beat + j] = sent_beats[blocks_done * BLOCK_BEATS + beat][8 * j +: 8];
      end
    end
    fault = check_frame(frame, frame_length, original, stored, sequences);
    if (fault != "") begin
      fail($sformatf("block %0d: %s", blocks_done, fault));
    end
    if (stored) begin
      stored_blocks++;
    end

    // Lane time is not visible at the top, so this takes an upper bound: the block's last ingress beat to its last egress beat.
    // It also holds queueing for a lane and for egress order, and any out_ready stall, which only lengthen it.
    span = cycle - last_in_cycle[blocks_done];
    if (span > lane_cycles) begin
      lane_cycles = span;
    end
    block_end_cycle[blocks_done] = cycle;
    $display("block %0d out at cycle %0d: %0d bytes, %s, %0d cycles after its last ingress beat",
             blocks_done, cycle, frame_length,
             stored ? "stored" : $sformatf("%0d sequences", sequences), span);
    blocks_done++;
    beat_in_block = 0;
    frame_length = 0;
  endtask

  // EGRESS SAMPLE
  task automatic sample_egress();
    logic [263:0] expected;
    int count;

    if (!checking) begin
      return;
    end
    if (in_reset) begin
      if (reset_age > RESET_LATENCY && out_valid !== 1'b0) begin
        fail($sformatf("out_valid is %b %0d cycles after rst_n fell", out_valid, reset_age - 1));
      end
      held_valid = 1'b0;
      return;
    end
    if ($isunknown(out_valid)) begin
      fail("out_valid is unknown after reset");
    end

    // Held beat
    if (held_valid) begin
      if (!out_valid) begin
        fail("out_valid fell while out_ready was 0");
      end
      if (out_data !== held_data || out_last !== held_last || out_bytes !== held_bytes) begin
        fail("out_data, out_last or out_bytes changed while out_ready was 0");
      end
    end
    held_valid = out_valid && !out_ready;
    held_data = out_data;
    held_last = out_last;
    held_bytes = out_bytes;

    if (!out_valid) begin
      return;
    end
    if ($isunknown({out_data, out_last, out_bytes})) begin
      fail($sformatf("egress beat %0d of block %0d holds unknown bits", beat_in_block, blocks_done));
    end
    if (!out_ready) begin
      return;
    end

    // Taken beat
    last_progress = cycle;
    if (egress_index >= egress_count) begin
      fail($sformatf("egress beat after the last expected one: data %h bytes %0d last %b", out_data, out_bytes, out_last));
    end
    expected = egress_lines[egress_index];
    count = out_bytes;
    if (count < 1 || count > 32 || (!out_last && count != 32)) begin
      fail($sformatf("block %0d beat %0d has out_bytes %0d with out_last %b", blocks_done, beat_in_block, count, out_last));
    end
    for (int j = count; j < 32; j++) begin
      if (out_data[8 * j +: 8] != 0) begin
        fail($sformatf("block %0d beat %0d: byte %0d above out_bytes is %h", blocks_done, beat_in_block, j, out_data[8 * j +: 8]));
      end
    end
    if (out_bytes != expected[261:256] || out_last != expected[262]) begin
      fail($sformatf("block %0d beat %0d (egress line %0d): out_bytes %0d out_last %b, expected %0d and %b",
                     blocks_done, beat_in_block, egress_index, out_bytes, out_last, expected[261:256], expected[262]));
    end
    for (int j = 0; j < 32; j++) begin
      if (out_data[8 * j +: 8] != expected[8 * j +: 8]) begin
        fail($sformatf("block %0d beat %0d (egress line %0d) byte %0d (block byte %0d): %h, expected %h\n  got      %h\n  expected %h",
                       blocks_done, beat_in_block, egress_index, j, 32 * beat_in_block + j,
                       out_data[8 * j +: 8], expected[8 * j +: 8], out_data, expected[255:0]));
      end
    end
    if (frame_length + count > FRAME_BYTES) begin
      fail($sformatf("block %0d runs past %0d bytes", blocks_done, FRAME_BYTES));
    end
    for (int j = 0; j < count; j++) begin
      frame[frame_length] = out_data[8 * j +: 8];
      frame_length++;
    end
    egress_index++;
    beat_in_block++;
    if (out_last) begin
      check_block();
    end
  endtask

  // RESET
  // rst_n falls and rises half a cycle from the clock's rising edge, so its low time spans exactly RESET_CYCLES edges.
  task automatic drive_reset();
    if (reset_wanted && !in_reset) begin
      reset_wanted = 1'b0;
      in_reset = 1'b1;
      reset_age = 0;
      rst_n = 1'b0;
      ingress_taken = 1'b0;
      $display("reset at cycle %0d: ingress line %0d (block %0d beat %0d), egress block %0d beat %0d",
               cycle, ingress_index, data_beats / BLOCK_BEATS, data_beats % BLOCK_BEATS, blocks_done, beat_in_block);
    end else if (in_reset && reset_age == RESET_CYCLES) begin
      in_reset = 1'b0;
      rst_n = 1'b1;
      in_valid = 1'b0;
      ingress_taken = 1'b0;
      resets_done++;
      if (resets_done == 1) begin
        start_epoch(case_name);
        checking = 1'b1;
      end else begin
        start_epoch("first_after_reset");
      end
    end
  endtask

  // RESET PLAN
  task automatic plan_reset();
    if (resets_done != 1 || in_reset || reset_wanted) begin
      return;
    end
    // Reset at rest once every block is out. An odd block count leaves the dispatcher's last read on the RAM that slot 0 uses.
    if (test_name == "idle_reset") begin
      if (egress_index >= egress_count && ingress_index >= ingress_count && quiet > QUIET_CYCLES / 4) begin
        reset_wanted = 1'b1;
      end
      return;
    end
    if (test_name != "reset") begin
      return;
    end
    // Reset in mid-traffic, after the first output block and a few beats of the next, while ingress is busy
    if (blocks_done >= 1 && (beat_in_block >= reset_trigger_beats || egress_index >= egress_count)) begin
      reset_delay++;
      if (data_beats % BLOCK_BEATS != 0 || ingress_index >= ingress_count || reset_delay > 2000) begin
        reset_wanted = 1'b1;
      end
    end
  endtask

  // FIGURES
  task automatic finish_run();
    longint interval;
    int first;

    $display("%0d blocks checked, %0d stored, %0d configuration packets", blocks_done, stored_blocks, config_packets);
    if (config_packets != case_configs || data_beats != case_blocks * BLOCK_BEATS) begin
      fail($sformatf("accepted %0d configuration packets and %0d data beats of %0d and %0d", config_packets, data_beats,
                     case_configs, case_blocks * BLOCK_BEATS));
    end
    if (measure_lanes) begin
      $display("FIGURE lane_cycles %0d", lane_cycles);
    end
    // Steady state leaves out the first four blocks, which start together on idle lanes.
    if (test_name == "workload") begin
      first = blocks_done > 5 ? 3 : 0;
      interval = (block_end_cycle[blocks_done - 1] - block_end_cycle[first]) / (blocks_done - 1 - first);
      $display("FIGURE block_cycles %0d", interval);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // MAIN LOOP
  // Inputs change on the falling edge and both ports are sampled a quarter cycle later, so every transfer is seen as the rising edge takes it.
  initial begin
    #0.1;
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0) begin
      random_state = 1;
    end
    void'(next_random());
    gap_one_in = 6;
    ready_low_one_in = 6;
    ready_burst = 0;
    measure_lanes = 1'b0;
    case (test_name)
      "workload": begin
        ready_low_one_in = 32;
        measure_lanes = 1'b1;
      end
      "worst": begin
        gap_one_in = 16;
        measure_lanes = 1'b1;
      end
      "backpressure", "reset", "idle_reset", "check": begin
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s, case %s, seed %0d, period %0.3f ns", test_name, case_name, seed, period_ns);

    checking = 1'b0;
    in_reset = 1'b0;
    resets_done = 0;
    stored_blocks = 0;
    lane_cycles = 0;
    reset_trigger_beats = 1 + next_random() % 16;
    reset_delay = 0;
    reset_wanted = 1'b1;
    quiet = 0;
    last_progress = 0;

    forever begin
      @(negedge clk);
      ready_before = in_ready;
      drive_reset();
      drive_ingress();
      drive_egress();

      #(period_ns / 4.0);
      if (in_reset) begin
        reset_age++;
        if (reset_age == RESET_LATENCY + 1) begin
          checking = 1'b1;
        end
      end
      sample_ingress();
      sample_egress();
      plan_reset();

      if (checking && !in_reset && egress_index >= egress_count && ingress_index >= ingress_count) begin
        quiet++;
        if (quiet > QUIET_CYCLES && !(test_name == "idle_reset" && resets_done == 1)) begin
          finish_run();
        end
      end else begin
        quiet = 0;
      end
      if (cycle - last_progress > STALL_CYCLES) begin
        fail($sformatf("no transfer for %0d cycles: ingress line %0d of %0d, egress line %0d of %0d, in_ready %b out_valid %b",
                       STALL_CYCLES, ingress_index, ingress_count, egress_index, egress_count, in_ready, out_valid));
      end
      if (cycle > BLOCK_CYCLES * (case_blocks + 8)) begin
        fail($sformatf("run limit of %0d cycles reached", BLOCK_CYCLES * (case_blocks + 8)));
      end
    end
  end

endmodule
