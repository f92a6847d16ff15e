# Sites of the rows that no cell covers. check_placement rules out overlaps,
# so the rows' area less the cells' area counts the gaps.
proc empty_sites {block} {
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set site [[lindex [$block getRows] 0] getSite]
  expr {round(($row_area - $cell_area) / (double([$site getWidth]) * [$site getHeight]))}
}
