#==============================================================================
# cut_chain.tcl  Bad input for the scan flush: a chain cut at one flop
#==============================================================================

# tclsh cut_chain.tcl NETLIST CUT_NETLIST
lassign $argv netlist_file cut_file
if {$netlist_file eq "" || $cut_file eq ""} {
    puts stderr "usage: cut_chain.tcl NETLIST CUT_NETLIST"
    exit 2
}

set channel [open $netlist_file]
set text [read $channel]
close $channel

# The scan input of the middle scan flop is tied low, which cuts its chain.
set starts [regexp -all -indices -inline {\.SCD\(([^()]+)\)} $text]
set count [expr {[llength $starts] / 2}]
if {$count == 0} {
    puts stderr "cut_chain: no scan input in $netlist_file"
    exit 1
}
lassign [lindex $starts [expr {2 * ($count / 2) + 1}]] first last
set net [string range $text $first $last]
set text [string replace $text $first $last "1'b0"]

set channel [open $cut_file w]
puts -nonewline $channel $text
close $channel
puts "cut_chain: scan input [expr {$count / 2}] of $count, on net [string trim $net], tied low in $cut_file"
