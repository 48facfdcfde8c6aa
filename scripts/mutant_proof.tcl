yosys -import
package require json

set file [open design.json]
set files [dict get [json::json2dict [read $file]] files]
close $file
set mutant_dir $::env(PROOF_MUTANT)
set work $::env(PROOF_DIR)
set slot $::env(PROOF_SLOT)

# Every unit but the descriptor table and the completion counters is cut out at
# its ports. Its outputs become inputs that both copies share, and its inputs
# become outputs that the miter compares, so equal inputs give equal outputs.
set cut_units {rcu_apb rcu_arbiter rcu_bank rcu_crossbar rcu_drain rcu_ingress rcu_regs
               rcu_reset_sync rcu_credit_start rcu_sync}
set kit_models {tb/fakeram_256x128.v tb/INVx1_ASAP7_75t_L.v tb/AO22x1_ASAP7_75t_L.v tb/ICGx2_ASAP7_75t_L.v}

# Both copies read the open clock gate. Every register behind it is exposed, so
# the miter compares the whole state and not only the ports. The descriptor
# fields hold their value by the gate alone, so their wrapper is read as a
# register with a load enable.
proc read_copy {name folder expose_enables} {
    global files cut_units kit_models
    design -reset
    set sources [list scripts/proof_clock_gate.v scripts/proof_gated_register.v]
    foreach path $files {
        if {[file tail $path] ni {rcu_clock_gate.v rcu_gated_register.v}} {
            lappend sources [file join $folder [file tail $path]]
        }
    }
    read_verilog {*}$sources
    read_verilog -lib {*}$kit_models
    yosys hierarchy -top rcu -chparam NUM_BANKS 16
    yosys proc
    setattr -mod -set keep_hierarchy 1 {*}[lmap unit $cut_units { string cat * $unit * }]
    yosys flatten
    expose -evert {*}[lmap unit $cut_units { string cat rcu/t:* $unit * }]
    expose -dff rcu
    if {$expose_enables} {
        expose rcu/w:u_complete.g_slot*.enable
    }
    yosys hierarchy -top rcu
    yosys opt_clean
    yosys rename rcu $name
    design -stash $name
}

read_copy design rtl 0
read_copy mutant $mutant_dir 0
read_copy design_gates rtl 1

# MITER
design -reset
design -copy-from design -as design design
design -copy-from mutant -as mutant mutant
design -copy-from design_gates -as design_gates design_gates
miter -equiv -flatten -make_outputs design mutant miter

# Undefined constants read as 0 in both copies, and every register starts at 0.
setundef -zero
setundef -zero -init
write_rtlil [file join $work miter.il]

# PROPERTY
# The design copy also carries the invariants that make the equality inductive:
# an armed slot past its arm cycle still waits for beats, its count is loaded
# nonzero, and the registered count check agrees with the registered count.
set template {module proof (input clk);
  wire         trigger;
  wire [1:0]   state;
  wire [31:0]  arm_q;
  wire [7:0]   remaining;
  wire [21:0]  fields;
  wire [7:0]   count = fields[7:0];
  wire         pending;
  wire         count_illegal;
  wire [7:0]   desc_count;
  wire [31:0]  enable;
  wire [255:0] written;
  wire [255:0] left;

  miter u_miter (
    .in_clk                                        (clk),
    .trigger                                       (trigger),
    .\gold_u_desc_table.g_slot[@SLOT@].state       (state),
    .\gold_u_complete.arm_q                        (arm_q),
    .\gold_u_complete.g_slot[@SLOT@].remaining     (remaining),
    .\gold_u_desc_table.g_slot[@SLOT@].u_fields.q  (fields),
    .\gold_u_desc_table.g_check[@GROUP@].pending   (pending),
    .\gold_u_desc_table.g_check[@GROUP@].count_illegal (count_illegal),
    .\gold_u_desc_table.desc_count                 (desc_count)
  );

  design_gates u_gates (
    .clk (clk),
@PORTS@
  );

  reg         started = 1'b0;
  reg [31:0]  enable_q;
  reg [255:0] written_q;
  reg [255:0] left_q;

  always @(posedge clk) begin
    started   <= 1'b1;
    enable_q  <= enable;
    written_q <= written;
    left_q    <= left;
  end

  integer index;

  always @* begin
    assert (!trigger);
    if (state == 2'd1 && !arm_q[@SLOT@])
      assert (remaining != 8'd0);
    if (arm_q[@SLOT@])
      assert (count != 8'd0);
    if (pending)
      assert (count_illegal == (desc_count == 8'd0 || desc_count > 8'd128));

    // The open gates stand for the real ones only if a closed gate never hides a load.
    for (index = 0; index < 32; index = index + 1)
      if (started && !enable_q[index])
        assert (written[8*index +: 8] == written_q[8*index +: 8] && left[8*index +: 8] == left_q[8*index +: 8]);
  end

endmodule
}

set ports {}
for {set index 0} {$index < 32} {incr index} {
    set bits "[expr {8 * $index + 7}]:[expr {8 * $index}]"
    lappend ports "    .\\u_complete.g_slot\[$index\].enable (enable\[$index\])"
    lappend ports "    .\\u_complete.g_slot\[$index\].written (written\[$bits\])"
    lappend ports "    .\\u_complete.g_slot\[$index\].remaining (left\[$bits\])"
}
set file [open [file join $work proof.sv] w]
puts -nonewline $file [string map [list @SLOT@ $slot @GROUP@ [expr {$slot / 8}] @PORTS@ [join $ports ",\n"]] $template]
close $file

# SOLVER
# The induction of depth 1 is the proof, with its own base case at the start.
# The bounded run of 6 cycles shows a real difference where there is one.
set file [open [file join $work proof.sby] w]
puts $file "\[tasks\]\nbounded\ninduction\n"
puts $file "\[options\]\nbounded: mode bmc\nbounded: depth 6\ninduction: mode prove\ninduction: depth 1\n"
puts $file "\[engines\]\nsmtbmc z3\n"
puts $file "\[script\]\nread_rtlil miter.il\nread_verilog -formal proof.sv\nprep -top proof\n"
puts $file "\[files\]\nmiter.il\nproof.sv"
close $file
