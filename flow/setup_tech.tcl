# INPUTS
set kit [file normalize $env(TECH_KIT)]
set out [file normalize $env(TECH_DIR)]

set tech_lef  $kit/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lef $kit/lef/fakeram_256x128.lef

set removed {M8 M9 V7 V8 V9 Pad}
set metals  {M1 M2 M3 M4 M5 M6 M7}
set cuts    {V1 V2 V3 V4 V5 V6}

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# READ-BACK CHECK
# Under the router's Tcl the script reads the derived stack back with the
# cells and the SRAM, so that a LEF error stops make.
if {[info commands read_lef] ne ""} {
    read_lef $out/asap7_7m_tech.lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $macro_lef
    set tech [[ord::get_db] getTech]
    set names [lmap layer [$tech getLayers] { $layer getName }]
    foreach layer $removed {
        if {$layer in $names} { error "layer $layer is still in the derived technology" }
    }
    foreach layer [concat $metals $cuts] {
        set found [$tech findLayer $layer]
        if {$found eq "NULL"} { error "layer $layer is missing" }
        if {[$found getResistance] <= 0} { error "layer $layer has no resistance" }
        puts [format "%-3s %s ohm" $layer [$found getResistance]]
    }

    # An empty block gives the RC and track commands a design to act on.
    read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz
    write_file $out/empty_block.v "module empty_block ();\nendmodule\n"
    read_verilog $out/empty_block.v
    link_design empty_block
    initialize_floorplan -die_area {0 0 20 20} -core_area {2.16 2.16 17.82 17.82} -site asap7sc7p5t
    source $out/layers.tcl
    source $out/tracks.tcl
    file delete $out/empty_block.v
    puts "technology read back: [llength $names] layers, top routing layer $max_routing_layer"
    exit 0
}

file mkdir $out

# PLATFORM RC
# Wire resistance is in kohm per um and via resistance in kohm, the units of
# the cell Liberty, so LEF values are scaled by 1000.
set layer_rc {}
set wire_rc {}
set via_rc {}
foreach line [split [read_file $kit/setRC.tcl] \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer res cap]} {
        dict set layer_rc $layer [list $res $cap]
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer res]} {
        dict set via_rc $layer $res
    } elseif {[regexp {^\s*set_wire_rc\s} $line]} {
        lappend wire_rc [string trim $line]
    } elseif {[string trim $line] ne "" && ![string match "#*" [string trim $line]]} {
        error "setRC.tcl: line not understood: $line"
    }
}
foreach layer $metals {
    if {![dict exists $layer_rc $layer]} { error "setRC.tcl has no RC for $layer" }
}
foreach layer $cuts {
    if {![dict exists $via_rc $layer]} { error "setRC.tcl has no resistance for $layer" }
}
if {[llength $wire_rc] != 2} { error "setRC.tcl: expected a signal and a clock set_wire_rc" }

# TECHNOLOGY LEF
# Blocks that name a removed layer are dropped whole, which takes out
# VIA78, VIA89, VIA9Pad and the generated rules M8_M7, M9_M8 and Pad_M9.
set kept {}
set block {}
set block_name ""
set widths {}
foreach line [split [read_file $tech_lef] \n] {
    if {$block_name eq "" && [regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
        set block_name $name
        set block [list $line]
        continue
    }
    if {$block_name eq ""} {
        lappend kept $line
        continue
    }
    if {[regexp "^END\\s+[string map {. \\.} $block_name]\\s*$" $line]} {
        set body [join $block \n]
        set cited [regexp -all -inline {LAYER\s+(\S+)\s*;} $body]
        set dropped [expr {$block_name in $removed}]
        foreach {match layer} $cited {
            if {$layer in $removed} { set dropped 1 }
        }
        if {!$dropped} {
            if {$block_name in $metals} {
                if {![regexp {\n\s*WIDTH\s+([0-9.]+)\s*;} $body -> width]} {
                    error "tech LEF: no WIDTH in layer $block_name"
                }
                dict set widths $block_name $width
                set per_um [lindex [dict get $layer_rc $block_name] 0]
                set rpersq [expr {$per_um * 1000.0 * $width}]
                lappend block [format "  RESISTANCE RPERSQ %.6f ;" $rpersq]
            } elseif {$block_name in $cuts} {
                set ohms [expr {[dict get $via_rc $block_name] * 1000.0}]
                lappend block [format "  RESISTANCE %.6f ;" $ohms]
            }
            lappend block $line
            lappend kept {*}$block
        }
        set block_name ""
        continue
    }
    lappend block $line
}
if {$block_name ne ""} { error "tech LEF: block $block_name has no END" }
foreach layer $metals {
    if {![dict exists $widths $layer]} { error "tech LEF: layer $layer not found" }
}
write_file $out/asap7_7m_tech.lef [join $kept \n]

# ROUTING LAYERS AND RC
set limits [list \
    "set min_routing_layer M2" \
    "set min_clock_routing_layer M4" \
    "set max_routing_layer M7" \
    ""]
foreach layer $metals {
    lassign [dict get $layer_rc $layer] res cap
    lappend limits "set_layer_rc -layer $layer -resistance $res -capacitance $cap"
}
foreach layer $cuts {
    lappend limits "set_layer_rc -via $layer -resistance [dict get $via_rc $layer]"
}
lappend limits {*}$wire_rc
write_file $out/layers.tcl "[join $limits \n]\n"

# ROUTING TRACKS
set tracks {}
foreach line [split [read_file $kit/openRoad/make_tracks.tcl] \n] {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer in $removed} continue
    lappend tracks $line
}
write_file $out/tracks.tcl [join $tracks \n]

# EXTRACTION RULES
# The rules number the kit's stack 1 to 10 (M1 to M9, then Pad). Every table
# for layer 8 and up, or with a neighbour there, is dropped, and M7 takes the
# empty coupling tables that the kit gives its top layer.
set top [llength $metals]
set rules {}
set keep 1
set empty_table 0
foreach line [split [read_file $kit/rcx_patterns.rules] \n] {
    if {[regexp {^LayerCount\s+(\d+)} $line -> count]} {
        if {$count != 10} { error "rcx rules: expected 10 layers, found $count" }
        lappend rules "LayerCount $top"
        continue
    }
    if {[regexp {^Metal\s+(\d+)\s+([A-Z]+)(?:\s+(\d+))?(?:\s+UNDER\s+(\d+))?\s*$} $line -> metal kind first under]} {
        set keep [expr {$metal <= $top}]
        if {$kind in {UNDER DIAGUNDER} && $first ne "" && $first > $top} { set keep 0 }
        if {$under ne "" && $under > $top} { set keep 0 }
        if {$metal == $top && $kind eq "OVERUNDER"} { set keep 0 }
        set empty_table [expr {$metal == $top && $first eq "" && $kind in {UNDER DIAGUNDER}}]
    } elseif {[regexp {^END DensityModel} $line]} {
        set keep 1
    } elseif {$empty_table && [regexp {^WIDTH Table} $line]} {
        set line "WIDTH Table 0 entries: "
        set empty_table 0
    } elseif {[regexp {^Metal} $line]} {
        error "rcx rules: line not understood: $line"
    }
    if {$keep} { lappend rules $line }
}
write_file $out/rcx_7m.rules [join $rules \n]

# KLAYOUT TECHNOLOGY
# LEF paths in a .lyt count from the DEF's folder, so they are written
# absolute here.
set lyt [read_file $kit/KLayout/asap7.lyt]
set entries {}
foreach entry [split [lindex [regexp -inline {layer_map\(('BOUNDARY[^)]*)\)} $lyt] 1] ";"] {
    if {![regexp {^'(\S+?)(\.\S+)? : \d+/\d+'$} $entry -> layer suffix]} {
        error "lyt layer map: entry not understood: $entry"
    }
    if {$layer ni $removed} { lappend entries $entry }
}
set lyt [regsub {layer_map\('BOUNDARY[^)]*\)} $lyt "layer_map([join $entries {;}])"]
set connections {}
foreach line [split $lyt \n] {
    if {[regexp {<connection>(\S+),(\S+),(\S+)</connection>} $line -> below cut above]
        && ($below in $removed || $cut in $removed || $above in $removed)} continue
    if {[regexp {<symbols>(\S+)='} $line -> layer] && $layer in $removed} continue
    lappend connections $line
}
set lyt [join $connections \n]
set lefs [concat [list $out/asap7_7m_tech.lef] $cell_lefs [list $macro_lef]]
set lef_lines [join [lmap lef $lefs { string cat "<lef-files>$lef</lef-files>" }] "\n   "]
set lyt [regsub {<lef-files>[^<]*</lef-files>} $lyt $lef_lines]
set lyt [regsub {<base-path>[^<]*</base-path>} $lyt "<base-path>$out</base-path>"]
set lyt [regsub {<layer-properties_file>[^<]*</layer-properties_file>} $lyt "<layer-properties_file>$out/asap7_7m.lyp</layer-properties_file>"]
write_file $out/asap7_7m.lyt $lyt

# KLAYOUT LAYER PROPERTIES
set properties {}
set entry {}
foreach line [split [read_file $kit/KLayout/asap7.lyp] \n] {
    if {[string trim $line] eq "<properties>"} { set entry [list $line]; continue }
    if {![llength $entry]} { lappend properties $line; continue }
    lappend entry $line
    if {[string trim $line] ne "</properties>"} continue
    set name [lindex [regexp -inline {<name>\s*\d+\s*/\s*\d+\s+(\S+)} [join $entry]] 1]
    if {$name ni $removed} { lappend properties {*}$entry }
    set entry {}
}
write_file $out/asap7_7m.lyp [join $properties \n]

# NO LAYER ABOVE M7
set pattern {\m(M8|M9|V7|V8|V9|Pad)\M}
foreach file {asap7_7m_tech.lef layers.tcl tracks.tcl rcx_7m.rules asap7_7m.lyt asap7_7m.lyp} {
    set count [regexp -all $pattern [read_file $out/$file]]
    if {$count} { error "$file still names a layer above M7 ($count times)" }
}
set count [regexp -all {\nMetal\s+([89]|10)\s} [read_file $out/rcx_7m.rules]]
if {$count} { error "rcx_7m.rules still has tables for layers 8 to 10" }

foreach layer $metals {
    puts [format "%-3s RPERSQ %.4f ohm" $layer [expr {[lindex [dict get $layer_rc $layer] 0] * 1000.0 * [dict get $widths $layer]}]]
}
puts "seven-layer technology written to $out"
