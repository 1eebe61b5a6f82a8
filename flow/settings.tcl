# Abeam-CAL flow settings

# libraries
set vt_flavours {L R SL}
set liberty_groups {AO INVBUF OA SEQ SIMPLE}
set sram_masters {fakeram_256x64 fakeram7_128x64 fakeram7_256x32}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDFL*}

# floorplan
# The die and core are fixed at RTL freeze, since integration takes the outline from the block's LEF.
# Corners are in um, and the core lies 2.16 um (40 sites, 8 rows) inside the die.
set die_area {0 0 132.894 172.800}
set core_area {2.160 2.160 130.734 170.640}
set utilization 0.54
set utilization_tolerance 0.03

# macros
# Columns are listed west to east, each north to south, as instance name patterns.
set macro_columns {
    inner {*hist0* *table* *hist2*}
    edge {*hist1* *state* *hist3*}
}
set macro_orientation R0
set macro_channel 10.0
set macro_halo 2.0
set macro_x_step 0.432
set macro_y_step 2.16

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_space 4.0
set pin_file_kept flow/pins_release_1_0.txt

# routing layers
# Signals are routed from M2 up, as in the platform, and reach the M1 pins by vias alone. Router wires
# on M1 crossed pin stubs over the cells' V0 cuts (OR2x2's B), which breaks V0.M1.AUX.3.
set signal_layers M2-M7
set clock_layers M4-M7

# scan
set scan_twin_pattern {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$}
set scan_twin_replace {SDFH\1_\2}
set scan_enable_port scan_en

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.544 pitch 21.6 offset 2.0}
# The M8 and M9 pitch of 10.8 um keeps the static drop at the 3 mW state SRAM under 3% on the 54% core;
# at 21.6 um it read 3.11% on VDD and 3.25% on VSS there.
set m8_strap {width 1.6 spacing 1.6 pitch 10.8 offset 4.0}
set m9_strap {width 1.6 spacing 1.6 pitch 10.8 offset 4.0}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# placement
set place_density 0.62
set place_seed 1

# spare cells
# About 1% of the placed cells, in clusters of 19 spread over the logic by k-means, the last one at the
# hclk registers. The mix follows the cell types that synthesis used most in release 2.0, and the floorplan
# section of the specification gives the reasons.
set spare_clusters 27
set spare_mix {
    INVx1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2
    AND2x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1
    AOI22x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 AO32x1_ASAP7_75t_R 1 XOR2x2_ASAP7_75t_R 1
    SDFHx1_ASAP7_75t_R 1
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_clk_register {u_core_reset.stage1$_DFF_P_}
set spare_hclk_register {u_fabric_reset.stage1$_DFF_P_}

# timing
set timing_paths 10

# scan stitching
# Chains per clock, numbered in this order. A clock's flops are those that its port reaches through buffers and clock gates.
set scan_chains {clk 15 hclk 1}
set scan_in_bus scan_in
set scan_out_bus scan_out
# Chains start on no register that the constraints bound to one core cycle from any start, and end on no
# synchronizer first stage nor a register bound to one core cycle to clk, since the scan ports' 4 ns budgets
# in shift cannot meet those bounds.
set scan_first_barred {*stage1*}
# Chains end on a register with a synchronous reset (synthesis names them *_SDFF*), so that scan_out is
# known from the first reset in functional mode, where it shows the last register of its chain. Synthesis
# also gives that name to registers that load a constant without a reset. The correlators' term enable and
# the code history are such registers behind gates that stay shut in reset, and were still unknown after
# it at the ends of chains 2 and 14 (four-state run of rel20d), so they are barred too.
set scan_last_barred {*stage1* *haddr_held* *hwdata_held* *hwrite_held* *u_corr.term_on* *u_pn.history*}
set scan_last_required {*_SDFF*}
set port_buffer BUFx2_ASAP7_75t_R
# After the tree, the flops are chained in the order of a walk down it. Below a net, groups whose
# mean arrival at FF lies within this step (ps) of each other are taken nearest first, later steps first.
set scan_arrival_step 10
# Each chain ends on the flop nearest its scan output only where the functional budget of scan_out needs it
set scan_end_at_port 0

# corners
set corner_tags {slow SS fast FF}

# clock tree
# The tree above the clock gates toggles every cycle in every mode. Built with x12 and x16 buffers
# it drew 0.39 mW more at TT than with x4 and x8 alone, for 4 ps of setup slack.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
# At a skew limit of 30 ps the tree builder kept 48 ps back for legalizing and routing, and balanced the
# fixed outline's tree to 14.5 ps with 214 buffers above the gates (1.25 mW at TT in every run). At 60 ps,
# which its own report suggests, it built 103 buffers there (0.91 mW), and the port registers stay within
# their 50 ps skew limit.
set cts_max_skew 60
# The leaves aim at 70 ps of clock slew at SS, about 48 ps at TT, where sign-off allows 60. The flops'
# clock pin energy in the kit's tables is flat from 20 to 80 ps of input slew, so the slower edge costs
# nothing at the sinks, and the tree needs fewer buffers: trial trees of the placed layouts of every level
# had 1 to 7% less buffer power below the gates than at 50 ps.
set cts_max_slew 70
# A tree buffer that drives at most this many clock gates and nothing else, all within this reach (um),
# is moved below its gates (flow/gate_delays.tcl)
set gate_delay_gates 2
set gate_delay_reach 15
set sram_clock_lead 3
set sram_clock_buffer BUFx12_ASAP7_75t_L
# An SRAM behind its own gate is driven by the gate, sized up for the 25 fF clock pin
set sram_gate_cell ICGx3_ASAP7_75t_R
set port_register_ports {rx* cx* pn_*}
# Port registers whose clock lies within this distance (ps) of the mean arrival at both corners keep their leaf
set port_clock_tolerance 5
# Leaves behind the same gate that are tried for them, at most this many and this near (um)
set port_clock_leaves 3
set port_clock_reach 30
set port_clock_rounds 5
# A buffer or gate that clocks a port group alone may take its clock from this many of the nearest nets
# ahead of every gate, within port_clock_reach
set port_clock_taps 6
# The buffer that clocks a port group alone may take these cells, which trim its delay in steps of a few ps
set port_resize_cells {
    BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
}
# Late groups try buffers from the nets this many levels above their leaf. The groups at the west edge
# sit on long wires, which make them later at FF than at SS, and two levels left them 15 ps late at FF.
set port_clock_levels 3
# Port groups further than this (ps) from the mean on the extracted routed wires take the Vt flavour of
# their clock buffers that brings them nearest
set port_trim_aim 7
# Largest clock pin slew (ps) of a port group at SS on estimated wires. Sign-off allows 60 ps at TT,
# and a pair ending in a BUFx2 that drove 36 registers reached 85 ps there.
set port_clock_max_slew 75
# The candidates are LVT buffers alone or in pairs, since a pair adds cell delay, which scales with the
# corner as the mean does, and leaves each stage a slower and a faster flavour for the trim after routing.
set port_clock_buffers {
    BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx2_ASAP7_75t_L
    BUFx4_ASAP7_75t_L+BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L+BUFx2_ASAP7_75t_L
    BUFx2_ASAP7_75t_L+BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L+BUFx4_ASAP7_75t_L
}
# Delay cells on the rx data ahead of the P0 load muxes, so that their hold does not take buffers at the
# registers, which the load enable's path shares
set port_hold_ports {rx0_i* rx0_q* rx1_i* rx1_q*}
set port_hold_cell HB4xp67_ASAP7_75t_R
set port_hold_stages 1
# Delay cells at the head of each scan chain, whose hold at FF counts from that corner's mean arrival
set scan_hold_cell HB4xp67_ASAP7_75t_R
set scan_hold_stages 1
set clock_wire_layer M5
set clock_ndr_layers M4:M7

# timing repair
# Percent of each slew limit that repair_design keeps in hand ahead of the routed wires
set slew_margin 20
set setup_margin 10
# Setup repair changes a few cells at a time, each timed
set setup_repair_options {-few_cells}
set hold_margin_placed 0
# The thinnest hold paths at FF are scan hops from QN to the next flop's SI across two gated branches, and
# sign-off's extraction reads them about 2 ps below the router's. They have setup slack to spare in both
# modes, so both routed repairs keep 8 ps in hand.
set hold_margin 8
set hold_margin_routed 8
set slvt_limit_pct 28

# Vt recovery after routing (flow/vt_recovery.tcl), for a grade that sets vt_recovery to 1
# LVT cells whose paths keep the setup margin of every repair (ps) at SS on the extracted wires take
# RVT, in batches by slack above each threshold (ps), and then one at a time. A floor of 20 ps drew
# 0.03 mW more at full load than one of 10 on the 1.2 GHz grade's release layout.
set vt_recovery 0
set vt_recovery_setup_floor $setup_margin
set vt_recovery_thresholds {300 200 150 120 100 80 65 50 40 30 25}
# An endpoint may end this much (ps) below its floor, for the clock arrivals that the registers' swaps
# move without a swapped cell on the path (0.6 ps seen on the 1.2 GHz grade's release layout)
set vt_recovery_tolerance 1.0

# routing
set route_setup_floor -20
# Fillers come in every Vt flavour, since a gap takes the implant of its neighbours.
set fill_cells {}
foreach vt $vt_flavours {
    foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${base}_ASAP7_75t_$vt
    }
}

# speed grade
# The 1.2 GHz grade's settings file changes some of the values above.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}
