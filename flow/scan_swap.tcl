# Abeam-CAL scan flop swap

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(FLOW_OUT)/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    error "scan: no net on port $scan_enable_port"
}
set enable_net [$enable_port getNet]

# Swap every flop for its scan twin
# The twin takes over D, CLK and QN, and SE goes to the scan enable at once.
# SI stays open until the chains are stitched after the first placement.
# A new instance replaces each flop because odb swaps masters only between cells of equal pin count.
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} {
        continue
    }
    set name [$master getName]
    if {![regsub $scan_twin_pattern $name $scan_twin_replace twin_name]} {
        if {![string match SDFH* $name] && ![string match ICG* $name] && ![$master isBlock]} {
            lappend left "[$inst getName] ($name)"
        }
        continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan: no twin $twin_name for [$inst getName]"
    }
    set inst_name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin "${inst_name}\$scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_flop rename $inst_name
    incr swapped
}
puts "scan: swapped $swapped flops to their scan twins"
if {[llength $left]} {
    error "scan: [llength $left] flops have no scan twin, such as [lrange $left 0 4]"
}

write_db $::env(FLOW_OUT)/2_scan.odb
