set design_top arles_l2t
set platform $::env(PLATFORM_DIR)

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { set _ $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_cells {fakeram_256x128 fakeram7_256x32}
set macro_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_256x32.lef]
set slow_libs {}
foreach vt {LVT RVT SLVT} {
    lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
    foreach group {INVBUF SIMPLE AO OA} {
        lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
lappend slow_libs $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_256x32.lib
# the memories have one view, which serves every corner
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
set typical_libs [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }]
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDFL*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL
    ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
}

# floorplan
# The macro stack sets the core height: 84 um of north macros, the 15 um mid-channel with its 2 um
# halos and 84 um of south macros, rounded up to 693 rows. The core is 2:1 at 6930 sites, and the
# margins are twice as wide on the west and east edges as on the north and south, so the die is 2:1 too.
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054
set core_rows 693
set core_sites 6930
set margin_y [expr {4 * $row_height}]
set margin_x [expr {40 * $site_width}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set target_utilization 0.52
# cells and macros over the core, from the floorplan to detailed placement, where repair adds cells
set utilization_band {0.48 0.60}

# macros
set macro_halo 2.0
set pair_channel 19.0
set pair_channel_least 14.0
set age_channel 15.4
set west_quadrant_x 20.0
set east_quadrant_x 175.0
set learn_x 280.0
set macro_orient_north {MY R0}
set macro_orient_south {R180 MX}

# monitor keep-out
set keepout_size 20.0
set keepout_center_x [expr {0.4 * $die_width}]
set keepout_center_y [expr {0.5 * $die_height}]
set keepout_layers {M1 M2 M3 M4 M5}
# The monitor's signals leave the square southwards on M5, in a corridor to the die edge that the
# block's own wires and pins keep clear. Its 4 um lie between two pairs of M5 straps and hold 83 tracks.
set corridor_width 4.0
set corridor_layers {M5}
# the monitor takes its supply from the block's M6 straps over the square
set monitor_supply_layer M6

# reset synchronizer region at its pin, width and height (um); an empty region places it freely
set reset_sync_port core_rst_n
set reset_sync_cells u_core_reset.*
set reset_sync_region {10.0 5.0}

# pins
# Release 1.3 keeps the pins of Release 1.2's abstract (a generated copy, relative to flow/); with
# this empty the pins are placed afresh under the spans below.
set pin_reference release_1_2/arles_l2t_abstract.lef
set pin_layer_horizontal M4
set pin_layer_vertical M5
set west_pin_span {40 150}
set east_pin_span {40 150}
set south_pin_span {100 205}
set north_spans {
    stream_in0 {72 110}
    stream_in1 {112 150}
    stream_in2 {152 190}
    stream_in3 {192 230}
    stream_out {300 358}
}

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.3}
set m6_strap {0.288 0.096 5.4 0.513}
# M6 and M8 both run east-west, so every M6 strap needs an M7 strap of its net at least every 10.8 um.
# M7 is already at its widest width (0.544 um) and M8 and M9 at theirs (2 um, with 1 um spacing),
# so the mesh gains only from density. M8 and M9 carry no signals.
set m7_strap {0.544 0.544 10.8 5.0}
set m8_strap {2.0 1.0 6.0 3.0}
set m9_strap {2.0 1.0 6.0 3.0}
set macro_m5_strap {0.12 0.072 5.4 1.0}
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# constraints
set asynchronous_inputs {core_rst_n reg_rst_n}
# the register map is word addressed, so the byte address bits are never read
set unread_inputs {reg_addr[0] reg_addr[1]}

# routing layers
set signal_layers M2-M7
set clock_layers M5-M7

# scan
set scan_flop_swap {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_core_chains 15
set scan_register_chain 15
set scan_control_ports {scan_en scan_mode}
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 24

# placement
set place_density 0.60

# spares
# Every cluster holds one cell of each kind. The mux stands in as AO22 with one of the inverters on
# its select, because the kit has no 2:1 mux. The tie-high cell holds the inputs of the NAND and AND,
# so that either gate serves as an inverter or buffer once one input is taken, and the tie-low cell
# holds the rest. The flop is a scan flop: the tie-low cell holds its data and clock pins, so that the
# clock tree is built as without spares, while its scan enable joins the enable tree and its scan
# input taps a chain, so that a register that an ECO adds on it can be threaded into that chain.
set spare_prefix spare
set spare_kinds {
    inv INVx2_ASAP7_75t_L
    buf BUFx4_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L
    nor2 NOR2x1_ASAP7_75t_L
    and2 AND2x2_ASAP7_75t_L
    or2 OR2x2_ASAP7_75t_L
    xor2 XOR2x2_ASAP7_75t_L
    aoi21 AOI21x1_ASAP7_75t_L
    oai21 OAI21x1_ASAP7_75t_L
    aoi22 AOI22x1_ASAP7_75t_L
    ao22 AO22x1_ASAP7_75t_L
    dff SDFHx1_ASAP7_75t_L
}
set spare_tie_cells {tiehi TIEHIx1_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L}
set spare_tie_high_kinds {nand2 and2}
set spare_cluster_width 3.2
# every logic cell must lie this near a cluster (um)
set spare_reach 30.0
# Cluster centres (x y, um): two along each bank channel at a quarter and three quarters of the macro
# height, two columns in the spine clear of the keep-out and corridor, one in the mid-channel between
# each two channels, and the learn engine's pair channel and age channels.
set spare_clusters {
    west {{11 22} {11 65} {11 115} {11 165}}
    bank0 {{48.38 120} {48.38 162}}
    bank1 {{100.82 120} {100.82 162}}
    bank2 {{48.38 26} {48.38 68}}
    bank3 {{100.82 26} {100.82 68}}
    bank4 {{203.38 120} {203.38 162}}
    bank5 {{255.82 120} {255.82 162}}
    bank6 {{203.38 26} {203.38 68}}
    bank7 {{255.82 26} {255.82 68}}
    spine {{137 22} {166 22} {137 64} {166 64} {134 94} {168 94} {137 125} {166 125} {137 167} {166 167}}
    mid {{74.6 94.6} {227 94.6} {279 94.6}}
    learn {{308.38 26} {308.38 68} {342.3 64} {326 94.6} {368 44} {366 94.6} {368 146} {308.38 120} {342.3 125} {308.38 162}}
}

# repair
# Repair keeps 80 ps in hand, because the crossbar paths lost about 125 ps to wire between the
# placement estimate and global routing in a routing trial.
set setup_margin 80

# clock tree
# The register tree's upper levels take a BUFx16f: with BUFx12 at most, one BUFx8 drove 244 um to
# three buffers and reached 76 ps of slew at TT once routed.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 25
set clock_max_slew 60
# Routing spreads the flops' arrivals from about 20 to 35 ps at SS. On the extracted layout the
# cells that drive the flops' clock pins are trimmed by flavour to this spread at SS (sign-off's
# limit is 25 ps), in at most so many steps, each kept only where the functional mode's setup keeps
# the given slack or what it had.
set clock_skew_trim 16
set clock_skew_trim_rounds 200
set clock_skew_trim_setup 30
# No non-default rule on clock nets: the router drew every wire of a wide rule at the least width
# (TAPER), so the rule only made the estimates faster than the routed nets (the macros' offset fell
# by 18 ps at FF from the tree stage to the routed layout with it, and rises by about 8 ps without).
set clock_tree_ndr none
# On the global routes a clock net that reaches a load with more than this slew at SS (ps; TT reads
# 10 to 20% less) has its buffer sized up along this list: the register tree's common top net, one
# BUFx16f over 203 um, read 65.7 ps at TT once routed.
set clock_net_slew_sizing 58
set clock_driver_sizes {BUFx4 BUFx8 BUFx12 BUFx12f BUFx16f BUFx24}
# The register tree's root buffer once drove ten branches over 210 um of the mid-channel with 107 ps
# of slew at the typical corner, against sign-off's 60 ps at clock pins, and buffers at most 70 um
# apart split those wires. That limit cost two levels and about 65 ps of insertion at SS. Since the
# macros have a tree of their own, 90 um, with the upper levels' buffers sized on the global
# routes, keeps every register tree net within the slew limit (at 100 um, one net read 65.7 ps).
set register_tree_buffer_distance 90
# The macros hang on the register tree where it arrives 90 ps before the flops' mean at the slow
# corner, which is about 50 ps at the fast one. That covers their flat 50 ps of hold without buffers.
set macro_clock_pin clk
set macro_clock_offset 90
set macro_clock_reach 150
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_clock_buffer_delay 50
set macro_clock_wire_delay 0.15
# The root branch gives the macros their own tree from the clock port and delays the register tree
# until the flops arrive 65 ps after the latest macro at the fast corner, 15 ps over the macros' 50 ps
# of hold.
# BUFx4f steps by about 9 ps at the fast corner and its slower flavour by about 2 ps more. The leaf
# branch (leaf) hangs the macros on the register tree as above.
set macro_clock_branch root
set macro_clock_root_buffer BUFx16f_ASAP7_75t_L
# The trunk runs north from the clock port on the spine, east of the monitor keep-out, to the
# mid-channel at the macros' middle, about 95 um from either row. Without it the root buffer drove
# some 440 um of wire to three far buffers, with 159 ps of slew at the slow corner.
set macro_clock_trunk_buffer BUFx24_ASAP7_75t_L
set macro_clock_trunk_points {168.0 94.0}
set macro_clock_trunk_rule none
# The macro tree is planned rather than left to the tree builder, whose tree took seven buffers to the
# far macros and made the flops wait for them. From the trunk's end a buffer on the spine towards
# each row drives that row's hub, and the hub a buffer beside each pair of clock pins (a bank pair's
# pins face each other across its channel). The learn engine's macros hang on a chain of hubs along
# the mid-channel from a second buffer beside the trunk's, so that no net carries all three branches.
# Every macro is five buffers from the port, so the rows arrive with the learn engine (7.6 ps apart
# at FF in a trial, against 27 with the rows a buffer nearer): an early macro only shortens the
# setup of its inputs. No branch of a net runs much over 100 um, and every hub net stays under 60 ps
# at TT: the row hubs stand midway along their rows, and two learn hubs in the channel at x = 308 um
# between its pairs' halves, one for each row (one hub there read 58 to 69 ps over 270 um).
set macro_clock_hubs {
    north_trunk 160.0 140.0 trunk
    south_trunk 160.0 48.0 trunk
    north 152.0 183.0 north_trunk
    south 155.0 5.0 south_trunk
    east_trunk 170.0 94.0 root
    east_middle 245.0 94.0 east_trunk
    east_north 308.0 122.0 east_middle
    east_south 308.0 66.0 east_middle
}
set macro_clock_pair_reach 25.0
set macro_clock_hub_buffer BUFx24_ASAP7_75t_L
set macro_clock_tree_buffer BUFx16f_ASAP7_75t_L
set macro_clock_delay_buffer BUFx4f_ASAP7_75t_L
set macro_clock_delay_slow_buffer BUFx4f_ASAP7_75t_R
set macro_clock_fast_offset 65
# The chain is sized at the clock tree stage for the aim less 6 ps, which routing has added in trials
# of this tree without wide rules; the routed ECO stage adds what is still short.
set macro_clock_route_shift 6

# repair after the tree
set hold_margin 10
# Hold repair may take the kit's delay cells, which the dont-use list bars with every other *xp* cell.
# One of them stands in for two or three buffers on the input paths, whose hold needs 60 ps at FF.
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# flavours on the routed layout: the setup slack that every path is brought to where faster cells
# allow, then for each recovery step the flavours and the slack that a cell's outputs must keep
set vt_setup_target 40
set vt_recovery {SL L 50 L R 90}
# A slower flavour is kept only where the loads of its outputs stay within this slew (ps) at SS; the
# cells' limit is 320 ps, and the routed layout's timer reads up to a few ps below sign-off.
set swap_slew_limit 300
# Hold buffers laid at the clock tree stage, while repair had made paths SLVT, are taken out on the
# routed layout where their paths keep this much hold (ps) without them, in rounds.
set hold_recovery_room 12
set hold_recovery_rounds 3

# routing
set route_setup_margin 35
set route_iterations 64
# each flavour's rows of implant need fillers of their own
set filler_cells {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend filler_cells ${cell}_ASAP7_75t_$vt }
}
set extraction_rules $platform/rcx_patterns.rules
