module rpq_marker_gates
  import rpq_pkg::*;
(
  input logic                      clk,
  input logic                      reset,
  input logic [MISS_SLOTS-1:0]     fill_clear,
  input logic [LOAD_PIPES-1:0]     miss_valid_q,
  input logic [TAG_BITS-1:0]       miss_tag_q [LOAD_PIPES],
  input logic                      history_open,
  input logic [LOAD_PIPES-1:0]     history_valid_q [4],
  input logic [TAG_BITS-1:0]       history_tag_q [4][LOAD_PIPES],
  input logic [MISS_SLOT_BITS-1:0] history_slot_q [4][LOAD_PIPES],
  input logic [LOAD_PIPES-1:0]     history_live_q [1:3],
  input logic [LOAD_PIPES-1:0]     history_live [4],
  input logic [1:STAGES]           age_open,
  input logic                      left_open,
  input logic [SLOTS-1:0]          mark_q [1:LINK_DISTANCE],
  input logic [MISS_SLOTS-1:0]     mask_q [1:LINK_DISTANCE][SLOTS],
  input logic [SLOTS-1:0]          mark_next [LINK_DISTANCE],
  input logic [MISS_SLOTS-1:0]     mask_next [LINK_DISTANCE][SLOTS],
  input logic [SHADOW_OPS-SLOTS-1:0] lane_valid,
  input logic [SHADOW_OPS-SLOTS-1:0] lane_valid_q,
  input logic [TAG_BITS-1:0]       lane_tag [SHADOW_OPS],
  input logic [TAG_BITS-1:0]       lane_tag_q [SHADOW_OPS],
  input logic                      ancestor_open,
  input logic [SLOTS-1:0]          ancestor [STAGES][SLOTS][1:STAGES-1]
);

  // the first cycle is a reset, from any state
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

  // Wherever a gate would be closed, each register behind it must load the value that it already holds, so that
  // closing the gate changes no register and no output. The marker runs here with every gate open.
  always_comb begin
    if (started && !reset) begin
      for (int a = 1; a <= STAGES; a++) begin
        if (!age_open[a]) begin
          assert (mark_next[a-1] == mark_q[a]);
          for (int t = 0; t < SLOTS; t++) begin
            assert (mask_next[a-1][t] == mask_q[a][t]);
            assert (lane_tag[(a-1)*SLOTS + t] == lane_tag_q[(a-1)*SLOTS + t]);
          end
          if (a > 1) begin
            assert (lane_valid[(a-2)*SLOTS +: SLOTS] == lane_valid_q[(a-2)*SLOTS +: SLOTS]);
          end
        end
      end

      if (!left_open) begin
        for (int a = STAGES + 1; a <= LINK_DISTANCE; a++) begin
          assert (mark_next[a-1] == mark_q[a]);
          for (int t = 0; t < SLOTS; t++) begin
            assert (mask_next[a-1][t] == mask_q[a][t]);
          end
        end
      end

      if (!history_open) begin
        assert (miss_valid_q == history_valid_q[0]);
        for (int i = 0; i < LOAD_PIPES; i++) begin
          assert ((miss_valid_q[i] ? miss_tag_q[i] : '0) == history_tag_q[0][i]);
        end
        for (int h = 1; h < 4; h++) begin
          assert (history_valid_q[h-1] == history_valid_q[h]);
          for (int i = 0; i < LOAD_PIPES; i++) begin
            assert ((history_live[h-1][i] & ~fill_clear[history_slot_q[h-1][i]]) == history_live_q[h][i]);
            assert (history_tag_q[h-1][i] == history_tag_q[h][i]);
          end
        end
      end

      // a closed ancestor gate holds zeros and would load zeros
      if (!ancestor_open) begin
        for (int a = 0; a < STAGES - 2; a++) begin
          for (int t = 0; t < SLOTS; t++) begin
            for (int r = 1; r < STAGES - 1 - a; r++) begin
              assert (ancestor[a][t][r] == '0);
            end
          end
        end
      end
    end
  end

  // a mask or a cancel lane is held only for a marked op, and a history tag only for a valid entry, which makes the
  // claim above inductive
  always_comb begin
    if (started) begin
      for (int a = 1; a <= LINK_DISTANCE; a++) begin
        for (int t = 0; t < SLOTS; t++) begin
          assert (mask_q[a][t] == '0 || mark_q[a][t]);
        end
      end
      for (int a = 0; a < STAGES; a++) begin
        for (int t = 0; t < SLOTS; t++) begin
          assert (lane_tag_q[a*SLOTS + t] == '0 || mark_q[a+1][t]);
          if (a > 0) begin
            assert (!lane_valid_q[(a-1)*SLOTS + t] || mark_q[a+1][t]);
          end
        end
      end
      for (int h = 0; h < 4; h++) begin
        for (int i = 0; i < LOAD_PIPES; i++) begin
          assert (history_tag_q[h][i] == '0 || history_valid_q[h][i]);
          if (h > 0) begin
            assert (!history_live_q[h][i] || history_valid_q[h][i]);
          end
        end
      end
    end
  end

endmodule

bind rpq_marker rpq_marker_gates u_gates (.*);
