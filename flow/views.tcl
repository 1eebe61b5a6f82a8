# Abeam-CAL view helpers

set view_start [clock milliseconds]
set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(VIEWS_DIR)

# Name the views after the level's top
set block_name $::env(DESIGN_TOP)
file mkdir $views

# Stop on a missing or empty view, else print its size and time
proc report_view {path {details ""}} {
    if {![file exists $path] || [file size $path] == 0} {
        error "views: $path is missing or empty"
    }
    set seconds [expr {([clock milliseconds] - $::view_start) / 1000.0}]
    puts [format "views: wrote %s, %d bytes%s, in %.1f s" $path [file size $path] $details $seconds]
}

# Drop the writer's stamp from the first line of a view
# The stamp names the tool and its build. The views kept in the repository must read the same from any build
# of the tool, since the sign-off command compares them with the ones built.
proc drop_writer_stamp {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {[regsub {\A(?:#|/\*) generated-by: [^\n]*\n} $text {} text]} {
        set file [open $path w]
        puts -nonewline $file $text
        close $file
    }
}
