module rpq_capture
  import rpq_pkg::*;
#(
  parameter int QUEUE_DEPTH = 128
) (
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    scan_en,

  // issue slots
  input  logic [SLOTS-1:0]                        iss_valid,
  input  logic [SLOTS*RECORD_BITS-1:0]            iss_op,

  // input register to the merge
  output logic [SLOTS-1:0]                        issue_valid,
  output logic [SLOTS*RECORD_BITS-1:0]            issue_op,

  // entering operations
  input  logic [SLOTS-1:0]                        enter_valid,
  input  logic [SLOTS*RECORD_BITS-1:0]            enter_op,
  input  logic                                    enter_replay,
  input  logic                                    enter_even_valid,
  input  logic [$clog2(QUEUE_DEPTH)-1:0]          enter_even_row,
  input  logic                                    enter_odd_valid,
  input  logic [$clog2(QUEUE_DEPTH)-1:0]          enter_odd_row,
  input  logic [SLOTS*2-1:0]                      enter_source,

  // shadow tags to the marker
  output logic [SHADOW_OPS-1:0]                   stage_valid,
  output logic [STAGES-1:0]                       stage_replay,
  output logic [SHADOW_OPS*TAG_BITS-1:0]          stage_source_a,
  output logic [SHADOW_OPS*TAG_BITS-1:0]          stage_source_b,
  output logic [SHADOW_OPS*TAG_BITS-1:0]          stage_destination,
  output logic [SHADOW_OPS-1:0]                   stage_odd,
  output logic [LEFT_TAG_ROWS*SLOTS-1:0]          left_valid,
  output logic [LEFT_ROWS-1:0]                    left_replay,
  output logic [LEFT_TAG_ROWS*SLOTS*TAG_BITS-1:0] left_destination,
  output logic [LEFT_TAG_ROWS*SLOTS-1:0]          left_odd,

  // row leaving the shadow
  output logic                                    exit_valid,
  output logic                                    exit_replay,
  output logic                                    exit_even_valid,
  output logic [$clog2(QUEUE_DEPTH)-1:0]          exit_even_row,
  output logic                                    exit_odd_valid,
  output logic [$clog2(QUEUE_DEPTH)-1:0]          exit_odd_row,
  output logic [SLOTS*2-1:0]                      exit_source,
  output logic [SLOTS*RECORD_BITS-1:0]            exit_op
);

  localparam int ROW_BITS = $clog2(QUEUE_DEPTH);
  localparam int ROW_WIDTH = SLOTS * RECORD_BITS;
  localparam int TAG_ROW_WIDTH = SLOTS * TAG_BITS;

  typedef struct packed {
    logic                replay;
    logic                even_valid;
    logic [ROW_BITS-1:0] even_row;
    logic                odd_valid;
    logic [ROW_BITS-1:0] odd_row;
    logic [SLOTS*2-1:0]  source;
  } origin_t;

  function automatic logic [SLOTS-1:0] odd_slots(logic [SLOTS*2-1:0] source);
    logic [SLOTS-1:0] odd;
    for (int s = 0; s < SLOTS; s++) begin
      odd[s] = source[s*2 +: 2] == 2'd2;
    end
    return odd;
  endfunction

  function automatic logic [TAG_ROW_WIDTH-1:0] tag_field(logic [ROW_WIDTH-1:0] row, int lsb);
    logic [TAG_ROW_WIDTH-1:0] tags;
    for (int s = 0; s < SLOTS; s++) begin
      tags[s*TAG_BITS +: TAG_BITS] = row[s*RECORD_BITS+lsb +: TAG_BITS];
    end
    return tags;
  endfunction

  // input register
  logic issue_clk;

  rpq_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (|iss_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= iss_valid;
    end
  end

  always_ff @(posedge issue_clk) begin
    if (reset) begin
      issue_op <= '0;
    end else begin
      issue_op <= iss_op;
    end
  end

  // shadow stages
  logic [SLOTS-1:0]     shadow_valid [STAGES];
  logic [ROW_WIDTH-1:0] shadow_op [STAGES];
  origin_t              shadow_origin [STAGES];
  origin_t              enter_origin;

  assign enter_origin.replay = enter_replay;
  assign enter_origin.even_valid = enter_even_valid;
  assign enter_origin.even_row = enter_even_row;
  assign enter_origin.odd_valid = enter_odd_valid;
  assign enter_origin.odd_row = enter_odd_row;
  assign enter_origin.source = enter_source;

  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    logic [SLOTS-1:0]     load_valid;
    logic [ROW_WIDTH-1:0] load_op;
    origin_t              load_origin;
    logic [SLOTS-1:0]     valid_q;
    logic [ROW_WIDTH-1:0] op_q;
    origin_t              origin_q;
    logic                 stage_clk;

    if (k == 0) begin : g_enter
      assign load_valid = enter_valid;
      assign load_op = enter_op;
      assign load_origin = enter_origin;
    end else begin : g_shift
      assign load_valid = shadow_valid[k-1];
      assign load_op = shadow_op[k-1];
      assign load_origin = shadow_origin[k-1];
    end

    // open while a valid op enters or leaves the stage
    rpq_clock_gate u_gate (
      .clk       (clk),
      .enable    ((|load_valid) | (|valid_q)),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (reset) begin
        valid_q <= '0;
        op_q <= '0;
        origin_q <= '0;
      end else begin
        valid_q <= load_valid;
        op_q <= load_op;
        origin_q <= load_origin;
      end
    end

    assign shadow_valid[k] = valid_q;
    assign shadow_op[k] = op_q;
    assign shadow_origin[k] = origin_q;

    assign stage_valid[k*SLOTS +: SLOTS] = shadow_valid[k];
    assign stage_replay[k] = shadow_origin[k].replay;
    assign stage_source_a[k*TAG_ROW_WIDTH +: TAG_ROW_WIDTH] = tag_field(shadow_op[k], SRC_A_LSB);
    assign stage_source_b[k*TAG_ROW_WIDTH +: TAG_ROW_WIDTH] = tag_field(shadow_op[k], SRC_B_LSB);
    assign stage_destination[k*TAG_ROW_WIDTH +: TAG_ROW_WIDTH] = tag_field(shadow_op[k], DST_LSB);
    assign stage_odd[k*SLOTS +: SLOTS] = odd_slots(shadow_origin[k].source);
  end

  // left rows
  logic [SLOTS-1:0]         left_valid_q [LEFT_TAG_ROWS];
  logic [ROW_WIDTH-1:0]     left_op_q;
  origin_t                  left_origin_q;
  logic [TAG_ROW_WIDTH-1:0] left_destination_q [1:LEFT_TAG_ROWS-1];
  logic [SLOTS-1:0]         left_odd_q [1:LEFT_TAG_ROWS-1];
  logic [LEFT_ROWS-1:1]     left_replay_q;
  logic                     left_busy;
  logic                     left_clk;

  always_comb begin
    left_busy = |shadow_valid[STAGES-1];
    for (int i = 0; i < LEFT_TAG_ROWS; i++) begin
      left_busy = left_busy | (|left_valid_q[i]);
    end
  end

  rpq_clock_gate u_left_gate (
    .clk       (clk),
    .enable    (left_busy),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (left_clk)
  );

  always_ff @(posedge left_clk) begin
    if (reset) begin
      for (int i = 0; i < LEFT_TAG_ROWS; i++) begin
        left_valid_q[i] <= '0;
      end
      left_op_q <= '0;
      left_origin_q <= '0;
      for (int i = 1; i < LEFT_TAG_ROWS; i++) begin
        left_destination_q[i] <= '0;
        left_odd_q[i] <= '0;
      end
      left_replay_q <= '0;
    end else begin
      left_valid_q[0] <= shadow_valid[STAGES-1];
      for (int i = 1; i < LEFT_TAG_ROWS; i++) begin
        left_valid_q[i] <= left_valid_q[i-1];
      end
      left_op_q <= shadow_op[STAGES-1];
      left_origin_q <= shadow_origin[STAGES-1];
      left_destination_q[1] <= tag_field(left_op_q, DST_LSB);
      left_odd_q[1] <= odd_slots(left_origin_q.source);
      for (int i = 2; i < LEFT_TAG_ROWS; i++) begin
        left_destination_q[i] <= left_destination_q[i-1];
        left_odd_q[i] <= left_odd_q[i-1];
      end
      left_replay_q[1] <= left_origin_q.replay;
      for (int i = 2; i < LEFT_ROWS; i++) begin
        left_replay_q[i] <= left_replay_q[i-1];
      end
    end
  end

  always_comb begin
    left_destination[0 +: TAG_ROW_WIDTH] = tag_field(left_op_q, DST_LSB);
    left_odd[0 +: SLOTS] = odd_slots(left_origin_q.source);
    for (int i = 1; i < LEFT_TAG_ROWS; i++) begin
      left_destination[i*TAG_ROW_WIDTH +: TAG_ROW_WIDTH] = left_destination_q[i];
      left_odd[i*SLOTS +: SLOTS] = left_odd_q[i];
    end
    for (int i = 0; i < LEFT_TAG_ROWS; i++) begin
      left_valid[i*SLOTS +: SLOTS] = left_valid_q[i];
    end
  end

  assign left_replay = {left_replay_q, left_origin_q.replay};

  // row hand-off
  assign exit_valid = |left_valid_q[0];
  assign exit_replay = left_origin_q.replay;
  assign exit_even_valid = left_origin_q.even_valid;
  assign exit_even_row = left_origin_q.even_row;
  assign exit_odd_valid = left_origin_q.odd_valid;
  assign exit_odd_row = left_origin_q.odd_row;
  assign exit_source = left_origin_q.source;
  assign exit_op = left_op_q;

endmodule
