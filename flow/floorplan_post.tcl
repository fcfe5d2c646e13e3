source $::env(GCR_FLOORPLAN)/outline.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROWS IN THE L
# initialize_floorplan fills the whole rectangle, so rows that reach into the
# notch are cut back to its west edge less the core margin. The margins are
# taken from the core as placed on the row grid, not from the rounder figure
# asked for.
lassign $::gcr_notch notch_x0 notch_y0 notch_x1 notch_y1
set die [$block getDieArea]
set core [$block getCoreArea]
set notch_left [expr {round($notch_x0 * $dbu) - ([$die xMax] - [$core xMax])}]
set notch_top [expr {round($notch_y1 * $dbu) + ([$core yMin] - [$die yMin])}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $notch_top || [$box xMax] <= $notch_left} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set sites [expr {($notch_left - $origin_x) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites [$site getWidth]
}

# NOTCH
# The notch belongs to the encoder, so it is closed to cells and to every
# routing layer, TopMetal2 included.
create_blockage -region $::gcr_notch
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  create_obstruction -region $::gcr_notch -layer $layer
}

# MACRO KEEP-OUTS
foreach region $::gcr_keepouts {
  create_blockage -region $region
}

# CORRIDOR MOUTHS
foreach region $::gcr_mouths {
  create_blockage -region $region -max_density $::gcr_mouth_density
}

# PINS
source $::env(GCR_FLOORPLAN)/pins.tcl

# SCAN
# Flops become scan flops here because scan_replace crashes on this kit once
# the power grid exists. The chains are stitched after placement.
set_dft_config -max_chains 9 -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {scan_in[{}]} \
  -scan_out_name_pattern {scan_out[{}]}
scan_replace

# scan_replace leaves the exceptions on the replaced flops with empty pin
# lists, which write_sdc then turns into broken commands. The constraints are
# read afresh from the committed file.
sta::clear_sta
read_sdc $::env(GCR_SDC)
