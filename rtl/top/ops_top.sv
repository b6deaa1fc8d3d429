// Chingola-OPS top level: spine units, staging SRAMs and four lanes.
module ops_top (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic                in_type,
  input  logic [255:0]        in_data,

  output logic                out_valid,
  input  logic                out_ready,
  output logic [255:0]        out_data,
  output logic                out_last,
  output logic [5:0]          out_bytes,

  input  logic                scan_en,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

  // RESET DISTRIBUTION
  logic                   reset_sync_n;
  logic                   reset_stage_n;
  logic                   ingress_rst_n;
  logic                   dispatch_rst_n;
  logic                   ring_rst_n;
  logic                   merge_rst_n;
  logic                   egress_rst_n;
  logic [3:0]             lane_rst_n;

  // STAGING RAMS
  logic [1:0]             ingress_ce;
  logic [1:0]             ingress_we;
  logic [1:0][7:0]        ingress_addr;
  logic [255:0]           ingress_wdata;
  logic [1:0][255:0]      ingress_rdata;
  logic [1:0]             egress_ce;
  logic [1:0]             egress_we;
  logic [1:0][7:0]        egress_addr;
  logic [1:0][255:0]      egress_wdata;
  logic [1:0][255:0]      egress_rdata;

  // SPINE LINKS
  logic [3:0]             slot_full;
  logic [3:0][8:0]        slot_config;
  logic [3:0]             slot_release;
  logic [3:0]             egress_free;
  logic                   dispatch_read;
  logic                   dispatch_ram;
  logic [7:0]             dispatch_addr;
  logic [1:0]             dispatch_lane;
  logic                   numbered;
  logic [3:0]             lane_idle;
  logic [3:0]             lane_draining;
  logic [8:0]             ring_config;
  logic                   config_busy;
  logic                   config_send;
  logic [8:0]             config_value;
  logic                   start;
  logic [1:0]             start_slot;
  logic [1:0]             start_lane;
  logic                   copy_claim;
  logic                   copy_request;
  logic                   copy_ram;
  logic [7:0]             copy_addr;
  logic                   copy_grant;
  logic                   copy_write;
  logic [7:0]             copy_write_addr;
  logic [255:0]           copy_write_data;
  logic                   copy_write_grant;
  logic [1:0]             merge_write;
  logic [7:0]             merge_addr;
  logic [255:0]           merge_data;
  logic                   done;
  logic [1:0]             done_slot;
  logic [11:0]            done_size;
  logic                   stored_done;
  logic [1:0]             stored_slot;

  // LANE LINKS
  logic [3:0]             fill_valid;
  logic [3:0][63:0]       fill_data;
  logic [3:0]             fill_credit;
  logic [3:0]             seq_valid;
  logic [3:0][63:0]       seq_data;
  logic [3:0][3:0]        seq_bytes;
  logic [3:0]             seq_last;
  logic [3:0]             seq_credit;
  logic [4:0][15:0]       ring;            // ring[l] enters lane l, ring[4] returns to the top

  // RESET
  // The synchronizer flops are the only ones with an asynchronous reset. Every
  // unit and lane takes a registered copy two cycles behind them.
  reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (reset_sync_n)
  );

  always_ff @(posedge clk) begin
    reset_stage_n  <= reset_sync_n;
    ingress_rst_n  <= reset_stage_n;
    dispatch_rst_n <= reset_stage_n;
    ring_rst_n     <= reset_stage_n;
    merge_rst_n    <= reset_stage_n;
    egress_rst_n   <= reset_stage_n;
    lane_rst_n     <= {4{reset_stage_n}};
  end

  // INGRESS
  top_ingress u_ingress (
    .clk           (clk),
    .rst_n         (ingress_rst_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_type       (in_type),
    .in_data       (in_data),
    .slot_full     (slot_full),
    .slot_config   (slot_config),
    .slot_release  (slot_release),
    .dispatch_read (dispatch_read),
    .dispatch_ram  (dispatch_ram),
    .dispatch_addr (dispatch_addr),
    .copy_claim    (copy_claim),
    .copy_request  (copy_request),
    .copy_ram      (copy_ram),
    .copy_addr     (copy_addr),
    .copy_grant    (copy_grant),
    .ram_ce        (ingress_ce),
    .ram_we        (ingress_we),
    .ram_addr      (ingress_addr),
    .ram_wdata     (ingress_wdata)
  );

  sram_256x256 u_ingress_ram0 (
    .clk   (clk),
    .ce    (ingress_ce[0]),
    .we    (ingress_we[0]),
    .addr  (ingress_addr[0]),
    .wdata (ingress_wdata),
    .rdata (ingress_rdata[0])
  );

  sram_256x256 u_ingress_ram1 (
    .clk   (clk),
    .ce    (ingress_ce[1]),
    .we    (ingress_we[1]),
    .addr  (ingress_addr[1]),
    .wdata (ingress_wdata),
    .rdata (ingress_rdata[1])
  );

  // DISPATCH
  top_dispatch u_dispatch (
    .clk           (clk),
    .rst_n         (dispatch_rst_n),
    .scan_en       (scan_en),
    .slot_full     (slot_full),
    .slot_config   (slot_config),
    .egress_free   (egress_free),
    .numbered      (numbered),
    .lane_idle     (lane_idle),
    .lane_draining (lane_draining),
    .ring_config   (ring_config),
    .config_busy   (config_busy),
    .config_send   (config_send),
    .config_value  (config_value),
    .start         (start),
    .start_slot    (start_slot),
    .start_lane    (start_lane),
    .read_valid    (dispatch_read),
    .read_ram      (dispatch_ram),
    .read_addr     (dispatch_addr),
    .read_lane     (dispatch_lane),
    .ram_rdata     (ingress_rdata),
    .fill_credit   (fill_credit),
    .fill_valid    (fill_valid),
    .fill_data     (fill_data)
  );

  // RING MASTER
  top_ring u_ring (
    .clk          (clk),
    .rst_n        (ring_rst_n),
    .scan_en      (scan_en),
    .ring_in      (ring[4]),
    .ring_out     (ring[0]),
    .numbered     (numbered),
    .lane_idle    (lane_idle),
    .ring_config  (ring_config),
    .config_busy  (config_busy),
    .config_send  (config_send),
    .config_value (config_value),
    .start        (start),
    .start_lane   (start_lane)
  );

  // MERGE
  top_merge u_merge (
    .clk              (clk),
    .rst_n            (merge_rst_n),
    .scan_en          (scan_en),
    .seq_valid        (seq_valid),
    .seq_data         (seq_data),
    .seq_bytes        (seq_bytes),
    .seq_last         (seq_last),
    .seq_credit       (seq_credit),
    .start            (start),
    .start_slot       (start_slot),
    .start_lane       (start_lane),
    .lane_draining    (lane_draining),
    .write_target     (merge_write),
    .write_addr       (merge_addr),
    .write_data       (merge_data),
    .copy_claim       (copy_claim),
    .copy_request     (copy_request),
    .copy_ram         (copy_ram),
    .copy_addr        (copy_addr),
    .copy_grant       (copy_grant),
    .ingress_rdata    (ingress_rdata),
    .copy_write       (copy_write),
    .copy_write_addr  (copy_write_addr),
    .copy_write_data  (copy_write_data),
    .copy_write_grant (copy_write_grant),
    .done             (done),
    .done_slot        (done_slot),
    .done_size        (done_size),
    .stored_done      (stored_done),
    .stored_slot      (stored_slot),
    .slot_release     (slot_release)
  );

  // EGRESS
  top_egress u_egress (
    .clk              (clk),
    .rst_n            (egress_rst_n),
    .scan_en          (scan_en),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_last         (out_last),
    .out_bytes        (out_bytes),
    .start            (start),
    .start_slot       (start_slot),
    .egress_free      (egress_free),
    .done             (done),
    .done_slot        (done_slot),
    .done_size        (done_size),
    .stored_done      (stored_done),
    .stored_slot      (stored_slot),
    .write_target     (merge_write),
    .write_addr       (merge_addr),
    .write_data       (merge_data),
    .copy_write       (copy_write),
    .copy_ram         (copy_ram),
    .copy_write_addr  (copy_write_addr),
    .copy_write_data  (copy_write_data),
    .copy_write_grant (copy_write_grant),
    .ram_ce           (egress_ce),
    .ram_we           (egress_we),
    .ram_addr         (egress_addr),
    .ram_wdata        (egress_wdata),
    .ram_rdata        (egress_rdata)
  );

  sram_256x256 u_egress_ram0 (
    .clk   (clk),
    .ce    (egress_ce[0]),
    .we    (egress_we[0]),
    .addr  (egress_addr[0]),
    .wdata (egress_wdata[0]),
    .rdata (egress_rdata[0])
  );

  sram_256x256 u_egress_ram1 (
    .clk   (clk),
    .ce    (egress_ce[1]),
    .we    (egress_we[1]),
    .addr  (egress_addr[1]),
    .wdata (egress_wdata[1]),
    .rdata (egress_rdata[1])
  );

  // LANES
  ops_lane u_lane0 (
    .clk         (clk),
    .rst_n       (lane_rst_n[0]),
    .fill_valid  (fill_valid[0]),
    .fill_data   (fill_data[0]),
    .fill_credit (fill_credit[0]),
    .seq_valid   (seq_valid[0]),
    .seq_data    (seq_data[0]),
    .seq_bytes   (seq_bytes[0]),
    .seq_last    (seq_last[0]),
    .seq_credit  (seq_credit[0]),
    .ring_in     (ring[0]),
    .ring_out    (ring[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  ops_lane u_lane1 (
    .clk         (clk),
    .rst_n       (lane_rst_n[1]),
    .fill_valid  (fill_valid[1]),
    .fill_data   (fill_data[1]),
    .fill_credit (fill_credit[1]),
    .seq_valid   (seq_valid[1]),
    .seq_data    (seq_data[1]),
    .seq_bytes   (seq_bytes[1]),
    .seq_last    (seq_last[1]),
    .seq_credit  (seq_credit[1]),
    .ring_in     (ring[1]),
    .ring_out    (ring[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  ops_lane u_lane2 (
    .clk         (clk),
    .rst_n       (lane_rst_n[2]),
    .fill_valid  (fill_valid[2]),
    .fill_data   (fill_data[2]),
    .fill_credit (fill_credit[2]),
    .seq_valid   (seq_valid[2]),
    .seq_data    (seq_data[2]),
    .seq_bytes   (seq_bytes[2]),
    .seq_last    (seq_last[2]),
    .seq_credit  (seq_credit[2]),
    .ring_in     (ring[2]),
    .ring_out    (ring[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  ops_lane u_lane3 (
    .clk         (clk),
    .rst_n       (lane_rst_n[3]),
    .fill_valid  (fill_valid[3]),
    .fill_data   (fill_data[3]),
    .fill_credit (fill_credit[3]),
    .seq_valid   (seq_valid[3]),
    .seq_data    (seq_data[3]),
    .seq_bytes   (seq_bytes[3]),
    .seq_last    (seq_last[3]),
    .seq_credit  (seq_credit[3]),
    .ring_in     (ring[3]),
    .ring_out    (ring[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  // FILL PATH CHECK
  // Every staging read of a fill beat must return its lane's credit 4 cycles
  // later, or 5 at most, or the 8 credits no longer cover the round trip.
  logic [3:0]             lane_read;

  assign lane_read = {4{dispatch_read}} & (4'b0001 << dispatch_lane);

  fill_latency : assert property (
    @(posedge clk) disable iff (!(reset_sync_n === 1'b1 && dispatch_rst_n === 1'b1 && lane_rst_n === 4'hf))
    (|$past(lane_read, 5)) |-> ($past(lane_read, 5) & ~(fill_credit | $past(fill_credit))) == 4'd0
  );

endmodule
