module rpq_arbiter
  import rpq_pkg::*;
#(
  parameter int QUEUE_DEPTH = 128,
  localparam int ROW_BITS = $clog2(QUEUE_DEPTH),
  localparam int DISTANCE_BITS = $clog2(LINK_DISTANCE + 1)
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic [LIMIT_BITS-1:0]         limit,

  // new issue from the input register
  input  logic [SLOTS-1:0]              issue_valid,
  input  logic [SLOTS*RECORD_BITS-1:0]  issue_op,

  // picks and their sram reads
  input  logic                          pick_even_valid,
  input  logic [ROW_BITS-1:0]           pick_even_row,
  input  logic [DISTANCE_BITS-1:0]      pick_even_stamp,
  input  logic [SLOTS-1:0]              pick_even_marks,
  input  logic [LINK_DISTANCE-1:0]      pick_even_links,
  input  logic                          pick_even_far,
  input  logic                          pick_odd_valid,
  input  logic [ROW_BITS-1:0]           pick_odd_row,
  input  logic [DISTANCE_BITS-1:0]      pick_odd_stamp,
  input  logic [SLOTS-1:0]              pick_odd_marks,
  input  logic [LINK_DISTANCE-1:0]      pick_odd_links,
  input  logic                          pick_odd_far,
  input  logic [SLOTS*RECORD_BITS-1:0]  read_even_data,
  input  logic [SLOTS*RECORD_BITS-1:0]  read_odd_data,
  output logic                          room_even,
  output logic                          room_odd,

  // queue
  input  logic                          next_eligible_even,
  input  logic                          next_eligible_odd,
  input  logic [ROW_BITS-1:0]           head,
  input  logic                          space_low,

  // replayed rows marked again, rewritten in place this cycle
  input  logic                          rewrite_even_valid,
  input  logic [ROW_BITS-1:0]           rewrite_even_row,
  input  logic                          rewrite_odd_valid,
  input  logic [ROW_BITS-1:0]           rewrite_odd_row,

  // registered fill and misses of replayed loads
  input  logic                          fill_valid,
  input  logic [MISS_SLOT_BITS-1:0]     fill_slot,
  input  logic                          replayed_miss_valid,
  input  logic [MISS_SLOTS-1:0]         replayed_miss_slots,

  // scheduler and issue ports
  output logic                          sched_stall,
  output logic [SLOTS-1:0]              exe_valid,
  output logic [SLOTS-1:0]              exe_replay,
  output logic [SLOTS*RECORD_BITS-1:0]  exe_op,

  // operations entering the shadow
  output logic [SLOTS-1:0]              enter_valid,
  output logic [SLOTS*RECORD_BITS-1:0]  enter_op,
  output logic                          enter_replay,
  output logic                          enter_even_valid,
  output logic [ROW_BITS-1:0]           enter_even_row,
  output logic                          enter_odd_valid,
  output logic [ROW_BITS-1:0]           enter_odd_row,
  output logic [SLOTS*2-1:0]            enter_source,
  output logic [SLOTS*MISS_SLOTS-1:0]   enter_poison,
  output logic [SLOTS-1:0]              enter_requeue,

  // counters
  output logic [COUNTER_BITS-1:0]       replay_count,
  output logic [COUNTER_BITS-1:0]       stall_count,
  output logic                          reset_held
);

  // holds are thermometer codes, so that the largest of several is their or
  localparam int HOLD_BITS = LINK_DISTANCE - 1;
  localparam int RECENT_CYCLES = LINK_DISTANCE - 2;
  localparam int POINTER_BITS = $clog2(FIFO_ROWS);
  localparam int FILL_BITS = $clog2(FIFO_ROWS + 1);
  localparam int SUPPLY_BITS = 4;
  localparam int ANNOUNCE_CYCLES = 3;
  localparam int OPS_BITS = $clog2(SLOTS + 1);

  typedef struct packed {
    logic [ROW_BITS-1:0]      row;
    logic [DISTANCE_BITS-1:0] stamp;
    logic [SLOTS-1:0]         marks;
    logic [LINK_DISTANCE-1:0] links;
    logic                     far_link;
  } row_info_t;

  typedef logic [SLOTS*RECORD_BITS-1:0] row_record_t;

  // a consumer row may link to a producer up to nine rows older
  function automatic logic linked(
    input logic [ROW_BITS-1:0]      consumer_row,
    input logic [LINK_DISTANCE-1:0] consumer_links,
    input logic [ROW_BITS-1:0]      producer
  );
    logic [ROW_BITS:0] offset;
    offset = {1'b0, consumer_row} - {1'b0, producer};
    if (consumer_row < producer) begin
      offset = offset + (ROW_BITS+1)'(QUEUE_DEPTH);
    end
    linked = 1'b0;
    for (int distance = 1; distance <= LINK_DISTANCE; distance++) begin
      if (offset == (ROW_BITS+1)'(distance)) begin
        linked = consumer_links[distance-1];
      end
    end
  endfunction

  // cycles still to wait after the producer left age cycles ago
  function automatic logic [HOLD_BITS-1:0] spacing(
    input logic [DISTANCE_BITS-1:0] consumer_stamp,
    input logic [DISTANCE_BITS-1:0] producer_stamp,
    input int                       age
  );
    logic [DISTANCE_BITS-1:0] distance;
    distance = consumer_stamp - producer_stamp;
    for (int wait_cycles = 0; wait_cycles < HOLD_BITS; wait_cycles++) begin
      spacing[wait_cycles] = int'(distance) > age + 1 + wait_cycles;
    end
  endfunction

  // a picked row whose producer row is rewritten in place goes back to the queue: it is
  // marked as it enters and waits there for the producer's next replay. A far row needs no
  // such rule, since it is picked only as the head and no older row is left to rewrite.
  function automatic logic requeued(input row_info_t info);
    requeued = (rewrite_even_valid & linked(info.row, info.links, rewrite_even_row))
             | (rewrite_odd_valid & linked(info.row, info.links, rewrite_odd_row));
  endfunction

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    advance = (pointer == POINTER_BITS'(FIFO_ROWS - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // inputs by bank
  logic        pick_valid [BANKS];
  row_info_t   pick_info [BANKS];
  row_record_t read_data [BANKS];
  logic        next_eligible [BANKS];

  assign pick_valid[0] = pick_even_valid;
  assign pick_valid[1] = pick_odd_valid;
  assign pick_info[0] = '{pick_even_row, pick_even_stamp, pick_even_marks, pick_even_links, pick_even_far};
  assign pick_info[1] = '{pick_odd_row, pick_odd_stamp, pick_odd_marks, pick_odd_links, pick_odd_far};
  assign read_data[0] = read_even_data;
  assign read_data[1] = read_odd_data;
  assign next_eligible[0] = next_eligible_even;
  assign next_eligible[1] = next_eligible_odd;

  logic [MISS_SLOTS-1:0] fill_bits;
  logic [MISS_SLOTS-1:0] miss_bits;

  assign fill_bits = fill_valid ? MISS_SLOTS'(1) << fill_slot : '0;
  assign miss_bits = replayed_miss_valid ? replayed_miss_slots : '0;

  // sram reads in flight
  logic                  flight_valid [BANKS];
  row_info_t             flight_info [BANKS];
  logic [MISS_SLOTS-1:0] flight_poison [BANKS];
  logic                  flight_requeue [BANKS];

  // read fifos
  row_info_t             fifo_info [BANKS][FIFO_ROWS];
  row_record_t           fifo_record [BANKS][FIFO_ROWS];
  logic [MISS_SLOTS-1:0] fifo_poison [BANKS][FIFO_ROWS];
  logic                  fifo_requeue [BANKS][FIFO_ROWS];
  logic [HOLD_BITS-1:0]  fifo_hold [BANKS][FIFO_ROWS];
  logic [FIFO_ROWS-1:0]  fifo_wait [BANKS][FIFO_ROWS];
  logic [FILL_BITS-1:0]    fifo_count [BANKS];
  logic [POINTER_BITS-1:0] read_pointer [BANKS];
  logic [POINTER_BITS-1:0] write_pointer [BANKS];

  logic [MISS_SLOTS-1:0] fifo_poison_next [BANKS][FIFO_ROWS];
  logic                  fifo_requeue_next [BANKS][FIFO_ROWS];
  logic [HOLD_BITS-1:0]  fifo_hold_next [BANKS][FIFO_ROWS];
  logic [FIFO_ROWS-1:0]  fifo_wait_next [BANKS][FIFO_ROWS];
  logic [FILL_BITS-1:0]  fifo_count_next [BANKS];
  logic                  fifo_write [BANKS][FIFO_ROWS];

  // rows reinserted in the last cycles that can still hold a consumer
  logic                     recent_valid [RECENT_CYCLES][BANKS];
  logic [ROW_BITS-1:0]      recent_row [RECENT_CYCLES][BANKS];
  logic [DISTANCE_BITS-1:0] recent_stamp [RECENT_CYCLES][BANKS];

  // replay announcement pipeline
  logic                  replay_now;
  logic                  replay_in_one;
  logic                  replay_in_two;
  logic [LIMIT_BITS-1:0] consecutive;

  // fifo heads
  logic                  head_valid [BANKS];
  logic                  head_ready [BANKS];
  logic                  head_far [BANKS];
  row_info_t             head_info [BANKS];
  row_record_t           head_record [BANKS];
  logic [MISS_SLOTS-1:0] head_poison [BANKS];
  logic                  head_requeue [BANKS];
  logic [ROW_BITS-1:0]   head_age [BANKS];
  logic                  merge [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [POINTER_BITS-1:0] pointer;
      pointer = read_pointer[bank];
      head_valid[bank] = fifo_count[bank] != '0;
      head_info[bank] = fifo_info[bank][0];
      head_record[bank] = fifo_record[bank][0];
      head_poison[bank] = fifo_poison[bank][0];
      head_requeue[bank] = fifo_requeue[bank][0];
      head_ready[bank] = ~fifo_hold[bank][0][0] & (~fifo_wait[bank][0][0] | fifo_requeue[bank][0]);
      // constant indices, so that the unused pointer value selects nothing undefined
      for (int entry = 1; entry < FIFO_ROWS; entry++) begin
        if (pointer == POINTER_BITS'(entry)) begin
          head_info[bank] = fifo_info[bank][entry];
          head_record[bank] = fifo_record[bank][entry];
          head_poison[bank] = fifo_poison[bank][entry];
          head_requeue[bank] = fifo_requeue[bank][entry];
          head_ready[bank] = ~fifo_hold[bank][entry][0] & (~fifo_wait[bank][entry][0] | fifo_requeue[bank][entry]);
        end
      end
      head_poison[bank] = (head_poison[bank] & ~fill_bits) | miss_bits;
      head_ready[bank] = head_valid[bank] & head_ready[bank];
      head_far[bank] = head_valid[bank] & head_info[bank].far_link;
      head_age[bank] = (head_info[bank].row >= head) ? head_info[bank].row - head
                                                     : head_info[bank].row + ROW_BITS'(QUEUE_DEPTH) - head;
    end
  end

  // order and sharing
  logic even_older;
  logic share;
  logic even_follows;
  logic odd_follows;

  assign even_older = head_age[0] < head_age[1];
  assign share = ~(|(head_info[0].marks & head_info[1].marks)) & ~head_info[0].far_link & ~head_info[1].far_link;

  // a head linked to the other head never goes with it or ahead of it, even when the other
  // arrived later because it was marked again and picked a second time
  assign even_follows = head_valid[1] & linked(head_info[0].row, head_info[0].links, head_info[1].row);
  assign odd_follows = head_valid[0] & linked(head_info[1].row, head_info[1].links, head_info[0].row);

  // the older head goes first, and the younger goes with it when the two can share a cycle
  // the younger may also pass an older head that is held, unless that one is far, because
  // the older may wait for a producer that sits behind the younger in the other fifo
  // a requeued head will be marked as it enters, so it waits for no producer row in the other
  // fifo, where a row picked again after it may be held by a producer behind it
  assign merge[0] = replay_now & head_ready[0] & (~even_follows | head_requeue[0])
                  & (~head_valid[1] | even_older | (head_ready[1] & share) | (~head_ready[1] & ~head_far[1]));
  assign merge[1] = replay_now & head_ready[1] & (~odd_follows | head_requeue[1])
                  & (~head_valid[0] | ~even_older | (head_ready[0] & share) | (~head_ready[0] & ~head_far[0]));

  // 18 to 6 merge, forced to zero in reset so that the record registers need no reset gate
  logic [SLOTS-1:0] select_even;
  logic [SLOTS-1:0] select_odd;
  logic             select_issue;

  assign select_issue = ~replay_now & ~reset;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      select_even[slot] = merge[0] & head_info[0].marks[slot];
      select_odd[slot] = merge[1] & head_info[1].marks[slot];
      enter_valid[slot] = select_even[slot] | select_odd[slot] | (select_issue & issue_valid[slot]);
      enter_op[slot*RECORD_BITS +: RECORD_BITS] = ({RECORD_BITS{select_even[slot]}} & head_record[0][slot*RECORD_BITS +: RECORD_BITS])
                                                | ({RECORD_BITS{select_odd[slot]}} & head_record[1][slot*RECORD_BITS +: RECORD_BITS])
                                                | ({RECORD_BITS{select_issue}} & issue_op[slot*RECORD_BITS +: RECORD_BITS]);
      enter_source[slot*2 +: 2] = {select_odd[slot], select_even[slot]};
      enter_poison[slot*MISS_SLOTS +: MISS_SLOTS] = ({MISS_SLOTS{select_even[slot]}} & head_poison[0])
                                                  | ({MISS_SLOTS{select_odd[slot]}} & head_poison[1]);
      enter_requeue[slot] = (select_even[slot] & head_requeue[0]) | (select_odd[slot] & head_requeue[1]);
    end
  end

  assign enter_replay = merge[0] | merge[1];
  assign enter_even_valid = merge[0];
  assign enter_even_row = head_info[0].row;
  assign enter_odd_valid = merge[1];
  assign enter_odd_row = head_info[1].row;

  // fifo bookkeeping
  logic [HOLD_BITS-1:0] flight_hold [BANKS];
  logic [FIFO_ROWS-1:0] flight_wait [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic                 other;
      logic [FIFO_ROWS-1:0] behind;
      other = (bank == 0);

      // spacing behind rows that left recently or leave now
      flight_hold[bank] = '0;
      for (int age = 1; age <= RECENT_CYCLES; age++) begin
        for (int source = 0; source < BANKS; source++) begin
          if (recent_valid[age-1][source] && linked(flight_info[bank].row, flight_info[bank].links, recent_row[age-1][source])) begin
            flight_hold[bank] = flight_hold[bank] | spacing(flight_info[bank].stamp, recent_stamp[age-1][source], age);
          end
        end
      end
      for (int source = 0; source < BANKS; source++) begin
        if (merge[source] && linked(flight_info[bank].row, flight_info[bank].links, head_info[source].row)) begin
          flight_hold[bank] = flight_hold[bank] | spacing(flight_info[bank].stamp, head_info[source].stamp, 0);
        end
      end

      // producers still queued in the other fifo, counted in pops of that fifo
      behind = '0;
      for (int entry = 0; entry < FIFO_ROWS; entry++) begin
        int position;
        position = (entry - int'(read_pointer[other]) + FIFO_ROWS) % FIFO_ROWS;
        if (position < int'(fifo_count[other]) && linked(flight_info[bank].row, flight_info[bank].links, fifo_info[other][entry].row)) begin
          behind = behind | FIFO_ROWS'((1 << (position + 1)) - 1);
        end
      end
      flight_wait[bank] = merge[other] ? behind >> 1 : behind;

      // entries
      for (int entry = 0; entry < FIFO_ROWS; entry++) begin
        fifo_write[bank][entry] = flight_valid[bank] & (write_pointer[bank] == POINTER_BITS'(entry));
        if (fifo_write[bank][entry]) begin
          fifo_hold_next[bank][entry] = flight_hold[bank];
          fifo_wait_next[bank][entry] = flight_wait[bank];
          fifo_poison_next[bank][entry] = (flight_poison[bank] & ~fill_bits) | miss_bits;
          fifo_requeue_next[bank][entry] = flight_requeue[bank] | requeued(flight_info[bank]);
        end else begin
          fifo_hold_next[bank][entry] = fifo_hold[bank][entry] >> 1;
          for (int source = 0; source < BANKS; source++) begin
            if (merge[source] && linked(fifo_info[bank][entry].row, fifo_info[bank][entry].links, head_info[source].row)) begin
              fifo_hold_next[bank][entry] = fifo_hold_next[bank][entry] | spacing(fifo_info[bank][entry].stamp, head_info[source].stamp, 0);
            end
          end
          fifo_wait_next[bank][entry] = merge[other] ? fifo_wait[bank][entry] >> 1 : fifo_wait[bank][entry];
          fifo_poison_next[bank][entry] = (fifo_poison[bank][entry] & ~fill_bits) | miss_bits;
          fifo_requeue_next[bank][entry] = fifo_requeue[bank][entry] | requeued(fifo_info[bank][entry]);
        end
      end

      fifo_count_next[bank] = fifo_count[bank] + FILL_BITS'(flight_valid[bank]) - FILL_BITS'(merge[bank]);
    end
  end

  // a picker reads only while its fifo can take the row, counting the read in flight
  assign room_even = (fifo_count[0] + FILL_BITS'(flight_valid[0])) < FILL_BITS'(FIFO_ROWS);
  assign room_odd = (fifo_count[1] + FILL_BITS'(flight_valid[1])) < FILL_BITS'(FIFO_ROWS);

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        flight_valid[bank] <= 1'b0;
        flight_info[bank] <= '0;
        flight_poison[bank] <= '0;
        flight_requeue[bank] <= 1'b0;
        fifo_count[bank] <= '0;
        read_pointer[bank] <= '0;
        write_pointer[bank] <= '0;
        for (int entry = 0; entry < FIFO_ROWS; entry++) begin
          fifo_poison[bank][entry] <= '0;
          fifo_requeue[bank][entry] <= 1'b0;
          fifo_hold[bank][entry] <= '0;
          fifo_wait[bank][entry] <= '0;
        end
        for (int age = 0; age < RECENT_CYCLES; age++) begin
          recent_valid[age][bank] <= 1'b0;
          recent_row[age][bank] <= '0;
          recent_stamp[age][bank] <= '0;
        end
      end
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        flight_valid[bank] <= pick_valid[bank];
        flight_info[bank] <= pick_info[bank];
        flight_poison[bank] <= miss_bits;
        flight_requeue[bank] <= requeued(pick_info[bank]);
        fifo_count[bank] <= fifo_count_next[bank];
        if (merge[bank]) begin
          read_pointer[bank] <= advance(read_pointer[bank]);
        end
        if (flight_valid[bank]) begin
          write_pointer[bank] <= advance(write_pointer[bank]);
        end
        for (int entry = 0; entry < FIFO_ROWS; entry++) begin
          fifo_poison[bank][entry] <= fifo_poison_next[bank][entry];
          fifo_requeue[bank][entry] <= fifo_requeue_next[bank][entry];
          fifo_hold[bank][entry] <= fifo_hold_next[bank][entry];
          fifo_wait[bank][entry] <= fifo_wait_next[bank][entry];
        end
        recent_valid[0][bank] <= merge[bank];
        recent_row[0][bank] <= head_info[bank].row;
        recent_stamp[0][bank] <= head_info[bank].stamp;
        for (int age = 1; age < RECENT_CYCLES; age++) begin
          recent_valid[age][bank] <= recent_valid[age-1][bank];
          recent_row[age][bank] <= recent_row[age-1][bank];
          recent_stamp[age][bank] <= recent_stamp[age-1][bank];
        end
      end
    end
  end

  // fifo rows, each gated by its own write, with the reset applied once to the shared data
  row_info_t   arrival_info [BANKS];
  row_record_t arrival_record [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      arrival_info[bank] = reset ? '0 : flight_info[bank];
      arrival_record[bank] = reset ? '0 : read_data[bank];
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_fifo_bank
    for (genvar entry = 0; entry < FIFO_ROWS; entry++) begin : g_fifo_entry
      logic        entry_clock;
      row_info_t   entry_info;
      row_record_t entry_record;

      rpq_clock_gate u_gate (
        .clk       (clk),
        .enable    (fifo_write[bank][entry]),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_info <= arrival_info[bank];
        entry_record <= arrival_record[bank];
      end

      assign fifo_info[bank][entry] = entry_info;
      assign fifo_record[bank][entry] = entry_record;
    end
  end

  // announcement three cycles ahead of the merge
  logic [SUPPLY_BITS-1:0] supply;
  logic [SUPPLY_BITS-1:0] pending;
  logic                   wanted;
  logic                   starved;
  logic                   announce;
  logic [LIMIT_BITS-1:0]  limit_effective;

  // a fifo row counts when its spacing lets it leave by the announced cycle
  always_comb begin
    supply = SUPPLY_BITS'(flight_valid[0]) + SUPPLY_BITS'(flight_valid[1])
           + SUPPLY_BITS'(pick_valid[0]) + SUPPLY_BITS'(pick_valid[1]);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int entry = 0; entry < FIFO_ROWS; entry++) begin
        int position;
        position = (entry - int'(read_pointer[bank]) + FIFO_ROWS) % FIFO_ROWS;
        if (position < int'(fifo_count[bank]) && !fifo_hold[bank][entry][ANNOUNCE_CYCLES]) begin
          supply = supply + 1'b1;
        end
      end
    end
  end

  assign pending = SUPPLY_BITS'(replay_now) + SUPPLY_BITS'(replay_in_one) + SUPPLY_BITS'(replay_in_two);

  // rows eligible next cycle come last in the cycle, so they enter the compare at the end
  assign wanted = (supply > pending)
                | ((supply + 1'b1 > pending) & (next_eligible[0] | next_eligible[1]))
                | ((supply + SUPPLY_BITS'(2) > pending) & next_eligible[0] & next_eligible[1]);

  assign limit_effective = (limit == '0) ? LIMIT_BITS'(1) : limit;
  assign starved = consecutive >= limit_effective;
  assign announce = wanted & ~starved;

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_now <= 1'b0;
      replay_in_one <= 1'b0;
      replay_in_two <= 1'b0;
      consecutive <= '0;
      sched_stall <= 1'b1;
    end else begin
      replay_now <= replay_in_one;
      replay_in_one <= replay_in_two;
      replay_in_two <= announce;
      consecutive <= announce ? consecutive + 1'b1 : '0;
      sched_stall <= announce | space_low;
    end
  end

  // output register
  logic output_enable;
  logic output_clock;

  assign output_enable = (|enter_valid) | (|exe_valid);

  rpq_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_enable),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (reset) begin
      exe_valid <= '0;
      exe_replay <= '0;
    end else begin
      exe_valid <= enter_valid;
      exe_replay <= select_even | select_odd;
    end
  end

  always_ff @(posedge output_clock) begin
    exe_op <= enter_op;
  end

  // event counters
  logic [OPS_BITS-1:0] replayed_ops;

  always_comb begin
    replayed_ops = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      replayed_ops = replayed_ops + OPS_BITS'(exe_replay[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_count <= '0;
      stall_count <= '0;
    end else begin
      replay_count <= replay_count + COUNTER_BITS'(replayed_ops);
      stall_count <= stall_count + COUNTER_BITS'(sched_stall);
    end
  end

  // The axi read path takes the core reset from this flop, never from the synchronizer,
  // whose output rises asynchronously. It is high in the cycles in which the registers
  // hold their reset values.
  always_ff @(posedge clk) begin
    reset_held <= reset;
  end

  // a replay cycle finds the input register empty
  property no_issue_in_replay;
    @(posedge clk) disable iff (reset) replay_now |-> (issue_valid == '0);
  endproperty

  assert property (no_issue_in_replay);

endmodule
