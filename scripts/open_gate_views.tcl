# LIBERTY WITH OPEN CLOCK GATES
# The clock gate's arc to GCLK has the condition (ENA) + (!ENA * SE), which
# the timer evaluates under case analysis: a gate that test_mode holds open
# then passes no edge, and its registers go untimed in shift mode. Sign-off
# reads the sequential views without that condition, so these copies do too.
# Each session writes its copies in a folder of its own, since sessions run
# side by side, and removes them once read.
proc read_liberty_open_gates {liberty_files work_dir} {
    set copies [file join $work_dir open_gates_[pid]]
    file mkdir $copies
    foreach liberty_file $liberty_files {
        if {[string match *_SEQ_* $liberty_file]} {
            set source [open $liberty_file]
            set text [read $source]
            close $source
            if {![regsub -all {\n *when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]} {
                error "no clock-gate condition found in $liberty_file"
            }
            set liberty_file [file join $copies [file tail $liberty_file]]
            set copy [open $liberty_file w]
            puts -nonewline $copy $text
            close $copy
        }
        read_liberty $liberty_file
    }
    file delete -force $copies
}
