# Abeam-CAL port register offsets

source flow/settings.tcl
source flow/corners.tcl
source flow/summary.tcl
set limit $::env(PORT_OFFSET_MAX_PS)

# Read the final layout with the sign-off parasitics of each corner
foreach name {CHECK_ODB CHECK_SPEF_SS CHECK_SPEF_FF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "port-offsets: no readable $name"
    }
}
read_db $::env(CHECK_ODB)
read_spef -corner slow $::env(CHECK_SPEF_SS)
read_spef -corner fast $::env(CHECK_SPEF_FF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
puts "port-offsets: read $::env(CHECK_ODB), clk period $::env(CORE_PERIOD_PS) ps"

# Find the registers on the rx, cx and pn paths
set port_pins {}
foreach name [port_registers $port_register_ports] {
    dict set port_pins $name/CLK 1
}
if {[dict size $port_pins] == 0} {
    error "port-offsets: no register on the paths of $port_register_ports"
}
puts "port-offsets: [dict size $port_pins] registers on the paths of $port_register_ports"

# Compare each port register's arrival with the mean of clk's registers, at each corner
set failed 0
dict for {corner pins} [::clock_arrival::sinks clk] {
    set pins [dict filter $pins script {pin time} {
        expr {![[[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster] isBlock]}
    }]
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set offsets {}
    dict for {pin time} $pins {
        set name [get_full_name $pin]
        if {[dict exists $port_pins $name]} {
            lappend offsets [list $name [expr {$time - $mean}]]
        }
    }
    if {[llength $offsets] != [dict size $port_pins]} {
        error "port-offsets: $corner: [llength $offsets] of [dict size $port_pins] port registers have an arrival"
    }
    set offsets [lsort -real -decreasing -index 1 [lmap item $offsets { list [lindex $item 0] [expr {abs([lindex $item 1])}] [lindex $item 1] }]]
    set worst [lindex $offsets 0 1]
    set over [llength [lmap item $offsets { expr {[lindex $item 1] > $limit ? 1 : [continue]} }]]
    puts [format "port-offsets: %s, mean arrival %.1f ps, worst offset %.1f ps, %d registers over %s ps" $corner $mean $worst $over $limit]
    foreach item [lrange $offsets 0 4] {
        lassign $item name size signed
        puts [format "port-offsets:   %+6.1f ps  %s" $signed $name]
    }
    if {$worst > $limit} {
        puts [format "port-offsets: FAIL, %s offset %.1f ps is over %s ps" $corner $worst $limit]
        set failed 1
    }
}
if {$failed} {
    exit 1
}
puts "port-offsets: PASS"
