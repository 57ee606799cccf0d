module rpq_queue
  import rpq_pkg::*;
#(
  parameter int QUEUE_DEPTH = 128,
  localparam int ROW_BITS = $clog2(QUEUE_DEPTH),
  localparam int BANK_ROWS = QUEUE_DEPTH / BANKS,
  localparam int BANK_BITS = $clog2(BANK_ROWS),
  localparam int FREE_BITS = $clog2(QUEUE_DEPTH + 1),
  localparam int DISTANCE_BITS = $clog2(LINK_DISTANCE + 1)
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  // row leaving the shadow
  input  logic                           exit_valid,
  input  logic                           exit_replay,
  input  logic                           exit_even_valid,
  input  logic [ROW_BITS-1:0]            exit_even_row,
  input  logic                           exit_odd_valid,
  input  logic [ROW_BITS-1:0]            exit_odd_row,
  input  logic [SLOTS*2-1:0]             exit_source,
  input  logic [SLOTS-1:0]               exit_marks,
  input  logic [SLOTS*RECORD_BITS-1:0]   exit_op,
  input  logic [MISS_SLOTS-1:0]          exit_mask,
  input  logic [MISS_SLOTS-1:0]          exit_even_mask,
  input  logic [MISS_SLOTS-1:0]          exit_odd_mask,
  input  logic [LINK_DISTANCE-1:0]       exit_even_links,
  input  logic [LINK_DISTANCE-1:0]       exit_odd_links,

  // registered fill and misses of replayed loads
  input  logic                           fill_valid,
  input  logic [MISS_SLOT_BITS-1:0]      fill_slot,
  input  logic                           replayed_miss_valid,
  input  logic [MISS_SLOTS-1:0]          replayed_miss_slots,

  // pickers
  output logic [BANK_ROWS-1:0]           eligible_even,
  output logic [BANK_ROWS-1:0]           eligible_odd,
  output logic [BANK_ROWS-1:0]           after_head_even,
  output logic [BANK_ROWS-1:0]           after_head_odd,
  input  logic                           pick_even_valid,
  input  logic [BANK_ROWS-1:0]           pick_even_onehot,
  input  logic [BANK_BITS-1:0]           pick_even_index,
  input  logic                           pick_odd_valid,
  input  logic [BANK_ROWS-1:0]           pick_odd_onehot,
  input  logic [BANK_BITS-1:0]           pick_odd_index,

  // picked rows to the read fifos
  output logic [ROW_BITS-1:0]            pick_even_row,
  output logic [DISTANCE_BITS-1:0]       pick_even_stamp,
  output logic [SLOTS-1:0]               pick_even_marks,
  output logic [LINK_DISTANCE-1:0]       pick_even_links,
  output logic                           pick_even_far,
  output logic [ROW_BITS-1:0]            pick_odd_row,
  output logic [DISTANCE_BITS-1:0]       pick_odd_stamp,
  output logic [SLOTS-1:0]               pick_odd_marks,
  output logic [LINK_DISTANCE-1:0]       pick_odd_links,
  output logic                           pick_odd_far,
  output logic [SLOTS*RECORD_BITS-1:0]   read_even_data,
  output logic [SLOTS*RECORD_BITS-1:0]   read_odd_data,

  // arbiter and status
  output logic                           next_eligible_even,
  output logic                           next_eligible_odd,
  output logic [ROW_BITS-1:0]            head,
  output logic                           space_low,
  output logic [FREE_BITS-1:0]           free_rows,

  // replayed rows marked again, rewritten in place this cycle
  output logic                           rewrite_even_valid,
  output logic [ROW_BITS-1:0]            rewrite_even_row,
  output logic                           rewrite_odd_valid,
  output logic [ROW_BITS-1:0]            rewrite_odd_row
);

  localparam int GROUP_ROWS = 8;
  localparam int GROUPS = (BANK_ROWS + GROUP_ROWS - 1) / GROUP_ROWS;
  localparam int LEVELS = $clog2(QUEUE_DEPTH);

  // nine rows can still arrive behind a registered stall, and nine more rows behind the head
  // stay free, so a row that a link may name is never reused while the link stands
  localparam int SPACE_RESERVE = 2 * LINK_DISTANCE;

  // rows that change with picks, fills and exits
  typedef struct packed {
    logic                  valid;
    logic                  picked;
    logic [SLOTS-1:0]      marks;
    logic [MISS_SLOTS-1:0] mask;
  } row_state_t;

  // rows that are written once, when they enter the queue
  typedef struct packed {
    logic [DISTANCE_BITS-1:0] stamp;
    logic [LINK_DISTANCE-1:0] links;
    logic                     far_link;
  } row_origin_t;

  row_state_t                  state [QUEUE_DEPTH];
  row_state_t                  state_next [QUEUE_DEPTH];
  row_origin_t                 origin [QUEUE_DEPTH];
  row_origin_t                 origin_next;

  logic [QUEUE_DEPTH-1:0]      valid;
  logic [QUEUE_DEPTH-1:0]      waiting_next;
  logic [QUEUE_DEPTH-1:0]      settled_next;
  logic [QUEUE_DEPTH-1:0]      pick_onehot;
  logic [QUEUE_DEPTH-1:0]      written;
  logic [QUEUE_DEPTH-1:0]      returned;
  logic [QUEUE_DEPTH-1:0]      touched;
  logic [QUEUE_DEPTH-1:0]      eligible;
  logic [QUEUE_DEPTH-1:0]      eligible_next;

  logic [ROW_BITS-1:0]         tail;
  logic [ROW_BITS-1:0]         tail_next;
  logic [QUEUE_DEPTH-1:0]      tail_onehot;
  logic [ROW_BITS-1:0]         head_next;
  logic [QUEUE_DEPTH-1:0]      after_head;
  logic [QUEUE_DEPTH-1:0]      after_head_next;
  logic [QUEUE_DEPTH-1:0]      head_onehot_next;
  logic [QUEUE_DEPTH-1:0]      head_onehot;
  logic [ROW_BITS:0]           count;

  logic [DISTANCE_BITS-1:0]    cycle;
  logic [LINK_DISTANCE-1:0]    new_history;
  logic [LINK_DISTANCE-1:0]    even_rewrite_history;
  logic [LINK_DISTANCE-1:0]    odd_rewrite_history;
  logic [LINK_DISTANCE-1:0]    exit_links;

  logic                        new_row;
  logic [LINK_DISTANCE-1:0]    new_links;
  logic                        new_far;
  logic [SLOTS-1:0]            even_marks;
  logic [SLOTS-1:0]            odd_marks;
  logic                        even_return;
  logic                        odd_return;
  logic                        even_keep;
  logic                        odd_keep;
  logic [SLOTS-1:0]            load_marks [BANKS];
  logic [MISS_SLOTS-1:0]       load_mask [BANKS];
  logic [MISS_SLOTS-1:0]       fill_bits;
  logic [MISS_SLOTS-1:0]       miss_bits;
  logic                        missed;

  // exit decode
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      even_marks[slot] = exit_marks[slot] & (exit_source[slot*2 +: 2] == 2'd1);
      odd_marks[slot] = exit_marks[slot] & (exit_source[slot*2 +: 2] == 2'd2);
    end
  end

  assign new_row = exit_valid & ~exit_replay & (|exit_marks);
  assign even_return = exit_valid & exit_replay & exit_even_valid;
  assign odd_return = exit_valid & exit_replay & exit_odd_valid;
  assign even_keep = even_return & (|even_marks);
  assign odd_keep = odd_return & (|odd_marks);

  assign rewrite_even_valid = even_keep;
  assign rewrite_even_row = exit_even_row;
  assign rewrite_odd_valid = odd_keep;
  assign rewrite_odd_row = exit_odd_row;

  assign fill_bits = fill_valid ? MISS_SLOTS'(1) << fill_slot : '0;
  assign miss_bits = replayed_miss_valid ? replayed_miss_slots : '0;
  assign missed = |miss_bits;

  // one exit a cycle, so a bank loads either the new row or its returned row
  assign load_marks[0] = exit_replay ? even_marks : exit_marks;
  assign load_marks[1] = exit_replay ? odd_marks : exit_marks;
  assign load_mask[0] = exit_replay ? exit_even_mask : exit_mask;
  assign load_mask[1] = exit_replay ? exit_odd_mask : exit_mask;

  // links by exe distance become links by row offset, with the offsets counted a cycle ahead
  logic [DISTANCE_BITS-1:0] link_offset [LINK_DISTANCE];
  logic [DISTANCE_BITS-1:0] link_offset_next [LINK_DISTANCE];

  always_comb begin
    logic [DISTANCE_BITS-1:0] offset;
    logic [LINK_DISTANCE-1:0] history;
    history = {new_history[LINK_DISTANCE-2:0], new_row};
    offset = '0;
    for (int distance = 0; distance < LINK_DISTANCE; distance++) begin
      offset = offset + DISTANCE_BITS'(history[distance]);
      link_offset_next[distance] = offset;
    end
  end

  // a link is far only where the group of its own bank row was rewritten, not the other
  // group that shared the replay cycle
  assign exit_links = exit_even_links | exit_odd_links;

  always_comb begin
    new_links = '0;
    new_far = 1'b0;
    for (int distance = 0; distance < LINK_DISTANCE; distance++) begin
      for (int offset = 1; offset <= LINK_DISTANCE; offset++) begin
        if (exit_links[distance] && new_history[distance] && link_offset[distance] == DISTANCE_BITS'(offset)) begin
          new_links[offset-1] = 1'b1;
        end
      end
      if (exit_even_links[distance] && even_rewrite_history[distance]) begin
        new_far = 1'b1;
      end
      if (exit_odd_links[distance] && odd_rewrite_history[distance]) begin
        new_far = 1'b1;
      end
    end
  end

  // shared by every row, so the reset costs no gate per row
  assign origin_next = reset ? '0 : '{cycle, new_links, new_far};

  // picks by row number
  always_comb begin
    for (int index = 0; index < BANK_ROWS; index++) begin
      pick_onehot[index*2] = pick_even_onehot[index];
      pick_onehot[index*2+1] = pick_odd_onehot[index];
    end
  end

  // row state update
  always_comb begin
    for (int row = 0; row < QUEUE_DEPTH; row++) begin
      logic                  load;
      logic                  free;
      logic [MISS_SLOTS-1:0] settled;

      written[row] = new_row & tail_onehot[row];
      if (row % 2 == 0) begin
        returned[row] = even_return & (exit_even_row == ROW_BITS'(row));
        load = written[row] | (returned[row] & even_keep);
        free = returned[row] & ~even_keep;
      end else begin
        returned[row] = odd_return & (exit_odd_row == ROW_BITS'(row));
        load = written[row] | (returned[row] & odd_keep);
        free = returned[row] & ~odd_keep;
      end

      // a replayed row that is marked again is rewritten in place
      settled = load ? load_mask[row % 2] : state[row].mask & ~fill_bits;
      state_next[row].valid = load | (state[row].valid & ~free);
      state_next[row].picked = state[row].picked & ~load & ~free;
      state_next[row].marks = load ? load_marks[row % 2] : state[row].marks;
      state_next[row].mask = settled | miss_bits;

      valid[row] = state[row].valid;
      waiting_next[row] = state_next[row].valid & ~state_next[row].picked;
      settled_next[row] = settled == '0;

      state_next[row].picked = state_next[row].picked | pick_onehot[row];

      // a miss adds to every row, which matters only for the rows that wait
      touched[row] = load | free | pick_onehot[row];
      touched[row] = touched[row] | (|(state[row].mask & fill_bits));
      touched[row] = touched[row] | (state[row].valid & ~state[row].picked & missed);
    end
  end

  // tail
  always_comb begin
    for (int row = 0; row < QUEUE_DEPTH; row++) begin
      tail_onehot[row] = tail == ROW_BITS'(row);
    end
  end

  assign tail_next = !new_row ? tail : (tail == ROW_BITS'(QUEUE_DEPTH - 1)) ? '0 : tail + 1'b1;

  // head: first valid row from the old head, or the tail when none is left
  // it follows the rows a cycle late, which only holds back the space count and far rows
  always_comb begin
    logic [QUEUE_DEPTH-1:0] search;
    logic [QUEUE_DEPTH-1:0] upper;
    logic [QUEUE_DEPTH-1:0] upper_prefix;
    logic [QUEUE_DEPTH-1:0] lower_prefix;

    search = valid | tail_onehot;
    upper = search & after_head;
    upper_prefix = upper;
    lower_prefix = search;
    for (int level = 0; level < LEVELS; level++) begin
      for (int row = 0; row < QUEUE_DEPTH; row++) begin
        if (((row >> level) & 1) == 1) begin
          upper_prefix[row] = upper_prefix[row] | upper_prefix[((row >> level) << level) - 1];
          lower_prefix[row] = lower_prefix[row] | lower_prefix[((row >> level) << level) - 1];
        end
      end
    end

    if (upper_prefix[QUEUE_DEPTH-1]) begin
      head_onehot_next = upper & ~(upper_prefix << 1);
      after_head_next = upper_prefix;
    end else begin
      head_onehot_next = search & ~(lower_prefix << 1);
      after_head_next = lower_prefix;
    end

    head_next = '0;
    for (int row = 0; row < QUEUE_DEPTH; row++) begin
      if (head_onehot_next[row]) begin
        head_next = head_next | ROW_BITS'(row);
      end
    end
  end

  assign head_onehot = after_head & ~{after_head[QUEUE_DEPTH-2:0], 1'b0};

  // eligibility for the next cycle, including this cycle's picks
  always_comb begin
    for (int row = 0; row < QUEUE_DEPTH; row++) begin
      logic blocked;
      blocked = 1'b0;
      for (int distance = 1; distance <= LINK_DISTANCE; distance++) begin
        logic [ROW_BITS-1:0] producer;
        producer = ROW_BITS'((row - distance + QUEUE_DEPTH) % QUEUE_DEPTH);
        blocked = blocked | (origin[row].links[distance-1] & waiting_next[producer] & ~pick_onehot[producer]);
      end

      // a row written this cycle waits one cycle, until its origin holds its own links
      eligible_next[row] = waiting_next[row] & ~written[row] & ~pick_onehot[row] & settled_next[row] & ~blocked;

      // a far row waits until it is the head
      eligible_next[row] = eligible_next[row] & (~origin[row].far_link | head_onehot[row]);
    end
  end

  // a replayed miss reaches every waiting row, so it holds them all for a cycle
  always_comb begin
    logic even_any;
    logic odd_any;
    even_any = 1'b0;
    odd_any = 1'b0;
    for (int index = 0; index < BANK_ROWS; index++) begin
      even_any = even_any | eligible_next[index*2];
      odd_any = odd_any | eligible_next[index*2+1];
      eligible_even[index] = eligible[index*2];
      eligible_odd[index] = eligible[index*2+1];
      after_head_even[index] = after_head[index*2];
      after_head_odd[index] = after_head[index*2+1];
    end
    next_eligible_even = even_any & ~missed;
    next_eligible_odd = odd_any & ~missed;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      eligible <= '0;
      head <= '0;
      after_head <= '1;
      tail <= '0;
      cycle <= '0;
      new_history <= '0;
      even_rewrite_history <= '0;
      odd_rewrite_history <= '0;
      for (int distance = 0; distance < LINK_DISTANCE; distance++) begin
        link_offset[distance] <= '0;
      end
    end else begin
      eligible <= missed ? '0 : eligible_next;
      head <= head_next;
      after_head <= after_head_next;
      tail <= tail_next;
      cycle <= cycle + 1'b1;
      new_history <= {new_history[LINK_DISTANCE-2:0], new_row};
      even_rewrite_history <= {even_rewrite_history[LINK_DISTANCE-2:0], even_keep};
      odd_rewrite_history <= {odd_rewrite_history[LINK_DISTANCE-2:0], odd_keep};
      for (int distance = 0; distance < LINK_DISTANCE; distance++) begin
        link_offset[distance] <= link_offset_next[distance];
      end
    end
  end

  // space
  assign count = (tail >= head) ? {1'b0, tail} - {1'b0, head}
                                : {1'b0, tail} + (ROW_BITS+1)'(QUEUE_DEPTH) - {1'b0, head};
  assign space_low = count >= (ROW_BITS+1)'(QUEUE_DEPTH - SPACE_RESERVE);
  assign free_rows = FREE_BITS'(QUEUE_DEPTH) - FREE_BITS'(count);

  // row state in gated groups of eight rows per bank
  logic group_clock [BANKS][GROUPS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar row_group = 0; row_group < GROUPS; row_group++) begin : g_group
      logic enable;

      always_comb begin
        enable = 1'b0;
        for (int member = 0; member < GROUP_ROWS; member++) begin
          if (row_group * GROUP_ROWS + member < BANK_ROWS) begin
            enable = enable | touched[(row_group * GROUP_ROWS + member) * BANKS + bank];
          end
        end
      end

      rpq_clock_gate u_gate (
        .clk       (clk),
        .enable    (enable),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (group_clock[bank][row_group])
      );
    end
  end

  for (genvar row = 0; row < QUEUE_DEPTH; row++) begin : g_row
    logic        state_clock;
    logic        origin_clock;
    row_state_t  row_state;
    row_origin_t row_origin;

    assign state_clock = group_clock[row % BANKS][(row / BANKS) / GROUP_ROWS];

    always_ff @(posedge state_clock) begin
      if (reset) begin
        row_state <= '0;
      end else begin
        row_state <= state_next[row];
      end
    end

    // the origin loads only when the row is written at the tail
    rpq_clock_gate u_origin_gate (
      .clk       (clk),
      .enable    (written[row]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (origin_clock)
    );

    always_ff @(posedge origin_clock) begin
      row_origin <= origin_next;
    end

    assign state[row] = row_state;
    assign origin[row] = row_origin;
  end

  // picked row state
  always_comb begin
    pick_even_stamp = '0;
    pick_even_marks = '0;
    pick_even_links = '0;
    pick_even_far = 1'b0;
    pick_odd_stamp = '0;
    pick_odd_marks = '0;
    pick_odd_links = '0;
    pick_odd_far = 1'b0;
    for (int index = 0; index < BANK_ROWS; index++) begin
      if (pick_even_onehot[index]) begin
        pick_even_stamp = pick_even_stamp | origin[index*2].stamp;
        pick_even_marks = pick_even_marks | state[index*2].marks;
        pick_even_links = pick_even_links | origin[index*2].links;
        pick_even_far = pick_even_far | origin[index*2].far_link;
      end
      if (pick_odd_onehot[index]) begin
        pick_odd_stamp = pick_odd_stamp | origin[index*2+1].stamp;
        pick_odd_marks = pick_odd_marks | state[index*2+1].marks;
        pick_odd_links = pick_odd_links | origin[index*2+1].links;
        pick_odd_far = pick_odd_far | origin[index*2+1].far_link;
      end
    end
  end

  assign pick_even_row = {pick_even_index, 1'b0};
  assign pick_odd_row = {pick_odd_index, 1'b1};

  // records, one sram per bank and slot
  logic                      even_write;
  logic                      odd_write;
  logic [SRAM_ADDR_BITS-1:0] write_address;
  logic [SRAM_ADDR_BITS-1:0] even_read_address;
  logic [SRAM_ADDR_BITS-1:0] odd_read_address;

  assign even_write = new_row & ~tail[0];
  assign odd_write = new_row & tail[0];
  assign write_address = SRAM_ADDR_BITS'(tail[ROW_BITS-1:1]);
  assign even_read_address = SRAM_ADDR_BITS'(pick_even_index);
  assign odd_read_address = SRAM_ADDR_BITS'(pick_odd_index);

  rpq_sram u_sram_even_0 (
    .clk           (clk),
    .read_enable   (pick_even_valid),
    .read_address  (even_read_address),
    .read_data     (read_even_data[0*RECORD_BITS +: RECORD_BITS]),
    .write_enable  (even_write),
    .write_address (write_address),
    .write_data    (exit_op[0*RECORD_BITS +: RECORD_BITS])
  );

  rpq_sram u_sram_even_1 (
    .clk           (clk),
    .read_enable   (pick_even_valid),
    .read_address  (even_read_address),
    .read_data     (read_even_data[1*RECORD_BITS +: RECORD_BITS]),
    .write_enable  (even_write),
    .write_address (write_address),
    .write_data    (exit_op[1*RECORD_BITS +: RECORD_BITS])
  );

  rpq_sram u_sram_even_2 (
    .clk           (clk),
    .read_enable   (pick_even_valid),
    .read_address  (even_read_address),
    .read_data     (read_even_data[2*RECORD_BITS +: RECORD_BITS]),
    .write_enable  (even_write),
    .write_address (write_address),
    .write_data    (exit_op[2*RECORD_BITS +: RECORD_BITS])
  );

  rpq_sram u_sram_even_3 (
    .clk           (clk),
    .read_enable   (pick_even_valid),
    .read_address  (even_read_address),
    .read_data     (read_even_data[3*RECORD_BITS +: RECORD_BITS]),
    .write_enable  (even_write),
    .write_address (write_address),
    .write_data    (exit_op[3*RECORD_BITS +: RECORD_BITS])
  );

  rpq_sram u_sram_even_4 (
    .clk           (clk),
    .read_enable   (pick_even_valid),
    .read_address  (even_read_address),
    .read_data     (read_even_data[4*RECORD_BITS +: RECORD_BITS]),
    .write_enable  (even_write),
    .write_address (write_address),
    .write_data    (exit_op[4*RECORD_BITS +: RECORD_BITS])
  );

  rpq_sram u_sram_even_5 (
    .clk           (clk),
    .read_enable   (pick_even_valid),
    .read_address  (even_read_address),
    .read_data     (read_even_data[5*RECORD_BITS +: RECORD_BITS]),
    .write_enable  (even_write),
    .write_address (write_address),
    .write_data    (exit_op[5*RECORD_BITS +: RECORD_BITS])
  );

  rpq_sram u_sram_odd_0 (
    .clk           (clk),
    .read_enable   (pick_odd_valid),
    .read_address  (odd_read_address),
    .read_data     (read_odd_data[0*RECORD_BITS +: RECORD_BITS]),
    .write_enable  (odd_write),
    .write_address (write_address),
    .write_data    (exit_op[0*RECORD_BITS +: RECORD_BITS])
  );

  rpq_sram u_sram_odd_1 (
    .clk           (clk),
    .read_enable   (pick_odd_valid),
    .read_address  (odd_read_address),
    .read_data     (read_odd_data[1*RECORD_BITS +: RECORD_BITS]),
    .write_enable  (odd_write),
    .write_address (write_address),
    .write_data    (exit_op[1*RECORD_BITS +: RECORD_BITS])
  );

  rpq_sram u_sram_odd_2 (
    .clk           (clk),
    .read_enable   (pick_odd_valid),
    .read_address  (odd_read_address),
    .read_data     (read_odd_data[2*RECORD_BITS +: RECORD_BITS]),
    .write_enable  (odd_write),
    .write_address (write_address),
    .write_data    (exit_op[2*RECORD_BITS +: RECORD_BITS])
  );

  rpq_sram u_sram_odd_3 (
    .clk           (clk),
    .read_enable   (pick_odd_valid),
    .read_address  (odd_read_address),
    .read_data     (read_odd_data[3*RECORD_BITS +: RECORD_BITS]),
    .write_enable  (odd_write),
    .write_address (write_address),
    .write_data    (exit_op[3*RECORD_BITS +: RECORD_BITS])
  );

  rpq_sram u_sram_odd_4 (
    .clk           (clk),
    .read_enable   (pick_odd_valid),
    .read_address  (odd_read_address),
    .read_data     (read_odd_data[4*RECORD_BITS +: RECORD_BITS]),
    .write_enable  (odd_write),
    .write_address (write_address),
    .write_data    (exit_op[4*RECORD_BITS +: RECORD_BITS])
  );

  rpq_sram u_sram_odd_5 (
    .clk           (clk),
    .read_enable   (pick_odd_valid),
    .read_address  (odd_read_address),
    .read_data     (read_odd_data[5*RECORD_BITS +: RECORD_BITS]),
    .write_enable  (odd_write),
    .write_address (write_address),
    .write_data    (exit_op[5*RECORD_BITS +: RECORD_BITS])
  );

endmodule
