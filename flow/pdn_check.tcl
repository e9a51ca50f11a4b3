set dbu [$block getDbUnitsPerMicron]
set failures {}
set used_exceptions {}

# EXCEPTIONS
foreach exception $stack_exceptions {
    lassign $exception net layers x y reason
    if {[llength $exception] != 5 || ![string is double -strict $x] || ![string is double -strict $y] ||
        [string trim $reason] eq ""} {
        error "stack check: exception '$exception' needs a net, layers, x, y and a reason"
    }
}

proc stack_exception {net layers x0 y0 x1 y1} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set index 0
    foreach exception $::stack_exceptions {
        lassign $exception other_net other_layers x y
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        if {$other_net eq $net && $other_layers eq $layers && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $index
        }
        incr index
    }
    return -1
}

proc stack_failure {what net layers x0 y0 x1 y1} {
    set index [stack_exception $net $layers $x0 $y0 $x1 $y1]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set place [format "%s %s at (%.4f, %.4f) - (%.4f, %.4f)" $net $layers \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    if {$index >= 0} {
        lappend ::used_exceptions $index
        puts "stack check: excepted, $what $place: [lindex $::stack_exceptions $index 4]"
    } else {
        lappend ::failures "$what $place"
    }
}

# FAILED-VIA REPORT
set reported 0
if {[file exists $stack_report]} {
    set channel [open $stack_report]
    set lines [split [read $channel] \n]
    close $channel
    set number 0
    foreach line $lines {
        incr number
        if {[string trim $line] eq ""} continue
        if {[regexp {^violation type: .* - (\S+) -> (\S+)$} $line -> lower upper]} {
            set layers $lower-$upper
            set net ""
        } elseif {[regexp {^\s+srcs: net:(\S+)$} $line -> net]} {
        } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer } $line \
                -> x0 y0 x1 y1] && [info exists layers] && $net ne ""} {
            lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] x0 y0 x1 y1
            stack_failure "via not inserted" $net $layers $x0 $y0 $x1 $y1
            incr reported
            unset layers
        } else {
            error "stack check: line $number of $stack_report not understood: $line"
        }
    }
}

# STACKS AT STRAP CROSSINGS
# Vias are binned by micron so each crossing looks at a few bins only.
set crossings 0
set missing 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "stack check: no net $net_name" }
    set straps(M5) {}
    set straps(M8) {}
    array unset bins
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                if {![regexp {^VIA(56|67|78)} [$via getName] -> cut]} continue
                lassign [$sbox getViaXY] x y
                lappend bins([expr {$x / $dbu}],[expr {$y / $dbu}]) [list $cut $x $y]
            } elseif {[$sbox getWireShapeType] eq "STRIPE" && [[$sbox getTechLayer] getName] in {M5 M8}} {
                lappend straps([[$sbox getTechLayer] getName]) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    foreach vertical $straps(M5) {
        lassign $vertical vx0 vy0 vx1 vy1
        foreach horizontal $straps(M8) {
            lassign $horizontal hx0 hy0 hx1 hy1
            set x0 [expr {max($vx0, $hx0)}]
            set x1 [expr {min($vx1, $hx1)}]
            set y0 [expr {max($vy0, $hy0)}]
            set y1 [expr {min($vy1, $hy1)}]
            if {$x0 >= $x1 || $y0 >= $y1} continue
            incr crossings
            set found {}
            for {set bx [expr {$x0 / $dbu}]} {$bx <= $x1 / $dbu} {incr bx} {
                for {set by [expr {$y0 / $dbu}]} {$by <= $y1 / $dbu} {incr by} {
                    if {![info exists bins($bx,$by)]} continue
                    foreach via $bins($bx,$by) {
                        lassign $via cut x y
                        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { lappend found $cut }
                    }
                }
            }
            if {"56" ni $found || "67" ni $found || "78" ni $found} {
                incr missing
                stack_failure "stack missing" $net_name M5-M8 $x0 $y0 $x1 $y1
            }
        }
    }
}

# RESULT
set index 0
foreach exception $stack_exceptions {
    if {$index ni $used_exceptions} { lappend failures "exception matches nothing: $exception" }
    incr index
}
foreach failure $failures { puts "stack check: $failure" }
puts "stack check: $crossings crossings of M5 and M8 straps, $missing without a full stack,\
$reported vias the grid reported not inserted, [llength [lsort -unique $used_exceptions]] exceptions used"
if {[llength $failures] > 0} {
    error "stack check: [llength $failures] failures"
}
