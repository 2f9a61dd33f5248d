# ----------------------------------------------------------------------------
# shift_arc.tcl: model copy with one setup arc moved
# ----------------------------------------------------------------------------

lassign $argv source target pin shift

set file [open $source r]
set text [read $file]
close $file

# The setup arc is the first one after the pin's own heading, and must come
# before the next pin.
set start [string first "pin(\"$pin\")" $text]
set setup [string first "timing_type : setup_rising;" $text $start]
set next  [string first "pin(\"" $text [expr {$start + 1}]]
if {$start < 0 || $setup < 0 || ($next >= 0 && $setup > $next)} {
    puts stderr "shift_arc: no setup arc on pin $pin in $source"
    exit 1
}

set position $setup
foreach edge {rise fall} {
    if {![regexp -indices -start $position {values\("(-?[0-9.]+)"\)} $text -> range]} {
        puts stderr "shift_arc: no $edge value after the setup arc of $pin"
        exit 1
    }
    lassign $range first last
    set value [string range $text $first $last]
    set moved [format %.5f [expr {$value + $shift}]]
    set text  [string replace $text $first $last $moved]
    set position [expr {$first + [string length $moved]}]
    puts "shift_arc: $pin setup $edge $value -> $moved ps"
}

set file [open $target w]
puts -nonewline $file $text
close $file
