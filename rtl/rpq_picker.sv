module rpq_picker #(
  parameter int ROWS = 64,
  parameter int INDEX_BITS = 6
) (
  input  logic [ROWS-1:0]       eligible,
  input  logic [ROWS-1:0]       after_head,
  input  logic                  room,
  output logic                  pick_valid,
  output logic [ROWS-1:0]       pick_onehot,
  output logic [INDEX_BITS-1:0] pick_index
);

  localparam int LEVELS = $clog2(ROWS);

  logic [ROWS-1:0] upper;
  logic [ROWS-1:0] upper_prefix;
  logic [ROWS-1:0] lower_prefix;
  logic [ROWS-1:0] upper_first;
  logic [ROWS-1:0] lower_first;
  logic            upper_found;

  // rows from the head to the top of the bank come first, then the wrapped rows
  assign upper = eligible & after_head;

  // inclusive prefix or, sklansky
  always_comb begin
    upper_prefix = upper;
    lower_prefix = eligible;
    for (int level = 0; level < LEVELS; level++) begin
      for (int row = 0; row < ROWS; row++) begin
        if (((row >> level) & 1) == 1) begin
          upper_prefix[row] = upper_prefix[row] | upper_prefix[((row >> level) << level) - 1];
          lower_prefix[row] = lower_prefix[row] | lower_prefix[((row >> level) << level) - 1];
        end
      end
    end
  end

  assign upper_first = upper & ~(upper_prefix << 1);
  assign lower_first = eligible & ~(lower_prefix << 1);
  assign upper_found = upper_prefix[ROWS-1];

  assign pick_valid = room & lower_prefix[ROWS-1];
  assign pick_onehot = room ? (upper_found ? upper_first : lower_first) : '0;

  // one-hot to index
  always_comb begin
    pick_index = '0;
    for (int row = 0; row < ROWS; row++) begin
      if (pick_onehot[row]) begin
        pick_index = pick_index | INDEX_BITS'(row);
      end
    end
  end

endmodule
