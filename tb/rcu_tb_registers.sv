// Registers of the register unit in the RTL, bound into the bench by the four-state runs.
module rcu_tb_registers;
  import rcu_ref::*;

  // The read snapshot (control_q, counter_q, slot_word_q and the in_*_q flags) holds whatever
  // the last access addressed and is left out.
  wire [7:0]  counter_low [8];
  wire [23:0] counter_high [8];
  wire [23:0] counter_high_up [8];
  wire [1:0]  counter_bytes_full [8];

  for (genvar c = 0; c < 8; c++) begin : g_counter
    assign counter_low[c]        = dut.u_regs.g_counter[c].low;
    assign counter_high[c]       = dut.u_regs.g_counter[c].high;
    assign counter_high_up[c]    = dut.u_regs.g_counter[c].high_up;
    assign counter_bytes_full[c] = dut.u_regs.g_counter[c].bytes_full;
  end

  task automatic visit_registers();
    visit("u_regs.hash_mask", dut.u_regs.hash_mask);
    visit("u_regs.err_status", dut.u_regs.err_status);
    visit("u_regs.first_valid", dut.u_regs.first_valid);
    visit("u_regs.first_kind", dut.u_regs.first_kind);
    visit("u_regs.first_port", dut.u_regs.first_port);

    // event capture
    visit("u_regs.written_q", dut.u_regs.written_q);
    visit("u_regs.stale_q", dut.u_regs.stale_q);
    visit("u_regs.range_q", dut.u_regs.range_q);
    visit("u_regs.credit_q", dut.u_regs.credit_q);
    visit("u_regs.replay_q", dut.u_regs.replay_q);
    visit("u_regs.armed_q", dut.u_regs.armed_q);
    visit("u_regs.desc_count_q", dut.u_regs.desc_count_q);
    visit("u_regs.desc_range_q", dut.u_regs.desc_range_q);
    visit("u_regs.released_q", dut.u_regs.released_q);
    visit("u_regs.drained_q", dut.u_regs.drained_q);
    visit("u_regs.drain_state_q", dut.u_regs.drain_state_q);
    visit("u_regs.drain_range_q", dut.u_regs.drain_range_q);
    visit("u_regs.hash_busy_q", dut.u_regs.hash_busy_q);

    // increments
    visit("u_regs.dropped_q", dut.u_regs.dropped_q);
    visit("u_regs.written_sum_q", dut.u_regs.written_sum_q);
    visit("u_regs.replays_q", dut.u_regs.replays_q);
    visit("u_regs.other_q", dut.u_regs.other_q);
    visit("u_regs.armed_sum_q", dut.u_regs.armed_sum_q);
    visit("u_regs.refused_q", dut.u_regs.refused_q);
    visit("u_regs.released_sum_q", dut.u_regs.released_sum_q);
    visit("u_regs.drained_sum_q", dut.u_regs.drained_sum_q);
    for (int i = 0; i < 8; i++)
      visit($sformatf("u_regs.increment[%0d]", i), dut.u_regs.increment[i]);

    // counters
    visit("u_regs.clear_q", dut.u_regs.clear_q);
    for (int c = 0; c < 8; c++) begin
      visit($sformatf("u_regs.g_counter[%0d].low", c), counter_low[c]);
      visit($sformatf("u_regs.g_counter[%0d].high", c), counter_high[c]);
      visit($sformatf("u_regs.g_counter[%0d].high_up", c), counter_high_up[c]);
      visit($sformatf("u_regs.g_counter[%0d].bytes_full", c), counter_bytes_full[c]);
    end
  endtask

  `include "tb/rcu_tb_registers.svh"
endmodule

bind rcu_tb rcu_tb_registers core_registers ();
