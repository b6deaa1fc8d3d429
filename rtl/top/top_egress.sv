// Egress slots, size word and the output port.
module top_egress (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  output logic                out_valid,
  input  logic                out_ready,
  output logic [255:0]        out_data,
  output logic                out_last,
  output logic [5:0]          out_bytes,

  input  logic                start,
  input  logic [1:0]          start_slot,
  output logic [3:0]          egress_free,

  input  logic                done,
  input  logic [1:0]          done_slot,
  input  logic [11:0]         done_size,
  input  logic                stored_done,
  input  logic [1:0]          stored_slot,

  input  logic [1:0]          write_target,
  input  logic [7:0]          write_addr,
  input  logic [255:0]        write_data,

  input  logic                copy_write,
  input  logic                copy_ram,
  input  logic [7:0]          copy_write_addr,
  input  logic [255:0]        copy_write_data,
  output logic                copy_write_grant,

  output logic [1:0]          ram_ce,
  output logic [1:0]          ram_we,
  output logic [1:0][7:0]     ram_addr,
  output logic [1:0][255:0]   ram_wdata,
  input  logic [1:0][255:0]   ram_rdata
);

  localparam int DEPTH = 3;

  logic                   gated_clk;
  logic                   active;

  logic [3:0]             reserved;
  logic [3:0]             ready;
  logic [3:0]             complete;
  logic [3:0]             stored;
  logic [3:0][11:0]       size;

  logic [1:0]             read_slot;
  logic                   read_active;
  logic [6:0]             read_word;
  logic [6:0]             read_last_word;
  logic                   read_request;
  logic                   read_grant;
  logic                   read_inflight;
  logic                   read_inflight_ram;
  logic [7:0]             read_words;

  logic [255:0]           queue_data [DEPTH];
  logic [1:0]             queue_write_ptr;
  logic [1:0]             queue_read_ptr;
  logic [1:0]             queue_count;
  logic [255:0]           queue_head;
  logic                   queue_pop;

  logic [1:0]             form_slot;
  logic                   form_active;
  logic [7:0]             form_words;
  logic                   form_has_word;
  logic [12:0]            form_remaining;
  logic [31:0]            carry;
  logic                   form_start;
  logic [12:0]            start_size;
  logic                   beat_available;
  logic                   beat_load;
  logic                   beat_last;
  logic [5:0]             beat_bytes;
  logic [255:0]           beat_data;

  logic [1:0]             out_slot;
  logic                   out_take;
  logic                   out_free;
  logic                   skid_valid;
  logic [255:0]           skid_data;
  logic                   skid_last;
  logic [5:0]             skid_bytes;
  logic [1:0]             skid_slot;

  // CLOCK GATE
  assign active = start | done | stored_done | out_valid | form_active | read_active | read_inflight
                | (queue_count != 2'd0) | (ready[read_slot] & !read_active)
                | (complete[form_slot] & !form_active);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // SLOT STATE
  assign out_take    = out_valid && out_ready;
  assign egress_free = ~reserved;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      reserved <= 4'd0;
      ready    <= 4'd0;
      complete <= 4'd0;
    end else begin
      if (start) begin
        reserved[start_slot] <= 1'b1;
      end
      if (done) begin
        ready[done_slot]    <= 1'b1;
        complete[done_slot] <= 1'b1;
      end
      if (stored_done) begin
        ready[stored_slot]    <= 1'b1;
        complete[stored_slot] <= 1'b1;
      end
      if (!read_active && ready[read_slot]) begin
        ready[read_slot] <= 1'b0;
      end
      if (out_take && out_last) begin
        reserved[out_slot] <= 1'b0;
        complete[out_slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (done) begin
      size[done_slot]   <= done_size;
      stored[done_slot] <= 1'b0;
    end
    if (stored_done) begin
      size[stored_slot]   <= 12'd0;
      stored[stored_slot] <= 1'b1;
    end
  end

  // RAM PORTS
  assign copy_write_grant = copy_write && !write_target[copy_ram];
  assign read_grant       = read_request && !write_target[read_slot[0]]
                          && !(copy_write && copy_ram == read_slot[0]);

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      ram_ce[r]    = 1'b0;
      ram_we[r]    = 1'b0;
      ram_addr[r]  = {read_slot[1], read_word};
      ram_wdata[r] = copy_write_data;
      if (write_target[r]) begin
        ram_ce[r]    = 1'b1;
        ram_we[r]    = 1'b1;
        ram_addr[r]  = write_addr;
        ram_wdata[r] = write_data;
      end else if (copy_write_grant && copy_ram == 1'(r)) begin
        ram_ce[r]    = 1'b1;
        ram_we[r]    = 1'b1;
        ram_addr[r]  = copy_write_addr;
      end else if (read_grant && read_slot[0] == 1'(r)) begin
        ram_ce[r]    = 1'b1;
      end
    end
  end

  // SLOT READS
  assign read_words   = stored[read_slot] ? 8'd128 : 8'((13'(size[read_slot]) + 13'd31) >> 5);
  assign read_request = read_active && ({1'b0, queue_count} + {2'd0, read_inflight}) < 3'(DEPTH);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_slot     <= 2'd0;
      read_active   <= 1'b0;
      read_inflight <= 1'b0;
    end else begin
      read_inflight <= read_grant;
      if (!read_active && ready[read_slot]) begin
        read_active <= 1'b1;
      end else if (read_grant && read_word == read_last_word) begin
        read_active <= 1'b0;
        read_slot   <= read_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!read_active && ready[read_slot]) begin
      read_word      <= 7'd0;
      read_last_word <= 7'(read_words - 8'd1);
    end else if (read_grant) begin
      read_word <= read_word + 7'd1;
    end
    if (read_grant) begin
      read_inflight_ram <= read_slot[0];
    end
  end

  // WORD QUEUE
  always_ff @(posedge gated_clk) begin
    if (read_inflight) begin
      queue_data[queue_write_ptr] <= ram_rdata[read_inflight_ram];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      queue_write_ptr <= 2'd0;
      queue_read_ptr  <= 2'd0;
      queue_count     <= 2'd0;
    end else begin
      if (read_inflight) begin
        queue_write_ptr <= (queue_write_ptr == 2'(DEPTH - 1)) ? 2'd0 : queue_write_ptr + 2'd1;
      end
      if (queue_pop) begin
        queue_read_ptr <= (queue_read_ptr == 2'(DEPTH - 1)) ? 2'd0 : queue_read_ptr + 2'd1;
      end
      queue_count <= queue_count + {1'b0, read_inflight} - {1'b0, queue_pop};
    end
  end

  assign queue_head = (queue_read_ptr == 2'd0) ? queue_data[0] : (queue_read_ptr == 2'd1) ? queue_data[1] : queue_data[2];

  // BEAT FORMING
  // Output beat m is the size word or the top 4 bytes of word m-1, followed by
  // the low 28 bytes of word m.
  assign form_start = !form_active && complete[form_slot];
  assign start_size = stored[form_slot] ? 13'd4096 : {1'b0, size[form_slot]};

  assign beat_available = form_active && (!form_has_word || queue_count != 2'd0);
  assign beat_load      = beat_available && !skid_valid;
  assign beat_last      = form_remaining <= 13'd32;
  assign beat_bytes     = beat_last ? form_remaining[5:0] : 6'd32;
  assign queue_pop      = beat_load && form_has_word;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      if (j == 0) begin
        beat_data[7:0] = carry[7:0];
      end else if (j < 4) begin
        beat_data[8 * j +: 8] = carry[8 * j +: 8] & {8{6'(j) < beat_bytes}};
      end else begin
        beat_data[8 * j +: 8] = queue_head[8 * (j - 4) +: 8] & {8{6'(j) < beat_bytes}};
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      form_slot   <= 2'd0;
      form_active <= 1'b0;
    end else if (form_start) begin
      form_active <= 1'b1;
    end else if (beat_load && beat_last) begin
      form_active <= 1'b0;
      form_slot   <= form_slot + 2'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (form_start) begin
      form_words     <= stored[form_slot] ? 8'd128 : 8'((start_size + 13'd31) >> 5);
      form_has_word  <= 1'b1;
      form_remaining <= start_size + 13'd4;
      carry          <= stored[form_slot] ? 32'h8000_1000 : {20'd0, size[form_slot]};
    end else if (beat_load) begin
      form_remaining <= form_remaining - 13'd32;
      if (form_has_word) begin
        form_words    <= form_words - 8'd1;
        form_has_word <= form_words != 8'd1;
        carry         <= queue_head[255:224];
      end
    end
  end

  // OUTPUT REGISTERS
  // A beat formed while the output register is held waits in the skid
  // register. This keeps out_ready, which arrives late from the port, away
  // from the forming logic.
  assign out_free = !out_valid || out_ready;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid  <= skid_valid || beat_load;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid || beat_load;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (beat_load) begin
      skid_data  <= beat_data;
      skid_bytes <= beat_bytes;
      skid_last  <= beat_last;
      skid_slot  <= form_slot;
    end
  end

  // The sideband outputs are reset, so that no control output is unknown
  // after reset even before the first beat.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      out_bytes <= 6'd0;
      out_last  <= 1'b0;
    end else if (out_free && skid_valid) begin
      out_bytes <= skid_bytes;
      out_last  <= skid_last;
    end else if (out_free && beat_load) begin
      out_bytes <= beat_bytes;
      out_last  <= beat_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (out_free && skid_valid) begin
      out_data <= skid_data;
      out_slot <= skid_slot;
    end else if (out_free && beat_load) begin
      out_data <= beat_data;
      out_slot <= form_slot;
    end
  end

endmodule
