# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_dir $::env(TECH_DIR)
set tech_lef $tech_dir/asap7_7m_tech.lef
set tech_layers $tech_dir/layers.tcl
set tech_tracks $tech_dir/tracks.tcl
set tech_rcx $tech_dir/rcx_7m.rules
set tech_lyt $tech_dir/asap7_7m.lyt
set macro_lef $platform_dir/lef/fakeram_256x128.lef
set macro_lib $lib_dir/fakeram_256x128.lib
set site asap7sc7p5t

# Liberty files of one corner (SS, TT or FF), flavours in the order given.
proc corner_libs {corner flavours} {
    set libs {}
    foreach flavour $flavours {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend libs $::lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib.gz
        }
        lappend libs $::lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    return $libs
}

proc cell_lefs {flavours} {
    set tags {LVT L SLVT SL RVT R}
    lmap flavour $flavours {
        format %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef $::platform_dir [dict get $tags $flavour]
    }
}

# LIBRARY CELLS
# LVT is the base flavour and SLVT serves late paths. DFFHQx4 and DFFLQx4 have
# no scan twin, so flops must map to DFFHQNx1 for the scan swap.
set flavours {LVT SLVT}
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4* DFFLQx4* DFFLQN*
}
set tap_master TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
# Fillers and decaps of both flavours, since a gap takes the implant of the
# cells beside it.
set fill_masters {
    FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
    DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L
    DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
    DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL
    DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL
}

# SYNTHESIS
set synth_corner SS

# FLOORPLAN
set utilization 0.56
set frozen_core {365.472 183.600}
set aspect 2.0
set core_margin 1.08
set channel_width 7.5
set macro_halo 1.0
set mouth_depth 6.0
set edge_strip 14.0
set pin_layer_side M4
set pin_layer_north M5
set pin_table pin_table.txt

# PLACEMENT
set place_density 0.62
set place_pad 1

# SPARE CELLS
# Spare clusters for metal-only fixes, placed after global placement and
# before the chains are stitched. The mix, pitch and count are derived in the
# plan, section Spare cells. Gates and ties are kept from every later repair.
# Flops stay free for the tree builder, locked in place.
set spare_prefix spare_
set spare_mix {
    SDFHx1_ASAP7_75t_L 2
    NAND2x1_ASAP7_75t_L 2
    NOR2x1_ASAP7_75t_L 2
    AOI22x1_ASAP7_75t_L 1
    OAI22x1_ASAP7_75t_L 1
    INVx1_ASAP7_75t_L 2
    INVx2_ASAP7_75t_L 1
    BUFx2_ASAP7_75t_L 1
    HB1xp67_ASAP7_75t_L 1
}
set spare_tie_cells {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}
# Each band is cut into equal steps no longer than the pitch.
set spare_pitch 33
# The line nearest the SRAM row stands close to it, since the channel mouths
# reach 6 um into the row.
set spare_line_heights {0.12 0.45 0.88}
set spare_strip_clusters 3
set spare_control_units {u_regs clk u_arbiter clk u_complete clk u_drain clk u_desc_table clk u_apb pclk}
set spare_clusters 86
set spare_max_distance 30
set spare_gap 0.216
# Clusters near the SRAM row keep this far from the sides of a channel mouth.
set spare_mouth_clear 0.5
set spare_mouth_depth 20.0

# PORT BUFFERS
# The buffers of the ports with a budget on clk or pclk become delay cells.
# drain_req_* inputs have the tightest budget (250 ps) and keep plain
# buffers, and the scan ports are timed against the tester alone.
set input_delay_ports {in_* desc_* apb_*}
set output_delay_ports {in_* desc_* drain_* release_* apb_*}
set port_delay_cell HB4xp67_ASAP7_75t_L

# CLOCK TREE
# Times are in ps, the unit of the cell libraries.
set cts_wire_layer M5
# The tree is built of SLVT buffers. The 5% derates act on the whole
# insertion delay below the point where launch and capture branches part, so
# a shorter tree leaves the I3 loop and the port hold windows more room. LVT
# buffers gave 400 to 427 ps at placement and SLVT ones 287 to 320 ps.
set cts_root_buffer BUFx24_ASAP7_75t_SL
set cts_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_cluster_size 24
set cts_cluster_diameter 40
set cts_max_skew 30
# Leaves of input registers later than 10 ps before the mean move up a level,
# unless that takes them 28 ps ahead, 8 ps inside the port register bar of
# 35.7 ps, which leaves room for the later stages to move them.
set input_register_lead 10
set input_register_floor -28
# Hold keeps a small margin ahead of routing. At 10 ps it took about 4,000
# buffers at each of the clock tree and the global route.
set hold_margin 3
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set setup_margin 0

# The SRAMs are clocked ahead of their input registers at FF, so that their
# 50 ps of input hold needs no delay chains. With 8 ps of uncertainty and
# about 22 ps from clock to output at FF, a lead of 35 ps left the inputs
# some 10 ps short, so the lead is 45 ps.
set sram_clock_lead 45
set sram_clock_buffer BUFx6f_ASAP7_75t_L

# ROUTING
# A share of each layer is held back from global routing for the detailed
# router. At 0.25 the north band overflowed by about 1,000 tracks.
set route_adjustment 0.10
set route_time_limit 5400
set route_min_layer M2
set route_max_layer M7
set clock_min_layer M4

# ECO
# Rounds of repair on the extracted wires of the routed block. Setup is left
# to this stage. Rounds for small gains too, since without them the repair
# stopped 1 to 2 ps short on the I3 loop.
set eco_rounds 8
set eco_setup_margin 20
# The closing stage mends what is left on the kit's extraction, which reads
# FF hold 8 ps worse than this stage's at the median of the worst ends.
set eco_hold_margin 8
# Ports that lost their buffer in the repairs get this one again.
set port_buffer_cell BUFx3_ASAP7_75t_SL
set unbuffered_ports {clk pclk test_mode}

# FUNCTIONAL ECO
# Gates that the release 1.3 change brings into the released layout carry
# this prefix, and its nets the same one.
set patch_prefix eco13_
set patch_isolation_buffer BUFx2_ASAP7_75t_L

# CLOSING
# The last repair times the kit's extraction, as sign-off reads it. Its
# margins are the release targets (setup +9.6 ps at SS, hold +4.7 ps at FF)
# and the largest optimism of the flow's timer against sign-off's on equal
# parasitics, with about a picosecond more for the routes of the new cells.
set closing_rules $platform_dir/rcx_patterns.rules
set closing_setup_margin 11
set closing_hold_margin 6
# The power recovery is taken back whole where it ends under its own margin,
# so it stops a picosecond above the setup margin. It leaves alone the ten
# worst paths into each end within 20 ps of the worst, and within 35 ps if
# that recovery is taken back. Holding only the worst path into each end
# within 10 ps, it had taken an end from 56.2 to 9.9 ps, and within 35 ps a
# side path into a held end to 11.5 ps (record r28). Its routes cost about
# 7 ps of setup (record r16), which the second pass repairs.
set closing_power_recovery 100
set closing_recovery_margin 12
set closing_recovery_guards {20 35}
set closing_recovery_paths 10
set closing_passes 2
# The routed tree put the leaves of some input registers up to 36.7 ps after
# the mean at SS, against the port register bar of 35.7 ps, where the tree
# stage had them within 2 ps of it (record r31). Their feeding buffers are
# sized up where a port register is later than 30 ps.
set closing_port_clock_late 30
