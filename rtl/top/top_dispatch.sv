// Block dispatcher and the fill links to the four lanes.
module top_dispatch (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [3:0]          slot_full,
  input  logic [3:0][8:0]     slot_config,
  input  logic [3:0]          egress_free,

  input  logic                numbered,
  input  logic [3:0]          lane_idle,
  input  logic [3:0]          lane_draining,
  input  logic [8:0]          ring_config,
  input  logic                config_busy,
  output logic                config_send,
  output logic [8:0]          config_value,

  output logic                start,
  output logic [1:0]          start_slot,
  output logic [1:0]          start_lane,

  output logic                read_valid,      // staging read this cycle
  output logic                read_ram,
  output logic [7:0]          read_addr,
  output logic [1:0]          read_lane,
  input  logic [1:0][255:0]   ram_rdata,

  input  logic [3:0]          fill_credit,
  output logic [3:0]          fill_valid,
  output logic [3:0][63:0]    fill_data
);

  logic                   gated_clk;
  logic                   active;

  logic [3:0]             credit_q;
  logic [3:0][3:0]        credits;

  logic [1:0]             next_slot;
  logic                   fill_active;
  logic [1:0]             fill_slot;
  logic [1:0]             fill_lane;
  logic [8:0]             fill_beat;

  logic [3:0]             free_lanes;
  logic [1:0]             free_lane;
  logic                   block_ready;
  logic                   config_match;
  logic                   start_now;
  logic                   config_now;
  logic                   issue;

  logic [1:0]             read_select;
  logic                   fetch_valid;
  logic                   fetch_ram;
  logic [1:0]             fetch_select;
  logic [1:0]             fetch_lane;
  logic                   hold_valid;
  logic [1:0]             hold_lane;
  logic [63:0]            hold_data;
  logic [255:0]           read_word;

  // CLOCK GATE
  assign active = fill_active | start_now | config_now | config_send | start
                | read_valid | fetch_valid | hold_valid | (|fill_valid) | (|credit_q);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // CREDIT RETURN
  // The credit register runs on the free clock because credits arrive after
  // the fill pipeline has drained.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 4'd0;
    end else begin
      credit_q <= fill_credit;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int l = 0; l < 4; l++) begin
      if (!rst_n) begin
        credits[l] <= 4'd8;
      end else begin
        credits[l] <= credits[l] + {3'd0, credit_q[l]} - {3'd0, issue && fill_lane == 2'(l)};
      end
    end
  end

  // BLOCK SELECTION
  assign free_lanes   = lane_idle & ~lane_draining;
  assign block_ready  = numbered && !fill_active && slot_full[next_slot] && egress_free[next_slot];
  assign config_match = slot_config[next_slot] == ring_config;

  always_comb begin
    free_lane = 2'd0;
    for (int l = 3; l >= 0; l--) begin
      if (free_lanes[l]) begin
        free_lane = 2'(l);
      end
    end
  end

  // A configuration is sent only while no fill runs, to keep it behind the
  // first beat of every earlier block.
  assign config_now = block_ready && !config_match && !config_busy && !config_send;
  assign start_now  = block_ready && config_match && !config_busy && !config_send && (|free_lanes);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      config_send <= 1'b0;
      start       <= 1'b0;
    end else begin
      config_send <= config_now;
      start       <= start_now;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (config_now) begin
      config_value <= slot_config[next_slot];
    end
    if (start_now) begin
      start_slot <= next_slot;
      start_lane <= free_lane;
    end
  end

  // FILL SEQUENCE
  assign issue = fill_active && credits[fill_lane] != 4'd0;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      next_slot   <= 2'd0;
      fill_active <= 1'b0;
      fill_slot   <= 2'd0;
      fill_lane   <= 2'd0;
      fill_beat   <= 9'd0;
    end else if (start_now) begin
      next_slot   <= next_slot + 2'd1;
      fill_active <= 1'b1;
      fill_slot   <= next_slot;
      fill_lane   <= free_lane;
      fill_beat   <= 9'd0;
    end else if (issue) begin
      fill_beat <= fill_beat + 9'd1;
      if (fill_beat == 9'd511) begin
        fill_active <= 1'b0;
      end
    end
  end

  // FILL PATH
  // Cycle 0 address register, 1 holding register, 2 link register, 3 lane
  // input register, 4 window write.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      read_ram    <= fill_slot[0];
      read_addr   <= {fill_slot[1], fill_beat[8:2]};
      read_select <= fill_beat[1:0];
      read_lane   <= fill_lane;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_valid) begin
      fetch_ram    <= read_ram;
      fetch_select <= read_select;
      fetch_lane   <= read_lane;
    end
  end

  assign read_word = ram_rdata[fetch_ram];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= fetch_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fetch_valid) begin
      hold_lane <= fetch_lane;
      hold_data <= read_word[64 * fetch_select +: 64];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int l = 0; l < 4; l++) begin
      if (!rst_n) begin
        fill_valid[l] <= 1'b0;
      end else begin
        fill_valid[l] <= hold_valid && hold_lane == 2'(l);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int l = 0; l < 4; l++) begin
      if (hold_valid && hold_lane == 2'(l)) begin
        fill_data[l] <= hold_data;
      end
    end
  end

endmodule
