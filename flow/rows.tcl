# Placement rows

# Cut the rows under the memories
cut_rows

# Trim the rows back to the keep-outs
# The cut leaves rows up to the memory edges. Trimming them to each memory's
# halo lets the memory grids hold their Metal1 rails clear of the memory
# edges. Pieces shorter than 25 um, which only stand in the gaps between
# memory backs, are dropped.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shortest [expr {25 * $dbu}]
set trimmed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set x1 [expr {[$box xMin] - [$halo xMin]}]
  set y1 [expr {[$box yMin] - [$halo yMin]}]
  set x2 [expr {[$box xMax] + [$halo xMax]}]
  set y2 [expr {[$box yMax] + [$halo yMax]}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $y1 || [$row_box yMin] >= $y2 || [$row_box xMax] <= $x1 || [$row_box xMin] >= $x2} {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set row_x [$row_box xMin]
    set row_end [$row_box xMax]
    set row_y [$row_box yMin]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    incr trimmed
    set west_sites [expr {($x1 - $row_x) / $width}]
    if {$west_sites * $width >= $shortest} {
      odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient HORIZONTAL $west_sites $spacing
    }
    set east_x [expr {$row_x + (($x2 - $row_x + $width - 1) / $width) * $width}]
    set east_sites [expr {($row_end - $east_x) / $width}]
    if {$east_sites * $width >= $shortest} {
      odb::dbRow_create $block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east_sites $spacing
    }
  }
}
puts "rows: $trimmed rows trimmed to the memory keep-outs, [llength [$block getRows]] rows left"
