# Top constraint reading

# Read the constraints and stop on any warning, as read_constraints does, but pass by the note that a slice's timing
# view cannot know that pins on one net switch together (STA-3792); the first timing update with the tree prints it,
# and it is no fault of the constraints
proc read_top_constraints {} {
    tee -variable messages [list read_sdc $::env(SDC_FILE)]
    set warnings [regexp -all -inline {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $messages]
    set warnings [lsearch -all -inline -not -regexp $warnings {STA-1122|STA-1140|STA-3792}]
    foreach warning $warnings {
        puts "constraints: $warning"
    }
    if {[llength $warnings]} {
        error "constraints: [llength $warnings] warnings in $::env(SDC_FILE)"
    }
}
