# Layout settings by stage

# Libraries
# Revisions A and B use LVT cells alone.
set platform_dir $::env(PLATFORM_DIR)
set cell_flavours {L}
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeram_256x128 fakeram7_64x256}

# Floorplan
# The outline is fixed at RTL freeze so that revision B, which cedes the north
# 10% of the height, comes to 63%. The specification, section Floorplan,
# derives it from the routed cell area.
set die_width 262.656
set die_height 164.16
set aspect_ratio 1.6
set core_margin 2.16
set revision_b_height_share 0.90
set utilization_limits {0.47 0.57}
set revision_b_utilization_max 0.63

# Routing layers
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Macros
# Halos keep rows and cells off the macro edges. The pin edge needs only room
# for the router to leave the M4 pins, since the channel beside it holds the
# SRAM's own interface cells.
set macro_halo 1.08
set macro_stack_gap 2.16
set lane_channel_width 8.64

# Macro rows step by 2.16 um, eight cell rows and 45 M4 tracks, so that the
# M4 pins land on tracks and the macro stays on the placement grid.
set macro_y_step 2.16
set pin_track_layer M5
set macro_pin_size 0.024
set macro_pin_inset 0.048
set macro_strap_clearance 1.0
set centre_gap 4.32
set edge_logic_width 10.8
set output_channel_width 12.96
set channel_mouth_depth 3.24

# Pins
set pin_hor_layer M4
set pin_ver_layer M5
set west_pin_share 0.90
# Reset and test pins stand below the lowest macro within west_macro_reach
# of the core's west edge, on every sixth M4 track (0.288 um), as long as
# the other pins.
set west_macro_reach 5.0
set west_pin_margin 0.5
set west_pin_tracks 6
set west_pin_length 0.084
# The clock tree's root stood at half the core's height in both revisions
# of release 1.0.1 (81.4 um in A, 73.6 um in B, at the tree stage), so clk
# enters on the west edge as near that height as the macros allow.
set clock_root_height_share 0.5
set pin_min_distance 0.5
set pin_corner_avoidance 5.0

# Taps
set tap_distance 25

# Power grid
# M9 straps cross every rail, VDD and VSS in turn every 2 um. The offset puts
# two straps of each net over every fakeregfile column (8.36 um wide), whose
# SRAMs draw the most current. M8 straps lie over every third rail of their
# net and are narrow enough to pass between the other net's rail stacks. Cuts
# between M8 and M9 need a pitch of 0.114 um, and the stacks to the rails and
# the SRAMs use the same one. With two columns of cuts a rail stack's M5 pad
# is 0.138 um wide, clear of the widths that the deck's M5.W.3 forbids, and
# with six an SRAM stack's M7 pad stays under the 0.64 um of M7.W.2.
set rail_width 0.018
set m9_width 1.0
set m9_pitch 4.0
set m9_offset 0.84
set m8_width 0.36
set m8_pitch 1.62
set m8_space 0.05
set m8_end_gap 0.1
set mesh_cut_pitch 0.114
set rail_via_columns 2
set macro_via_columns 6
set macro_stack_stride 3
set thinned_macro_masters {fakeram_256x128 fakeram7_64x256 fakeram_256x64}

# IR drop estimate
# Columns of C4 bumps every 50 um, with VDD and VSS alternating every 25 um
# along each column, so that each net has a bump every 50 um both ways.
set bump_pitch 50
set bump_first_x 10
set bump_first_y 9.375
set bump_size 16
set supply_volts 0.63
set sram_power_mw 2.0

# Scan
set scan_flop_map {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}

# Cells that repair may not use
# Scan flops and clock gates may change size, never kind.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDFL* ICGx*DC_*}

# Fast cells
# A speed grade names its fast flavour here. Repair then works in the other
# flavours, and only the paths that still fail afterwards get fast cells.
set fast_cells {}
set fast_cells_barred {}

# Global placement
set place_density 0.62
set place_seed 1

# Spare cells
# A set holds one cell of each kind with its two tie cells, 1.15 um2. The
# specification, section Spare cells, derives the reach and the count.
set spare_kinds {nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L inv INVx1_ASAP7_75t_L buf BUFx2_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L oai21 OAI21x1_ASAP7_75t_L xor2 XOR2x1_ASAP7_75t_L flop SDFHx1_ASAP7_75t_L}
set spare_ties {tielo TIELOx1_ASAP7_75t_L tiehi TIEHIx1_ASAP7_75t_L}
set spare_spacing 25.0
set spare_spacing_margin 1.25
set spare_area_max 80.0
set spare_bin 2.16
set spare_search_radius 5.0
set spare_sample_step 2.0
set spare_sample_rows 8
# Hot spots of the first global route in release 1.2 (revision A, revision B
# and the 1.15 GHz grade), in um
set spare_hot_spots {{116.6 95.5} {90.9 22.5} {90.9 28.2} {92.6 29.9} {116.6 84.6} {113.7 90.3}
  {161.0 58.4} {120.6 100.0} {165.0 59.0} {75.0 29.9} {158.7 56.7}}
set spare_hot_radius 5.0
# The packer's write register, where every header field is formed, gets sets
# of its own, as many as a four-bit field's count takes of one kind (seven
# AOI21s).
set spare_control_units {
  packer_write 7 {^u_packer\.wr_word_q}
}

# Scan chains
# Chains are cut from one curve through the placed flops, so they come out
# equally long; ports get a buffer each.
set scan_flop_pattern SDFH*
set scan_chain_count 16
set scan_port_buffer BUFx4_ASAP7_75t_L
set scan_enable_leaf_buffer BUFx4_ASAP7_75t_L
set scan_enable_leaf_fanout 32
set scan_enable_branch_buffer BUFx8_ASAP7_75t_L
set scan_enable_branch_fanout 12
set port_buffer BUFx4_ASAP7_75t_L

# Clock tree
# M5 wires, large buffers and leaves of 30 registers keep the insertion
# delay well under the specification's 380 ps: leaves of 20 on BUFx12 and
# BUFx8 came to 379 ps at one register. Each column of SRAMs gets a branch
# of its own, tapped where the free tree runs at least the branch delay
# ahead of the SRAM target, so that the macros are clocked just before the
# registers' mean. The branch delay covers three buffers, the port's clock
# gate and the buffer after it.
set clock_wire_layer M5
set clock_buffers {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_port_buffer BUFx24_ASAP7_75t_L
set clock_gate_cell ICGx3_ASAP7_75t_L
# The port buffer drives the trunk to the tree's first branches alone up to
# this reach. From lane 0's channel the farthest lay 156 um (A) and 177 um
# (B) away, with 82 and 87 ps of slew there at SS.
set clock_trunk_max_length 200
set clock_cluster_size 30
set clock_cluster_diameter 60
set clock_max_skew 30
# Leaves aim at 40 ps at the registers. Left to the libraries' 32.6 ps where
# the rows had room, the tree of some revision B layouts took 60% more leaf
# buffers, which put revision B over its 63%.
set clock_sink_slew 40
set macro_clock_pins {clk wclk rclk}
set macro_gate_pattern ICG*
set macro_gate_clock_pin CLK
set macro_column_distance 30
set macro_branch_delay 150
set macro_column_buffer BUFx16f_ASAP7_75t_L
set macro_clock_buffer BUFx12_ASAP7_75t_L
set macro_clock_delay_buffer BUFx4_ASAP7_75t_L
set macro_clock_step 20
set macro_clock_lead 30

# Repair after the tree
set hold_margin 5

# Global route
# A fifth of each layer's tracks is held back for the detailed router, which
# closed every run without a violation at this demand. The router may go on
# past the point where its rounds gain little.
set global_route_adjustment 0.20
set global_route_iterations 100

# Fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# ECO on the routed database
# Routing moves slack by a few picoseconds either way, so the repair keeps
# a small reserve for the wires that it changes.
set eco_setup_margin 3
set eco_hold_margin 3

# Timing report
set report_path_count 20

# Speed grade
# A faster grade of revision A changes only what its own file sets.
if {[info exists ::env(SPEED_GRADE)] && $::env(SPEED_GRADE) ne "1050"} {
  source flow/settings_$::env(SPEED_GRADE).tcl
}
