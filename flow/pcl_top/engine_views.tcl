# engine timing view for the top, with the engine's clock insertion
# A view written before the engine's tree is built times every arc from an ideal clock at the
# pin. The top balances its own registers against the engine's, so such a view gets the budgeted
# insertion added to its clock arcs and its clock pin loaded as one buffer input. A view that
# already carries an insertion (max_clock_tree_path above zero) is copied unchanged.
source [file join [file dirname [info script]] plan.tcl]
lassign $argv corner source target
set insertion $::pcl_plan(engine_insertion_$corner)

set file [open $source]
set lines [split [read $file] "\n"]
close $file

set built 0
set in_tree 0
foreach line $lines {
    if {[regexp {timing_type : max_clock_tree_path} $line]} {
        set in_tree 1
    } elseif {$in_tree && [regexp {values\("([-0-9.]+)[",]} $line -> value]} {
        set built [expr {$value > 0}]
        break
    }
}

# shift of each table, by the arc's type
set shift [dict create \
    rising_edge,cell_rise $insertion rising_edge,cell_fall $insertion \
    min_clock_tree_path,cell_rise $insertion min_clock_tree_path,cell_fall $insertion \
    max_clock_tree_path,cell_rise $insertion max_clock_tree_path,cell_fall $insertion \
    setup_rising,rise_constraint [expr {-$insertion}] setup_rising,fall_constraint [expr {-$insertion}] \
    hold_rising,rise_constraint $insertion hold_rising,fall_constraint $insertion]

proc shifted {line amount} {
    set out ""
    set rest $line
    while {[regexp -indices {\-?[0-9]+\.?[0-9]*(e[-+]?[0-9]+)?} $rest match]} {
        lassign $match first last
        append out [string range $rest 0 $first-1]
        append out [format %.2f [expr {[string range $rest $first $last] + $amount}]]
        set rest [string range $rest $last+1 end]
    }
    return $out$rest
}

set output {}
set pin ""
set related ""
set type ""
set table ""
set shifted_tables 0
foreach line $lines {
    if {!$built} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set related ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
        } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table]} {
        } elseif {$table ne "" && [regexp {^\s*\}} $line]} {
            set table ""
        } elseif {$table ne "" && $related eq "clk" && [dict exists $shift $type,$table]} {
            if {[regexp {values\(} $line]} {
                incr shifted_tables
                set line " values([shifted [string range $line [string first ( $line]+1 end] [dict get $shift $type,$table]]"
            } else {
                set line [shifted $line [dict get $shift $type,$table]]
            }
        } elseif {$pin eq "clk" && $related eq "" && [regexp {^(\s*)(rise_|fall_)?capacitance : } $line -> indent edge]} {
            set line "$indent${edge}capacitance : $::pcl_plan(engine_clock_pin_ff);"
        } elseif {$pin eq "clk" && $related eq "" && [regexp {^(\s*)(rise|fall)_capacitance_range} $line -> indent edge]} {
            set line "$indent${edge}_capacitance_range ($::pcl_plan(engine_clock_pin_ff), $::pcl_plan(engine_clock_pin_ff));"
        }
    }
    lappend output $line
}

file mkdir [file dirname $target]
set file [open $target w]
puts -nonewline $file [join $output "\n"]
close $file
if {$built} {
    puts "engine_views: $corner view already has its clock insertion, copied"
} else {
    puts "engine_views: $corner view, $shifted_tables clock tables shifted by $insertion ps"
}
