source flow/setup.tcl
load_stage $build/2_floorplan.odb

set block [ord::get_db_block]

# PAGE CHANNEL
# The fast-corner hold fixes and the ECO land between the page-buffer rows, so placement density
# there is capped at half to keep room for them.
set channel_bottom 0
set channel_top 1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[string match *u_pgbuf_out* [$inst getName]]} {
    set channel_bottom [expr {max($channel_bottom, [ord::dbu_to_microns [$box yMax]])}]
  }
  if {[string match *u_pgbuf_in* [$inst getName]]} {
    set channel_top [expr {min($channel_top, [ord::dbu_to_microns [$box yMin]])}]
  }
}
set core [$block getCoreArea]
set channel [create_blockage -max_density 50 -region [list [ord::dbu_to_microns [$core xMin]] $channel_bottom \
  [ord::dbu_to_microns [$core xMax]] $channel_top]]

# GLOBAL PLACEMENT
# The placer raises the density target to the cells' share of the free area where that is higher
# (0.71 with the padding), so 0.60 only takes effect if the RTL shrinks.
global_placement -density 0.60 -timing_driven -pad_left 1 -pad_right 1

# The detailed placer reads a partial blockage as a hard one, so the cap goes once the cells are spread.
odb::dbBlockage_destroy $channel

write_db $build/3_1_global.odb
