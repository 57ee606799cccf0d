// Second top beside the locked bench. It copies the enables and gated clocks of the queue's and the marker's gates,
// and the read-side signals of the queue, and dumps only its own scope to the file named by +duty_vcd.
module rpq_duty_probe;

  wire clk = rpq_tb.dut.u_queue.clk;
  wire reset = rpq_tb.dut.u_queue.reset;
  wire scan_en = rpq_tb.dut.u_queue.scan_en;

  // gate enables and gated clocks
  wire even_read_enable = rpq_tb.dut.u_queue.u_even_read_gate.enable;
  wire odd_read_enable = rpq_tb.dut.u_queue.u_odd_read_gate.enable;
  wire even_write_enable = rpq_tb.dut.u_queue.u_even_write_gate.enable;
  wire odd_write_enable = rpq_tb.dut.u_queue.u_odd_write_gate.enable;
  wire even_read_clock = rpq_tb.dut.u_queue.u_even_read_gate.gated_clk;
  wire odd_read_clock = rpq_tb.dut.u_queue.u_odd_read_gate.gated_clk;
  wire even_write_clock = rpq_tb.dut.u_queue.u_even_write_gate.gated_clk;
  wire odd_write_clock = rpq_tb.dut.u_queue.u_odd_write_gate.gated_clk;

  // gate enables and gated clocks of the marker
  wire age_1_enable = rpq_tb.dut.u_marker.g_age[1].u_gate.enable;
  wire age_2_enable = rpq_tb.dut.u_marker.g_age[2].u_gate.enable;
  wire age_3_enable = rpq_tb.dut.u_marker.g_age[3].u_gate.enable;
  wire age_4_enable = rpq_tb.dut.u_marker.g_age[4].u_gate.enable;
  wire age_5_enable = rpq_tb.dut.u_marker.g_age[5].u_gate.enable;
  wire left_enable = rpq_tb.dut.u_marker.u_left_gate.enable;
  wire history_enable = rpq_tb.dut.u_marker.u_history_gate.enable;
  wire ancestor_enable = rpq_tb.dut.u_marker.u_ancestor_gate.enable;
  wire age_1_clock = rpq_tb.dut.u_marker.g_age[1].u_gate.gated_clk;
  wire age_2_clock = rpq_tb.dut.u_marker.g_age[2].u_gate.gated_clk;
  wire age_3_clock = rpq_tb.dut.u_marker.g_age[3].u_gate.gated_clk;
  wire age_4_clock = rpq_tb.dut.u_marker.g_age[4].u_gate.gated_clk;
  wire age_5_clock = rpq_tb.dut.u_marker.g_age[5].u_gate.gated_clk;
  wire left_clock = rpq_tb.dut.u_marker.u_left_gate.gated_clk;
  wire history_clock = rpq_tb.dut.u_marker.u_history_gate.gated_clk;
  wire ancestor_clock = rpq_tb.dut.u_marker.u_ancestor_gate.gated_clk;

  // reads, fifo room, fills and eligible rows
  wire pick_even_valid = rpq_tb.dut.u_queue.pick_even_valid;
  wire pick_odd_valid = rpq_tb.dut.u_queue.pick_odd_valid;
  wire room_even = rpq_tb.dut.room_even;
  wire room_odd = rpq_tb.dut.room_odd;
  wire fill_valid = rpq_tb.dut.u_queue.fill_valid;
  wire [63:0] eligible_even = rpq_tb.dut.u_queue.eligible_even;
  wire [63:0] eligible_odd = rpq_tb.dut.u_queue.eligible_odd;

  string dump_file;

  initial begin
    if ($value$plusargs("duty_vcd=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(1, rpq_duty_probe);
    end
  end

endmodule
