# Abeam-CAL power grid

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(FLOW_OUT)/2_scan.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Add a strap of one layer from its settings
proc add_strap {layer strap} {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# Lay the standard-cell grid, with the M8 and M9 mesh as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_strap M5 $m5_strap
add_strap M6 $m6_strap
add_strap M7 $m7_strap
add_strap M8 $m8_strap
add_strap M9 $m9_strap

# Join the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts 78 nm apart, since the default arrays break the deck's V6 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
# Space the V8 cuts 114 nm apart, since the default arrays break the GDS wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Reach the SRAMs' M4 supply stripes from the M5 straps
define_pdn_grid -name sram -macro -cells $sram_masters -orient {R0 MY} \
    -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(FLOW_OUT)/3_grid.odb
