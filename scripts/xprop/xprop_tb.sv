`timescale 1ns/1ps
// Four-state run of ops_top from an unknown start, checking its control outputs.
module xprop_tb;

  localparam real PERIOD_NS = 1.25;
  localparam int RESET_CYCLES = 16;        // minimum pulse
  localparam int RESET_LATENCY = 4;        // rst_n falling to in_ready and out_valid at 0
  localparam int READY_LIMIT = 200;
  localparam int DRAIN_LIMIT = 120000;
  localparam int BLOCK_BEATS = 128;

  // DESIGN
  logic         clk = 1'b0;
  logic         rst_n;
  logic         in_valid;
  logic         in_ready;
  logic         in_type;
  logic [255:0] in_data;
  logic         out_valid;
  logic         out_ready;
  logic [255:0] out_data;
  logic         out_last;
  logic [5:0]   out_bytes;
  logic         scan_en;
  logic [15:0]  scan_in;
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

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // CYCLE COUNT AND EGRESS
  longint cycle = 0;
  int blocks_out = 0;
  int beats_out = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      beats_out <= beats_out + 1;
      if (out_last === 1'b1) begin
        blocks_out <= blocks_out + 1;
      end
    end
  end

  // Egress backpressure changes on the falling edge so that it is stable at the rising one.
  always @(negedge clk) begin
    out_ready <= ($urandom % 4) != 0;
  end

  // UNKNOWN CHECK
  // Outputs are sampled on the falling edge, half a cycle after the registers that drive them.
  bit checking = 1'b0;
  int failures = 0;
  longint first_cycle [string];
  longint last_cycle [string];
  longint count [string];
  longint valid_count [string];

  task automatic note_unknown(string name, logic [63:0] value);
    if (!first_cycle.exists(name)) begin
      first_cycle[name] = cycle;
      count[name] = 0;
      valid_count[name] = 0;
      $display("xprop: unknown %s = %b at cycle %0d (%0t), out_valid %b", name, value, cycle, $time, out_valid);
    end
    last_cycle[name] = cycle;
    count[name]++;
    if (out_valid === 1'b1) valid_count[name]++;
    failures++;
  endtask

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(in_ready)) note_unknown("in_ready", 64'(in_ready));
      if ($isunknown(out_valid)) note_unknown("out_valid", 64'(out_valid));
      if ($isunknown(out_last)) note_unknown("out_last", 64'(out_last));
      if ($isunknown(out_bytes)) note_unknown("out_bytes", 64'(out_bytes));
      if ($isunknown(scan_out)) note_unknown("scan_out", 64'(scan_out));
    end
  end

  // STIMULUS
  // Data and type are unknown whenever no beat is offered, so nothing may depend on them then.
  task automatic idle_ingress();
    in_valid = 1'b0;
    in_type = 1'bx;
    in_data = 'x;
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic finish_run(string reason);
    checking = 1'b0;
    if (reason != "") begin
      $display("xprop: %s", reason);
    end
    foreach (first_cycle[name]) begin
      $display("xprop: %s unknown in %0d cycles (%0d of them with out_valid at 1), from cycle %0d to %0d",
               name, count[name], valid_count[name], first_cycle[name], last_cycle[name]);
    end
    if (reason == "" && failures == 0) begin
      $display("xprop: in_ready, out_valid, out_last, out_bytes and scan_out known in every cycle after reset, %0d blocks in %0d cycles",
               blocks_out, cycle);
    end else begin
      $error("unknown control output or incomplete run");
    end
    $finish;
  endtask

  // Reset from the first cycle; the checks start once the stated latency has passed.
  task automatic reset_pulse();
    rst_n = 1'b0;
    idle_ingress();
    wait_cycles(RESET_LATENCY);
    checking = 1'b1;
    wait_cycles(RESET_CYCLES - RESET_LATENCY);
    rst_n = 1'b1;
  endtask

  // A beat is offered on the falling edge and held until a rising edge sees in_ready.
  task automatic send_beat(logic beat_type, logic [255:0] beat);
    int waited = 0;
    in_valid = 1'b1;
    in_type = beat_type;
    in_data = beat;
    forever begin
      @(posedge clk);
      if (in_ready === 1'b1) break;
      waited++;
      if (waited > DRAIN_LIMIT) finish_run("in_ready held low too long");
    end
    @(negedge clk);
    idle_ingress();
  endtask

  function automatic logic [255:0] block_beat(int kind, int beat);
    logic [255:0] word;
    logic [31:0] state;
    state = 32'h1234_5678 ^ (beat * 32'h9e37_79b9);
    for (int index = 0; index < 32; index++) begin
      case (kind)
        0: word[8 * index +: 8] = "A" + 8'((beat * 32 + index) % 7);
        1: begin
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
          word[8 * index +: 8] = state[7:0];
        end
        default: word[8 * index +: 8] = 8'h00;
      endcase
    end
    return word;
  endfunction

  task automatic send_block(int kind, int stop_after);
    for (int beat = 0; beat < BLOCK_BEATS && beat < stop_after; beat++) begin
      send_beat(1'b0, block_beat(kind, beat));
    end
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (in_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > READY_LIMIT) finish_run("in_ready did not rise after reset");
    end
  endtask

  task automatic wait_blocks(int total);
    int waited = 0;
    while (blocks_out < total) begin
      @(negedge clk);
      waited++;
      if (waited > DRAIN_LIMIT) finish_run($sformatf("only %0d of %0d blocks left egress", blocks_out, total));
    end
  endtask

  initial begin
    // UNKNOWN START
    // rst_n falls before the first clock edge, so every register is still unknown when it acts.
    rst_n = 1'bx;
    scan_en = 1'b0;
    scan_in = 'x;
    idle_ingress();
    #(PERIOD_NS / 4.0);

    // FIRST RESET AND TRAFFIC
    // A configuration packet, then a repetitive, a random and an all-zero block.
    reset_pulse();
    wait_ready();
    send_beat(1'b1, 256'h0000_1002);
    send_block(0, BLOCK_BEATS);
    send_block(1, BLOCK_BEATS);
    send_block(2, BLOCK_BEATS);
    wait_blocks(3);

    // RESET IN MID-BLOCK
    send_block(1, 40);
    reset_pulse();
    wait_ready();
    send_block(0, BLOCK_BEATS);
    wait_blocks(4);
    wait_cycles(50);

    finish_run("");
  end

endmodule
