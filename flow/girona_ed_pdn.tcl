# the block's grid above the rails and lower straps, sourced by flow/pdn.tcl

# A second set of M5 straps halves the rails' way to a via up, which holds the top's cells well within their
# share of the drop.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0

# M7 straps over the lanes, fed from M8 and M9; pdngen's own cut pitch on V6 and V8 breaks the deck's spacing
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lanes join on their M6 supply pins
define_pdn_grid -name lanes -macro -cells $lane_master -halo 0 -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# memories
# Each memory takes its M4 supply from dense M5 straps of its own, which meet its pin rails every 1.08 um. With
# no halo the core's straps reach the rails beside the memories, which else are left without a via up.
# M7 straps over each memory, every 2.7 um, feed the M6 straps right above the memory's middle: at layout R5
# the current ran up to 5 um along M6 from the core's M7 straps, which pass at 10.8 um, and that run was about
# half of the register files' 15.3 mV of drop.
define_pdn_grid -name memories -macro -cells {fakeregfile_64x64 fakeram_256x64} -halo 0 -voltage_domains CORE
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 0.256 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid memories -layers {M7 M8}
