# Padding rule of the layout. Reads the masters and their signal pins from the kit's cell
# LEFs and the clock gate flag from its Liberty.

# Scan flops, clock gates and every cell with six or more signal pins keep one free site on
# each side. Set by master, so cells that later steps add or resize are covered too.
set padded_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {![$master isCore]} continue
        set pins {}
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { lappend pins [$term getName] }
        }
        set liberty [get_lib_cells -quiet */[$master getName]]
        set clock_gate [expr {[llength $liberty] > 0 && [get_property [lindex $liberty 0] is_clock_gate]}]
        set scan_flop [expr {"SE" in $pins && "SI" in $pins}]
        if {$scan_flop || $clock_gate || [llength $pins] >= 6} { lappend padded_masters [$master getName] }
    }
}
set_placement_padding -masters $padded_masters -left 1 -right 1
puts "padding: [llength $padded_masters] masters"
