# Pins by side
source flow/common.tcl
load_stage 2_2_scan

set die [[block] getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

proc ports {args} {
    set names {}
    foreach pattern $args {
        set found [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
        if {![llength $found]} {
            error "no port matches $pattern"
        }
        lappend names {*}$found
    }
    return $names
}

proc track {value offset pitch} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc layer_track {layer} {
    set grid [[block] findTrackGrid [[[block] getTech] findLayer $layer]]
    if {[[[[block] getTech] findLayer $layer] getDirection] eq "VERTICAL"} {
        set origins [$grid getGridX]
    } else {
        set origins [$grid getGridY]
    }
    return [list [microns [lindex $origins 0]] [microns [expr {[lindex $origins 1] - [lindex $origins 0]}]]]
}

# North: register bus, clocks, resets and scan, with the clock entry at the middle
set north [ports scan_in* s_axi_awaddr* s_axi_awvalid s_axi_awready s_axi_wdata* s_axi_wstrb* \
    s_axi_wvalid s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_bready \
    clk_core rst_core_n s_axi_aclk s_axi_aresetn scan_mode scan_en \
    s_axi_araddr* s_axi_arvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid s_axi_rready scan_out*]
lassign [layer_track $pin_layer_north] offset pitch
set middle [lsearch -exact $north clk_core]
foreach port $north index [lsearch -all $north *] {
    set x [track [expr {$die_width / 2 + ($index - $middle) * $pin_pitch_north}] $offset $pitch]
    place_pin -pin_name $port -layer $pin_layer_north -location [list $x [expr {$die_height - $pin_depth / 2}]] \
        -pin_size [list [expr {2 * [microns [[[[block] getTech] findLayer $pin_layer_north] getWidth]]}] $pin_depth]
}

# West and east: phase input and cleaned output, centred on the strip north of the middle row
# Ingest and the projection stand at the ends of that strip, and a pin beside the middle row would
# have to cross it.
set middle_top 0.0
set north_bottom inf
foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq $bank_macro} {
        set middle_top [expr {max($middle_top, [microns [$box yMax]])}]
    } elseif {[[$inst getMaster] getName] eq $cov_macro && [microns [$box yMin]] > $die_height / 2} {
        set north_bottom [expr {min($north_bottom, [microns [$box yMin]])}]
    }
}
set centre [expr {($middle_top + $north_bottom) / 2}]
set west [ports s_phase_tvalid s_phase_tready s_phase_tdata*]
set east [ports m_clean_tvalid m_clean_tready m_clean_tdata*]
lassign [layer_track $pin_layer_side] offset pitch
set side_width [expr {2 * [microns [[[[block] getTech] findLayer $pin_layer_side] getWidth]]}]
foreach side {west east} x [list [expr {$pin_depth / 2}] [expr {$die_width - $pin_depth / 2}]] {
    set names [set $side]
    foreach port $names index [lsearch -all $names *] {
        set y [track [expr {$centre + ($index - ([llength $names] - 1) / 2.0) * $pin_pitch_side}] $offset $pitch]
        place_pin -pin_name $port -layer $pin_layer_side -location [list $x $y] -pin_size [list $pin_depth $side_width]
    }
}

# Every port placed once
set placed [concat $north $west $east]
if {[llength $placed] != [llength [[block] getBTerms]] || [llength [lsort -unique $placed]] != [llength $placed]} {
    error "pins: [llength $placed] placed of [llength [[block] getBTerms]] ports"
}
puts "Pins: [llength $north] north, [llength $west] west, [llength $east] east"
save_stage 2_3_pins
