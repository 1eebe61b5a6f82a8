# Abeam-CAL parasitics of one corner

source flow/settings.tcl
source flow/views.tcl
set corner $::env(VIEW_CORNER)
read_db $::env(FLOW_OUT)/9_final.odb

# Extract the routed wires
# The platform's rules hold one RC model, which serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set path $views/${block_name}_$corner.spef
write_spef $path

# Count the nets written
set nets 0
set file [open $path]
while {[gets $file line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        incr nets
    }
}
close $file
report_view $path ", $nets nets"
