#==============================================================================
# drop_reset.tcl  Bad input for the four-state check: a lost reset
#==============================================================================

# tclsh drop_reset.tcl OUT_DIR RTL_FILE...
set argv [lassign $argv out_dir]
if {$out_dir eq "" || [llength $argv] == 0} {
    puts stderr "usage: drop_reset.tcl OUT_DIR RTL_FILE..."
    exit 2
}
file mkdir $out_dir

# The status flags of the front lose their reset value, so they start
# unknown and stay so.
set target smc_front.v
set line_text {      flags <= 8'd0;}
set dropped 0
foreach file $argv {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[file tail $file] eq $target} {
        set lines [split $text "\n"]
        set found [lsearch -all -exact $lines $line_text]
        if {[llength $found] != 1} {
            puts stderr "drop_reset: [llength $found] lines '[string trim $line_text]' in $file"
            exit 1
        }
        set text [join [lreplace $lines $found $found] "\n"]
        set dropped 1
    }
    set copy [file join $out_dir [file tail $file]]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
}
if {!$dropped} {
    puts stderr "drop_reset: $target is not among the files"
    exit 1
}
puts "drop_reset: the reset of the status flags is gone in [file join $out_dir $target]"
