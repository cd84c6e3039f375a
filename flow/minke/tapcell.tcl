# ROWS
# The kit has no tap cells. Rows stop a halo short of every macro, which keeps standard cells out of it.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# ROWS ACROSS MACROS
# cut_rows left one row whole across the lower lane row (run 006), and its Metal1 rails then shorted the
# lanes' own rails. Any row that still crosses a macro or its halo is split here around it, and a piece
# narrower than ten sites is dropped.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
      [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
  }
}
set split 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set blocked {}
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend blocked [list $x0 $x1]
    }
  }
  if {![llength $blocked]} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set free_from [$box xMin]
  set row_end [$box xMax]
  set pieces {}
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span x0 x1
    if {$x0 > $free_from} {
      lappend pieces [list $free_from [expr {min($x0, $row_end)}]]
    }
    set free_from [expr {max($free_from, $x1)}]
  }
  if {$free_from < $row_end} {
    lappend pieces [list $free_from $row_end]
  }
  set origin [$box xMin]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece x0 x1
    # Pieces keep the original row's site grid.
    set x0 [expr {$origin + (($x0 - $origin + $site_width - 1) / $site_width) * $site_width}]
    set sites [expr {($x1 - $x0) / $site_width}]
    if {$sites >= 10} {
      odb::dbRow_create $block ${name}_part$index $site $x0 $y $orient HORIZONTAL $sites $site_width
      incr index
    }
  }
  incr split
}
utl::info FLW 942 "Split $split rows that still crossed a macro or its halo."
