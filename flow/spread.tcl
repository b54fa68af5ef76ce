# Thinning out of overfull bins, sourced by the timing ECO
#
# In the third full run, 136 of the router's 183 markers sat in the channel
# between banks 4 and 5, where the read-data multiplexers packed 2.5 um bins to
# 90-105%, and most of the rest beside the same cluster between banks 6 and 7.
# The rest of the die is near 55%. Cells whose centre lies in a bin over
# $spread_limit are left free to move for the next legalization.
set spread_bin 2500
set spread_limit 0.85

set bin_area [expr {double($spread_bin) * $spread_bin}]
array unset bin_used
array set bin_used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key [expr {([$box xMin] + [$box xMax]) / 2 / $spread_bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $spread_bin}]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[info exists bin_used($key)]} {
    set bin_used($key) [expr {$bin_used($key) + $area}]
  } else {
    set bin_used($key) $area
  }
}

set hot_bins {}
foreach key [array names bin_used] {
  if {$bin_used($key) / $bin_area > $spread_limit} {
    dict set hot_bins $key 1
  }
}

set spread_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] ni {PLACED LOCKED} || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set key [expr {([$box xMin] + [$box xMax]) / 2 / $spread_bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $spread_bin}]
  if {[dict exists $hot_bins $key]} {
    lappend spread_cells $inst
  }
}

# A hard blockage down the middle of each such bin, a quarter of its width,
# which the legalizer empties into the nearest free sites. The blockages are
# removed again once the cells are legal.
set spread_blockages {}
set strip [expr {$spread_bin / 8}]
foreach key [dict keys $hot_bins] {
  lassign [split $key ,] column row
  set middle [expr {$column * $spread_bin + $spread_bin / 2}]
  lappend spread_blockages [odb::dbBlockage_create $block [expr {$middle - $strip}] [expr {$row * $spread_bin}] \
                              [expr {$middle + $strip}] [expr {($row + 1) * $spread_bin}]]
}
puts "spread: [dict size $hot_bins] bins over [expr {round($spread_limit * 100)}]%, [llength $spread_cells] cells free to move"
