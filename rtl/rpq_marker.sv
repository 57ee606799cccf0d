module rpq_marker
  import rpq_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,

  // load results
  input  logic [LOAD_PIPES-1:0]                   ld_valid,
  input  logic [LOAD_PIPES-1:0]                   ld_miss,
  input  logic [LOAD_PIPES*TAG_BITS-1:0]          ld_tag,
  input  logic [LOAD_PIPES*MISS_SLOT_BITS-1:0]    ld_slot,

  // fills
  input  logic                                    fill_valid,
  input  logic [MISS_SLOT_BITS-1:0]               fill_slot,

  // entering operations
  input  logic [SLOTS*MISS_SLOTS-1:0]             enter_poison,
  input  logic [SLOTS-1:0]                        enter_requeue,

  // shadow tags from capture
  input  logic [SHADOW_OPS-1:0]                   stage_valid,
  input  logic [STAGES-1:0]                       stage_replay,
  input  logic [SHADOW_OPS*TAG_BITS-1:0]          stage_source_a,
  input  logic [SHADOW_OPS*TAG_BITS-1:0]          stage_source_b,
  input  logic [SHADOW_OPS*TAG_BITS-1:0]          stage_destination,
  input  logic [SHADOW_OPS-1:0]                   stage_odd,
  input  logic [LEFT_TAG_ROWS*SLOTS-1:0]          left_valid,
  input  logic [LEFT_ROWS-1:0]                    left_replay,
  input  logic [LEFT_TAG_ROWS*SLOTS*TAG_BITS-1:0] left_destination,
  input  logic [LEFT_TAG_ROWS*SLOTS-1:0]          left_odd,
  input  logic [SLOTS*2-1:0]                      exit_source,

  // scheduler
  output logic [CANCEL_LANES-1:0]                 sched_cancel_valid,
  output logic [CANCEL_LANES*TAG_BITS-1:0]        sched_cancel_tag,

  // row leaving the shadow
  output logic [SLOTS-1:0]                        exit_marks,
  output logic [MISS_SLOTS-1:0]                   exit_mask,
  output logic [MISS_SLOTS-1:0]                   exit_even_mask,
  output logic [MISS_SLOTS-1:0]                   exit_odd_mask,
  output logic [LINK_DISTANCE-1:0]                exit_even_links,
  output logic [LINK_DISTANCE-1:0]                exit_odd_links,

  // events
  output logic                                    fill_valid_q,
  output logic [MISS_SLOT_BITS-1:0]               fill_slot_q,
  output logic [MISS_SLOTS-1:0]                   outstanding,
  output logic                                    replayed_miss_valid,
  output logic [MISS_SLOTS-1:0]                   replayed_miss_slots
);

  // age 0 is stage 1, ages 1 to 4 stages 2 to 5, ages 5 to 9 left rows 1 to 5
  localparam int AGES = LINK_DISTANCE + 1;
  localparam int ANCESTOR_FLOPS = SLOTS * SLOTS * (STAGES - 1) * (STAGES - 2) / 2;
  localparam logic [1:0] FROM_EVEN = 2'd1;
  localparam logic [1:0] FROM_ODD = 2'd2;

  // an op checks the misses registered in the four cycles before its stage 1 cycle,
  // which are the cycle it entered and the three before
  localparam int HISTORY_CYCLES = 4;

  // first bit of the producer slots at one distance in the held ancestor sets
  function automatic int ancestor_index(int age, int slot, int distance);
    int group;
    group = 0;
    for (int a = 1; a < age; a++) begin
      group = group + SLOTS * (STAGES - 1 - a);
    end
    group = group + slot * (STAGES - 1 - age) + distance - 1;
    return group * SLOTS;
  endfunction

  // registered load results and fill
  logic [LOAD_PIPES-1:0]     miss_valid_q;
  logic [TAG_BITS-1:0]       miss_tag_q [LOAD_PIPES];
  logic [MISS_SLOT_BITS-1:0] miss_slot_q [LOAD_PIPES];

  always_ff @(posedge clk) begin
    if (reset) begin
      miss_valid_q <= '0;
      for (int i = 0; i < LOAD_PIPES; i++) begin
        miss_tag_q[i] <= '0;
        miss_slot_q[i] <= '0;
      end
      fill_valid_q <= 1'b0;
      fill_slot_q <= '0;
    end else begin
      for (int i = 0; i < LOAD_PIPES; i++) begin
        miss_valid_q[i] <= ld_valid[i] & ld_miss[i] & (|ld_tag[i*TAG_BITS +: TAG_BITS]);
        miss_tag_q[i] <= ld_tag[i*TAG_BITS +: TAG_BITS];
        miss_slot_q[i] <= ld_slot[i*MISS_SLOT_BITS +: MISS_SLOT_BITS];
      end
      fill_valid_q <= fill_valid;
      fill_slot_q <= fill_slot;
    end
  end

  // outstanding slots
  logic [MISS_SLOTS-1:0] miss_onehot [LOAD_PIPES];
  logic [MISS_SLOTS-1:0] miss_slots_now;
  logic [MISS_SLOTS-1:0] fill_clear;
  logic [MISS_SLOTS-1:0] outstanding_q;

  always_comb begin
    miss_slots_now = '0;
    for (int i = 0; i < LOAD_PIPES; i++) begin
      miss_onehot[i] = MISS_SLOTS'(1) << miss_slot_q[i];
      if (miss_valid_q[i]) begin
        miss_slots_now = miss_slots_now | miss_onehot[i];
      end
    end
    fill_clear = '0;
    if (fill_valid_q) begin
      fill_clear = MISS_SLOTS'(1) << fill_slot_q;
    end
    outstanding = (outstanding_q & ~fill_clear) | miss_slots_now;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding_q <= '0;
    end else begin
      outstanding_q <= outstanding;
    end
  end

  // miss history, the newest entry is also the load lanes of the cancel register
  logic [LOAD_PIPES-1:0]     history_valid_q [HISTORY_CYCLES];
  logic [TAG_BITS-1:0]       history_tag_q [HISTORY_CYCLES][LOAD_PIPES];
  logic [MISS_SLOT_BITS-1:0] history_slot_q [HISTORY_CYCLES][LOAD_PIPES];
  logic [LOAD_PIPES-1:0]     history_live_q [1:HISTORY_CYCLES-1];
  logic [LOAD_PIPES-1:0]     history_live [HISTORY_CYCLES];

  // an entry stops adding its slot to masks once that slot has filled, even if a
  // later miss has taken the slot again
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int h = 0; h < HISTORY_CYCLES; h++) begin
        history_valid_q[h] <= '0;
        for (int i = 0; i < LOAD_PIPES; i++) begin
          history_tag_q[h][i] <= '0;
          history_slot_q[h][i] <= '0;
        end
      end
      for (int h = 1; h < HISTORY_CYCLES; h++) begin
        history_live_q[h] <= '0;
      end
    end else begin
      history_valid_q[0] <= miss_valid_q;
      for (int i = 0; i < LOAD_PIPES; i++) begin
        history_tag_q[0][i] <= miss_valid_q[i] ? miss_tag_q[i] : '0;
        history_slot_q[0][i] <= miss_slot_q[i];
      end
      for (int h = 1; h < HISTORY_CYCLES; h++) begin
        history_valid_q[h] <= history_valid_q[h-1];
        for (int i = 0; i < LOAD_PIPES; i++) begin
          history_live_q[h][i] <= history_live[h-1][i] & ~fill_clear[history_slot_q[h-1][i]];
          history_tag_q[h][i] <= history_tag_q[h-1][i];
          history_slot_q[h][i] <= history_slot_q[h-1][i];
        end
      end
    end
  end

  always_comb begin
    history_live[0] = history_valid_q[0];
    for (int h = 1; h < HISTORY_CYCLES; h++) begin
      history_live[h] = history_live_q[h];
    end
  end

  // tags by age
  logic [SLOTS-1:0]         valid [AGES];
  logic [SLOTS-1:0]         odd [AGES];
  logic [TAG_BITS-1:0]      destination [AGES][SLOTS];
  logic [TAG_BITS-1:0]      source_a [STAGES][SLOTS];
  logic [TAG_BITS-1:0]      source_b [STAGES][SLOTS];
  logic [LINK_DISTANCE-1:0] replay_row;

  always_comb begin
    for (int a = 0; a < STAGES; a++) begin
      valid[a] = stage_valid[a*SLOTS +: SLOTS];
      odd[a] = stage_odd[a*SLOTS +: SLOTS];
      for (int t = 0; t < SLOTS; t++) begin
        destination[a][t] = stage_destination[(a*SLOTS+t)*TAG_BITS +: TAG_BITS];
        source_a[a][t] = stage_source_a[(a*SLOTS+t)*TAG_BITS +: TAG_BITS];
        source_b[a][t] = stage_source_b[(a*SLOTS+t)*TAG_BITS +: TAG_BITS];
      end
    end
    for (int i = 0; i < LEFT_TAG_ROWS; i++) begin
      valid[STAGES+i] = left_valid[i*SLOTS +: SLOTS];
      odd[STAGES+i] = left_odd[i*SLOTS +: SLOTS];
      for (int t = 0; t < SLOTS; t++) begin
        destination[STAGES+i][t] = left_destination[(i*SLOTS+t)*TAG_BITS +: TAG_BITS];
      end
    end
    replay_row = {left_replay, stage_replay};
  end

  // marks, masks and producer distances held per age, the distances split by the bank row of
  // the producer, where new issue counts with the even bank
  logic [SLOTS-1:0]          mark_q [1:LINK_DISTANCE];
  logic [MISS_SLOTS-1:0]     mask_q [1:LINK_DISTANCE][SLOTS];
  logic [LINK_DISTANCE-1:0]  even_distance_q [1:STAGES-1][SLOTS];
  logic [LINK_DISTANCE-1:0]  odd_distance_q [1:STAGES-1][SLOTS];
  logic [ANCESTOR_FLOPS-1:0] ancestor_q;
  logic [MISS_SLOTS-1:0]     poison_q [SLOTS];
  logic [SLOTS-1:0]          requeue_q;
  logic [LINK_DISTANCE-1:0]  even_links_q;
  logic [LINK_DISTANCE-1:0]  odd_links_q;

  // The entry rules are applied while the op sits in stage 1, a cycle after the merge,
  // so that no compare waits on the merge output. Ages 1 to 9 then hold the rows the op
  // met on entry, with the marks and masks they had at the end of its entry cycle.
  logic [SLOTS-1:0] source_live_a;
  logic [SLOTS-1:0] source_live_b;
  logic [SLOTS-1:0] reads_a [SLOTS][1:LINK_DISTANCE];
  logic [SLOTS-1:0] reads_b [SLOTS][1:LINK_DISTANCE];
  logic [SLOTS-1:0] reads [SLOTS][1:LINK_DISTANCE];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      source_live_a[s] = valid[0][s] & (|source_a[0][s]);
      source_live_b[s] = valid[0][s] & (|source_b[0][s]);
      for (int d = 1; d <= LINK_DISTANCE; d++) begin
        for (int t = 0; t < SLOTS; t++) begin
          reads_a[s][d][t] = source_live_a[s] & (source_a[0][s] == destination[d][t]);
          reads_b[s][d][t] = source_live_b[s] & (source_b[0][s] == destination[d][t]);
        end
        reads[s][d] = (reads_a[s][d] | reads_b[s][d]) & valid[d];
      end
    end
  end

  // ancestor sets by distance, bit t of [age][slot][distance] is producer slot t
  logic [SLOTS-1:0]         ancestor [STAGES][SLOTS][1:STAGES-1];
  logic [LINK_DISTANCE-1:0] fresh_even_distance [SLOTS];
  logic [LINK_DISTANCE-1:0] fresh_odd_distance [SLOTS];

  always_comb begin
    for (int a = 1; a < STAGES; a++) begin
      for (int t = 0; t < SLOTS; t++) begin
        for (int r = 1; r < STAGES; r++) begin
          ancestor[a][t][r] = '0;
        end
        for (int r = 1; r < STAGES - a; r++) begin
          ancestor[a][t][r] = ancestor_q[ancestor_index(a, t, r) +: SLOTS];
        end
      end
    end

    // stage 1 sets from direct producers and their own sets
    for (int s = 0; s < SLOTS; s++) begin
      for (int d = 1; d < STAGES; d++) begin
        ancestor[0][s][d] = reads[s][d];
        for (int p = 1; p < d; p++) begin
          for (int t = 0; t < SLOTS; t++) begin
            if (reads[s][p][t]) begin
              ancestor[0][s][d] = ancestor[0][s][d] | ancestor[p][t][d-p];
            end
          end
        end
      end
      for (int d = 1; d <= LINK_DISTANCE; d++) begin
        fresh_even_distance[s][d-1] = |(reads[s][d] & ~odd[d]);
        fresh_odd_distance[s][d-1] = |(reads[s][d] & odd[d]);
      end
    end
  end

  // miss compares and one level over the ancestor sets
  logic [SLOTS-1:0]      direct [LOAD_PIPES][STAGES];
  logic [SLOTS-1:0]      miss_hit [LOAD_PIPES][STAGES];
  logic [SLOTS-1:0]      hit_any [STAGES];
  logic [MISS_SLOTS-1:0] miss_added [STAGES][SLOTS];

  always_comb begin
    for (int i = 0; i < LOAD_PIPES; i++) begin
      for (int a = 0; a < STAGES; a++) begin
        for (int t = 0; t < SLOTS; t++) begin
          direct[i][a][t] = miss_valid_q[i] & valid[a][t] & ((source_a[a][t] == miss_tag_q[i]) | (source_b[a][t] == miss_tag_q[i]));
        end
      end
    end
    for (int i = 0; i < LOAD_PIPES; i++) begin
      for (int a = 0; a < STAGES; a++) begin
        for (int t = 0; t < SLOTS; t++) begin
          miss_hit[i][a][t] = direct[i][a][t];
          for (int r = 1; r < STAGES - a; r++) begin
            miss_hit[i][a][t] = miss_hit[i][a][t] | (|(ancestor[a][t][r] & direct[i][a+r]));
          end
        end
      end
    end
    for (int a = 0; a < STAGES; a++) begin
      hit_any[a] = '0;
      for (int t = 0; t < SLOTS; t++) begin
        miss_added[a][t] = '0;
        for (int i = 0; i < LOAD_PIPES; i++) begin
          hit_any[a][t] = hit_any[a][t] | miss_hit[i][a][t];
          if (miss_hit[i][a][t]) begin
            miss_added[a][t] = miss_added[a][t] | miss_onehot[i];
          end
        end
      end
    end
  end

  // entry marks from marked producers, the miss history, poison and requeue
  logic [SLOTS-1:0]      entry_mark;
  logic [MISS_SLOTS-1:0] entry_mask [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      // a requeued op is marked with no slot of its own: its row waits for its producer row
      entry_mark[s] = (|(poison_q[s] & outstanding_q)) | requeue_q[s];
      entry_mask[s] = poison_q[s];
      for (int d = 1; d <= LINK_DISTANCE; d++) begin
        entry_mark[s] = entry_mark[s] | (|(reads[s][d] & mark_q[d]));
        for (int t = 0; t < SLOTS; t++) begin
          if (reads[s][d][t] & mark_q[d][t]) begin
            entry_mask[s] = entry_mask[s] | mask_q[d][t];
          end
        end
      end
      for (int h = 0; h < HISTORY_CYCLES; h++) begin
        for (int i = 0; i < LOAD_PIPES; i++) begin
          if (history_valid_q[h][i] & ((source_a[0][s] == history_tag_q[h][i]) | (source_b[0][s] == history_tag_q[h][i]))) begin
            entry_mark[s] = 1'b1;
            if (history_live[h][i]) begin
              entry_mask[s] = entry_mask[s] | (MISS_SLOTS'(1) << history_slot_q[h][i]);
            end
          end
        end
      end
    end
  end

  // next marks and masks, index is the age they leave
  logic [SLOTS-1:0]      mark_next [LINK_DISTANCE];
  logic [MISS_SLOTS-1:0] mask_next [LINK_DISTANCE][SLOTS];

  always_comb begin
    mark_next[0] = (entry_mark & valid[0]) | hit_any[0];
    for (int t = 0; t < SLOTS; t++) begin
      mask_next[0][t] = '0;
      if (valid[0][t]) begin
        mask_next[0][t] = entry_mask[t] & outstanding_q & ~fill_clear;
      end
      mask_next[0][t] = mask_next[0][t] | miss_added[0][t];
    end
    for (int a = 1; a < STAGES; a++) begin
      mark_next[a] = mark_q[a] | hit_any[a];
      for (int t = 0; t < SLOTS; t++) begin
        mask_next[a][t] = (mask_q[a][t] & ~fill_clear) | miss_added[a][t];
      end
    end
    for (int a = STAGES; a < LINK_DISTANCE; a++) begin
      mark_next[a] = mark_q[a];
      for (int t = 0; t < SLOTS; t++) begin
        mask_next[a][t] = mask_q[a][t] & ~fill_clear;
      end
    end
  end

  // links of the marked ops as the row leaves stage 5, by the bank row of the op read
  logic [LINK_DISTANCE-1:0] even_links_next;
  logic [LINK_DISTANCE-1:0] odd_links_next;

  always_comb begin
    even_links_next = '0;
    odd_links_next = '0;
    for (int t = 0; t < SLOTS; t++) begin
      if (mark_next[STAGES-1][t]) begin
        even_links_next = even_links_next | even_distance_q[STAGES-1][t];
        odd_links_next = odd_links_next | odd_distance_q[STAGES-1][t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int a = 1; a <= LINK_DISTANCE; a++) begin
        mark_q[a] <= '0;
        for (int t = 0; t < SLOTS; t++) begin
          mask_q[a][t] <= '0;
        end
      end
      for (int a = 1; a < STAGES; a++) begin
        for (int t = 0; t < SLOTS; t++) begin
          even_distance_q[a][t] <= '0;
          odd_distance_q[a][t] <= '0;
        end
      end
      ancestor_q <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        poison_q[s] <= '0;
      end
      requeue_q <= '0;
      even_links_q <= '0;
      odd_links_q <= '0;
    end else begin
      for (int a = 1; a <= LINK_DISTANCE; a++) begin
        mark_q[a] <= mark_next[a-1];
        for (int t = 0; t < SLOTS; t++) begin
          mask_q[a][t] <= mask_next[a-1][t];
        end
      end
      for (int t = 0; t < SLOTS; t++) begin
        even_distance_q[1][t] <= fresh_even_distance[t];
        odd_distance_q[1][t] <= fresh_odd_distance[t];
        for (int a = 2; a < STAGES; a++) begin
          even_distance_q[a][t] <= even_distance_q[a-1][t];
          odd_distance_q[a][t] <= odd_distance_q[a-1][t];
        end
      end
      for (int a = 1; a < STAGES - 1; a++) begin
        for (int t = 0; t < SLOTS; t++) begin
          for (int r = 1; r < STAGES - a; r++) begin
            ancestor_q[ancestor_index(a, t, r) +: SLOTS] <= ancestor[a-1][t][r];
          end
        end
      end
      for (int s = 0; s < SLOTS; s++) begin
        poison_q[s] <= enter_poison[s*MISS_SLOTS +: MISS_SLOTS];
      end
      requeue_q <= enter_requeue;
      even_links_q <= even_links_next;
      odd_links_q <= odd_links_next;
    end
  end

  // cancel lanes of the shadow ops, the stage 1 lanes are valid with the marks at age 1
  logic [SLOTS-1:0]               newly_marked [STAGES];
  logic [SHADOW_OPS-SLOTS-1:0]    lane_valid;
  logic [TAG_BITS-1:0]            lane_tag [SHADOW_OPS];
  logic [SHADOW_OPS-SLOTS-1:0]    lane_valid_q;
  logic [TAG_BITS-1:0]            lane_tag_q [SHADOW_OPS];

  always_comb begin
    newly_marked[0] = mark_next[0];
    for (int a = 1; a < STAGES; a++) begin
      newly_marked[a] = hit_any[a] & ~mark_q[a];
      lane_valid[(a-1)*SLOTS +: SLOTS] = newly_marked[a];
    end
    for (int a = 0; a < STAGES; a++) begin
      for (int t = 0; t < SLOTS; t++) begin
        lane_tag[a*SLOTS + t] = newly_marked[a][t] ? destination[a][t] : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid_q <= '0;
      for (int l = 0; l < SHADOW_OPS; l++) begin
        lane_tag_q[l] <= '0;
      end
    end else begin
      lane_valid_q <= lane_valid;
      for (int l = 0; l < SHADOW_OPS; l++) begin
        lane_tag_q[l] <= lane_tag[l];
      end
    end
  end

  // load lanes first
  always_comb begin
    sched_cancel_valid = {lane_valid_q, mark_q[1], history_valid_q[0]};
    for (int i = 0; i < LOAD_PIPES; i++) begin
      sched_cancel_tag[i*TAG_BITS +: TAG_BITS] = history_tag_q[0][i];
    end
    for (int l = 0; l < SHADOW_OPS; l++) begin
      sched_cancel_tag[(LOAD_PIPES+l)*TAG_BITS +: TAG_BITS] = lane_tag_q[l];
    end
  end

  // replayed loads that miss again
  logic [LOAD_PIPES-1:0] replayed_hit;

  always_comb begin
    replayed_miss_slots = '0;
    for (int i = 0; i < LOAD_PIPES; i++) begin
      replayed_hit[i] = 1'b0;
      for (int a = 0; a < LINK_DISTANCE; a++) begin
        for (int t = 0; t < SLOTS; t++) begin
          if (replay_row[a] & valid[a][t] & (destination[a][t] == miss_tag_q[i])) begin
            replayed_hit[i] = miss_valid_q[i];
          end
        end
      end
      if (replayed_hit[i]) begin
        replayed_miss_slots = replayed_miss_slots | miss_onehot[i];
      end
    end
    replayed_miss_valid = |replayed_hit;
  end

  // row leaving the shadow
  logic [MISS_SLOTS-1:0] exit_op_mask [SLOTS];

  always_comb begin
    exit_mask = '0;
    exit_even_mask = '0;
    exit_odd_mask = '0;
    for (int t = 0; t < SLOTS; t++) begin
      exit_op_mask[t] = mask_q[STAGES][t] & ~fill_clear;
      exit_mask = exit_mask | exit_op_mask[t];
      if (exit_source[t*2 +: 2] == FROM_EVEN) begin
        exit_even_mask = exit_even_mask | exit_op_mask[t];
      end
      if (exit_source[t*2 +: 2] == FROM_ODD) begin
        exit_odd_mask = exit_odd_mask | exit_op_mask[t];
      end
    end
  end

  assign exit_marks = mark_q[STAGES];
  assign exit_even_links = even_links_q;
  assign exit_odd_links = odd_links_q;

endmodule
