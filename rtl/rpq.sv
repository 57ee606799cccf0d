module rpq
  import rpq_pkg::*;
#(
  parameter int QUEUE_DEPTH = 96
) (
  // clocks and resets
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               axi_clk,
  input  logic                               axi_rst_n,

  // issue slots
  input  logic [SLOTS-1:0]                   iss_valid,
  input  logic [SLOTS*RECORD_BITS-1:0]       iss_op,

  // scheduler
  output logic                               sched_stall,
  output logic [CANCEL_LANES-1:0]            sched_cancel_valid,
  output logic [CANCEL_LANES*TAG_BITS-1:0]   sched_cancel_tag,

  // issue ports
  output logic [SLOTS-1:0]                   exe_valid,
  output logic [SLOTS-1:0]                   exe_replay,
  output logic [SLOTS*RECORD_BITS-1:0]       exe_op,

  // load results
  input  logic [LOAD_PIPES-1:0]              ld_valid,
  input  logic [LOAD_PIPES-1:0]              ld_miss,
  input  logic [LOAD_PIPES*TAG_BITS-1:0]     ld_tag,
  input  logic [LOAD_PIPES*MISS_SLOT_BITS-1:0] ld_slot,

  // fills
  input  logic                               fill_valid,
  input  logic [MISS_SLOT_BITS-1:0]          fill_slot,

  // axi4-lite slave
  input  logic                               s_axi_awvalid,
  output logic                               s_axi_awready,
  input  logic [AXI_ADDR_BITS-1:0]           s_axi_awaddr,
  input  logic [2:0]                         s_axi_awprot,
  input  logic                               s_axi_wvalid,
  output logic                               s_axi_wready,
  input  logic [AXI_DATA_BITS-1:0]           s_axi_wdata,
  input  logic [AXI_DATA_BITS/8-1:0]         s_axi_wstrb,
  output logic                               s_axi_bvalid,
  input  logic                               s_axi_bready,
  output logic [1:0]                         s_axi_bresp,
  input  logic                               s_axi_arvalid,
  output logic                               s_axi_arready,
  input  logic [AXI_ADDR_BITS-1:0]           s_axi_araddr,
  input  logic [2:0]                         s_axi_arprot,
  output logic                               s_axi_rvalid,
  input  logic                               s_axi_rready,
  output logic [AXI_DATA_BITS-1:0]           s_axi_rdata,
  output logic [1:0]                         s_axi_rresp,

  // scan
  input  logic                               scan_en,
  input  logic [SCAN_CHAINS-1:0]             scan_in,
  output logic [SCAN_CHAINS-1:0]             scan_out
);

  localparam int ROW_BITS = $clog2(QUEUE_DEPTH);
  localparam int BANK_ROWS = QUEUE_DEPTH / BANKS;
  localparam int BANK_BITS = $clog2(BANK_ROWS);
  localparam int FREE_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int DISTANCE_BITS = $clog2(LINK_DISTANCE + 1);

  // resets
  logic reset;
  logic axi_reset;

  rpq_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  rpq_reset_sync u_axi_reset (
    .clk   (axi_clk),
    .rst_n (axi_rst_n),
    .reset (axi_reset)
  );

  // capture to merge
  logic [SLOTS-1:0]                        issue_valid;
  logic [SLOTS*RECORD_BITS-1:0]            issue_op;

  // merge to shadow
  logic [SLOTS-1:0]                        enter_valid;
  logic [SLOTS*RECORD_BITS-1:0]            enter_op;
  logic                                    enter_replay;
  logic                                    enter_even_valid;
  logic [ROW_BITS-1:0]                     enter_even_row;
  logic                                    enter_odd_valid;
  logic [ROW_BITS-1:0]                     enter_odd_row;
  logic [SLOTS*2-1:0]                      enter_source;
  logic [SLOTS*MISS_SLOTS-1:0]             enter_poison;
  logic [SLOTS-1:0]                        enter_requeue;

  // shadow tags
  logic [SHADOW_OPS-1:0]                   stage_valid;
  logic [STAGES-1:0]                       stage_replay;
  logic [SHADOW_OPS*TAG_BITS-1:0]          stage_source_a;
  logic [SHADOW_OPS*TAG_BITS-1:0]          stage_source_b;
  logic [SHADOW_OPS*TAG_BITS-1:0]          stage_destination;
  logic [SHADOW_OPS-1:0]                   stage_odd;
  logic [LEFT_TAG_ROWS*SLOTS-1:0]          left_valid;
  logic [LEFT_ROWS-1:0]                    left_replay;
  logic [LEFT_TAG_ROWS*SLOTS*TAG_BITS-1:0] left_destination;
  logic [LEFT_TAG_ROWS*SLOTS-1:0]          left_odd;

  // shadow exit
  logic                                    exit_valid;
  logic                                    exit_replay;
  logic                                    exit_even_valid;
  logic [ROW_BITS-1:0]                     exit_even_row;
  logic                                    exit_odd_valid;
  logic [ROW_BITS-1:0]                     exit_odd_row;
  logic [SLOTS*2-1:0]                      exit_source;
  logic [SLOTS*RECORD_BITS-1:0]            exit_op;
  logic [SLOTS-1:0]                        exit_marks;
  logic [MISS_SLOTS-1:0]                   exit_mask;
  logic [MISS_SLOTS-1:0]                   exit_even_mask;
  logic [MISS_SLOTS-1:0]                   exit_odd_mask;
  logic [LINK_DISTANCE-1:0]                exit_even_links;
  logic [LINK_DISTANCE-1:0]                exit_odd_links;

  // marker events
  logic                                    fill_valid_q;
  logic [MISS_SLOT_BITS-1:0]               fill_slot_q;
  logic [MISS_SLOTS-1:0]                   outstanding;
  logic                                    replayed_miss_valid;
  logic [MISS_SLOTS-1:0]                   replayed_miss_slots;

  // pickers
  logic [BANK_ROWS-1:0]                    eligible_even;
  logic [BANK_ROWS-1:0]                    eligible_odd;
  logic [BANK_ROWS-1:0]                    after_head_even;
  logic [BANK_ROWS-1:0]                    after_head_odd;
  logic                                    room_even;
  logic                                    room_odd;
  logic                                    pick_even_valid;
  logic [BANK_ROWS-1:0]                    pick_even_onehot;
  logic [BANK_BITS-1:0]                    pick_even_index;
  logic                                    pick_odd_valid;
  logic [BANK_ROWS-1:0]                    pick_odd_onehot;
  logic [BANK_BITS-1:0]                    pick_odd_index;

  // picked rows
  logic [ROW_BITS-1:0]                     pick_even_row;
  logic [DISTANCE_BITS-1:0]                pick_even_stamp;
  logic [SLOTS-1:0]                        pick_even_marks;
  logic [LINK_DISTANCE-1:0]                pick_even_links;
  logic                                    pick_even_far;
  logic [ROW_BITS-1:0]                     pick_odd_row;
  logic [DISTANCE_BITS-1:0]                pick_odd_stamp;
  logic [SLOTS-1:0]                        pick_odd_marks;
  logic [LINK_DISTANCE-1:0]                pick_odd_links;
  logic                                    pick_odd_far;
  logic [SLOTS*RECORD_BITS-1:0]            read_even_data;
  logic [SLOTS*RECORD_BITS-1:0]            read_odd_data;

  // queue to arbiter and status
  logic                                    next_eligible_even;
  logic                                    next_eligible_odd;
  logic [ROW_BITS-1:0]                     head;
  logic                                    space_low;
  logic                                    rewrite_even_valid;
  logic [ROW_BITS-1:0]                     rewrite_even_row;
  logic                                    rewrite_odd_valid;
  logic [ROW_BITS-1:0]                     rewrite_odd_row;
  logic [FREE_BITS-1:0]                    free_rows;

  // counters and limit
  logic [COUNTER_BITS-1:0]                 replay_count;
  logic [COUNTER_BITS-1:0]                 stall_count;
  logic [LIMIT_BITS-1:0]                   limit;
  logic                                    reset_held;

  rpq_capture #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_capture (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .iss_valid         (iss_valid),
    .iss_op            (iss_op),
    .issue_valid       (issue_valid),
    .issue_op          (issue_op),
    .enter_valid       (enter_valid),
    .enter_op          (enter_op),
    .enter_replay      (enter_replay),
    .enter_even_valid  (enter_even_valid),
    .enter_even_row    (enter_even_row),
    .enter_odd_valid   (enter_odd_valid),
    .enter_odd_row     (enter_odd_row),
    .enter_source      (enter_source),
    .stage_valid       (stage_valid),
    .stage_replay      (stage_replay),
    .stage_source_a    (stage_source_a),
    .stage_source_b    (stage_source_b),
    .stage_destination (stage_destination),
    .stage_odd         (stage_odd),
    .left_valid        (left_valid),
    .left_replay       (left_replay),
    .left_destination  (left_destination),
    .left_odd          (left_odd),
    .exit_valid        (exit_valid),
    .exit_replay       (exit_replay),
    .exit_even_valid   (exit_even_valid),
    .exit_even_row     (exit_even_row),
    .exit_odd_valid    (exit_odd_valid),
    .exit_odd_row      (exit_odd_row),
    .exit_source       (exit_source),
    .exit_op           (exit_op)
  );

  rpq_marker u_marker (
    .clk                 (clk),
    .reset               (reset),
    .ld_valid            (ld_valid),
    .ld_miss             (ld_miss),
    .ld_tag              (ld_tag),
    .ld_slot             (ld_slot),
    .fill_valid          (fill_valid),
    .fill_slot           (fill_slot),
    .enter_poison        (enter_poison),
    .enter_requeue       (enter_requeue),
    .stage_valid         (stage_valid),
    .stage_replay        (stage_replay),
    .stage_source_a      (stage_source_a),
    .stage_source_b      (stage_source_b),
    .stage_destination   (stage_destination),
    .stage_odd           (stage_odd),
    .left_valid          (left_valid),
    .left_replay         (left_replay),
    .left_destination    (left_destination),
    .left_odd            (left_odd),
    .exit_source         (exit_source),
    .sched_cancel_valid  (sched_cancel_valid),
    .sched_cancel_tag    (sched_cancel_tag),
    .exit_marks          (exit_marks),
    .exit_mask           (exit_mask),
    .exit_even_mask      (exit_even_mask),
    .exit_odd_mask       (exit_odd_mask),
    .exit_even_links     (exit_even_links),
    .exit_odd_links      (exit_odd_links),
    .fill_valid_q        (fill_valid_q),
    .fill_slot_q         (fill_slot_q),
    .outstanding         (outstanding),
    .replayed_miss_valid (replayed_miss_valid),
    .replayed_miss_slots (replayed_miss_slots)
  );

  rpq_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .exit_valid          (exit_valid),
    .exit_replay         (exit_replay),
    .exit_even_valid     (exit_even_valid),
    .exit_even_row       (exit_even_row),
    .exit_odd_valid      (exit_odd_valid),
    .exit_odd_row        (exit_odd_row),
    .exit_source         (exit_source),
    .exit_marks          (exit_marks),
    .exit_op             (exit_op),
    .exit_mask           (exit_mask),
    .exit_even_mask      (exit_even_mask),
    .exit_odd_mask       (exit_odd_mask),
    .exit_even_links     (exit_even_links),
    .exit_odd_links      (exit_odd_links),
    .fill_valid          (fill_valid_q),
    .fill_slot           (fill_slot_q),
    .replayed_miss_valid (replayed_miss_valid),
    .replayed_miss_slots (replayed_miss_slots),
    .eligible_even       (eligible_even),
    .eligible_odd        (eligible_odd),
    .after_head_even     (after_head_even),
    .after_head_odd      (after_head_odd),
    .pick_even_valid     (pick_even_valid),
    .pick_even_onehot    (pick_even_onehot),
    .pick_even_index     (pick_even_index),
    .pick_odd_valid      (pick_odd_valid),
    .pick_odd_onehot     (pick_odd_onehot),
    .pick_odd_index      (pick_odd_index),
    .pick_even_row       (pick_even_row),
    .pick_even_stamp     (pick_even_stamp),
    .pick_even_marks     (pick_even_marks),
    .pick_even_links     (pick_even_links),
    .pick_even_far       (pick_even_far),
    .pick_odd_row        (pick_odd_row),
    .pick_odd_stamp      (pick_odd_stamp),
    .pick_odd_marks      (pick_odd_marks),
    .pick_odd_links      (pick_odd_links),
    .pick_odd_far        (pick_odd_far),
    .read_even_data      (read_even_data),
    .read_odd_data       (read_odd_data),
    .next_eligible_even  (next_eligible_even),
    .next_eligible_odd   (next_eligible_odd),
    .head                (head),
    .space_low           (space_low),
    .free_rows           (free_rows),
    .rewrite_even_valid  (rewrite_even_valid),
    .rewrite_even_row    (rewrite_even_row),
    .rewrite_odd_valid   (rewrite_odd_valid),
    .rewrite_odd_row     (rewrite_odd_row)
  );

  rpq_picker #(
    .ROWS       (BANK_ROWS),
    .INDEX_BITS (BANK_BITS)
  ) u_picker_even (
    .eligible    (eligible_even),
    .after_head  (after_head_even),
    .room        (room_even),
    .pick_valid  (pick_even_valid),
    .pick_onehot (pick_even_onehot),
    .pick_index  (pick_even_index)
  );

  rpq_picker #(
    .ROWS       (BANK_ROWS),
    .INDEX_BITS (BANK_BITS)
  ) u_picker_odd (
    .eligible    (eligible_odd),
    .after_head  (after_head_odd),
    .room        (room_odd),
    .pick_valid  (pick_odd_valid),
    .pick_onehot (pick_odd_onehot),
    .pick_index  (pick_odd_index)
  );

  rpq_arbiter #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_arbiter (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .limit               (limit),
    .issue_valid         (issue_valid),
    .issue_op            (issue_op),
    .pick_even_valid     (pick_even_valid),
    .pick_even_row       (pick_even_row),
    .pick_even_stamp     (pick_even_stamp),
    .pick_even_marks     (pick_even_marks),
    .pick_even_links     (pick_even_links),
    .pick_even_far       (pick_even_far),
    .pick_odd_valid      (pick_odd_valid),
    .pick_odd_row        (pick_odd_row),
    .pick_odd_stamp      (pick_odd_stamp),
    .pick_odd_marks      (pick_odd_marks),
    .pick_odd_links      (pick_odd_links),
    .pick_odd_far        (pick_odd_far),
    .read_even_data      (read_even_data),
    .read_odd_data       (read_odd_data),
    .room_even           (room_even),
    .room_odd            (room_odd),
    .next_eligible_even  (next_eligible_even),
    .next_eligible_odd   (next_eligible_odd),
    .head                (head),
    .space_low           (space_low),
    .rewrite_even_valid  (rewrite_even_valid),
    .rewrite_even_row    (rewrite_even_row),
    .rewrite_odd_valid   (rewrite_odd_valid),
    .rewrite_odd_row     (rewrite_odd_row),
    .fill_valid          (fill_valid_q),
    .fill_slot           (fill_slot_q),
    .replayed_miss_valid (replayed_miss_valid),
    .replayed_miss_slots (replayed_miss_slots),
    .sched_stall         (sched_stall),
    .exe_valid           (exe_valid),
    .exe_replay          (exe_replay),
    .exe_op              (exe_op),
    .enter_valid         (enter_valid),
    .enter_op            (enter_op),
    .enter_replay        (enter_replay),
    .enter_even_valid    (enter_even_valid),
    .enter_even_row      (enter_even_row),
    .enter_odd_valid     (enter_odd_valid),
    .enter_odd_row       (enter_odd_row),
    .enter_source        (enter_source),
    .enter_poison        (enter_poison),
    .enter_requeue       (enter_requeue),
    .replay_count        (replay_count),
    .stall_count         (stall_count),
    .reset_held          (reset_held)
  );

  rpq_axi #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_axi (
    .axi_clk       (axi_clk),
    .axi_reset     (axi_reset),
    .scan_en       (scan_en),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .core_reset    (reset_held),
    .replay_count  (replay_count),
    .stall_count   (stall_count),
    .free_rows     (free_rows),
    .limit         (limit)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
