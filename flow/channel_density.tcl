# CHANNEL DENSITY
# The register unit and the tower's write path settle in the channel between
# the two south tower macros. Placed at the common density, the repairs, the
# tree and the hold stage took it past 90%, and the hold stage's delay cells
# and the slew repair's buffers then found no site within 10 to 30 um of
# their pins. A partial blockage keeps the channel's density lower in the
# global placement. The detailed placer takes any blockage as a hard one, so
# the hook after the global placement takes it off again, and the repairs
# then have room there.
set block [ord::get_db_block]
set west [[$block findInst u_tower.u_tower_ram0.u_macro] getBBox]
set east [[$block findInst u_tower.u_tower_ram2.u_macro] getBBox]
set dbu [$block getDbUnitsPerMicron]
set channel [list [expr { double([$west xMax]) / $dbu }] [expr { double(max([$west yMin], [$east yMin])) / $dbu }] \
  [expr { double([$east xMin]) / $dbu }] [expr { double(min([$west yMax], [$east yMax])) / $dbu }]]
create_blockage -region $channel -max_density $::env(CHANNEL_DENSITY)
utl::info FLW 930 "Channel between the south towers {$channel} um: placement density at most $::env(CHANNEL_DENSITY)%."
