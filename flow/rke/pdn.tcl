# Top grid: M5 and M6 straps over the strip, M7 straps that land on the partitions' M6 pins,
# and an M8 and M9 mesh whose M9 straps are the block's supply pins. Via cut pitches keep V6 and
# V8 arrays apart as the deck asks.

add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $strap_pitch \
  -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $strap_pitch \
  -offset $m6_strap_offset

# M7 at 5.4 um and M8 and M9 at 10.8 um bring the top's own static drop to about its 2.0% share,
# from 2.65% at twice these pitches. M7 carries few signal routes, M8 and M9 none.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partition supply pins are their M6 straps, reached from the M7 straps above.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells {rke_column} -halo $macro_halo
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
