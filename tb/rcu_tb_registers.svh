  logic [31:0] saved [string];

  task automatic visit(string name, logic [31:0] value);
    if (rcu_tb.core_registers_saving)
      saved[name] = value;
    else begin
      if ($isunknown(value))
        report_error($sformatf("core register %s unknown: %b", name, value));
      else if (!saved.exists(name))
        report_error($sformatf("core register %s was not saved", name));
      else if (value !== saved[name])
        report_error($sformatf("core register %s changed from %h to %h", name, saved[name], value));
      rcu_tb.core_registers_compared++;
    end
  endtask

  always @(rcu_tb.core_registers_visit)
    visit_registers();
