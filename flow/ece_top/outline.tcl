# ============================================================================
# outline.tcl
# L outline of the top, derived from the partitions' abstracts
# ============================================================================
#
# Sourced by every floorplan step of the top. It reads the size of the
# ece_slice and ece_xor masters from the loaded abstracts and leaves the
# geometry in ::outline (micrometres, die origin at 0 0). The DDR5 controller
# owns the quarter north and east of the notch corner.

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Partition sizes
# ----------------------------------------------------------------------------
set slice_master [$db findMaster ece_slice]
set xor_master   [$db findMaster ece_xor]
if {$slice_master eq "NULL" || $xor_master eq "NULL"} {
  error "outline: the ece_slice and ece_xor abstracts are not loaded"
}
set slice_w [expr {double([$slice_master getWidth])  / $dbu}]
set slice_h [expr {double([$slice_master getHeight]) / $dbu}]
set xor_w   [expr {double([$xor_master getWidth])    / $dbu}]
set xor_h   [expr {double([$xor_master getHeight])   / $dbu}]

# ----------------------------------------------------------------------------
# Strips and channels
# ----------------------------------------------------------------------------
set west_strip  $::env(TOP_WEST_STRIP_UM)
set south_strip $::env(TOP_SOUTH_STRIP_UM)
set notch_strip $::env(TOP_NOTCH_STRIP_UM)
set channel     $::env(TOP_CHANNEL_UM)
set east_margin $::env(TOP_EAST_MARGIN_UM)
set core_margin $::env(TOP_CORE_MARGIN_UM)

# Positions snap to the placement site and the row, so that the rows cut
# around the partitions keep whole sites.
set site_w 0.054
set row_h  0.270

# Partition origins also keep the partitions' pins on the top's tracks, since
# both levels take their tracks from the same offsets. The step in x is the
# least common multiple of the site and the M3 and M5 pitches (54, 36 and 48
# nm), and in y that of the row and the M4 pitch (270 and 48 nm).
set origin_x 0.432
set origin_y 2.160

proc snap_up {value step} {
  return [expr {round(ceil($value / $step - 1e-9) * $step * 1000) / 1000.0}]
}
proc snap_down {value step} {
  return [expr {round(floor($value / $step + 1e-9) * $step * 1000) / 1000.0}]
}

# ----------------------------------------------------------------------------
# Partition origins
# ----------------------------------------------------------------------------
# Both rows are laid out from the west strip. Snapping toward the neighbour
# keeps every channel at or under its setting.
set xor_x    [snap_up $west_strip $origin_x]
set slice0_x [snap_down [expr {$xor_x + $xor_w + $channel}] $origin_x]
set slice1_x [snap_up $west_strip $origin_x]
set slice2_x [snap_down [expr {$slice1_x + $slice_w + $channel}] $origin_x]
set slice3_x [snap_down [expr {$slice2_x + $slice_w + $channel}] $origin_x]

# ----------------------------------------------------------------------------
# Notch corner
# ----------------------------------------------------------------------------
# The northwest row ends at the east edge of u_slice0, and the south row
# (three slices, two channels, margin) fits in twice the half width.
set row_s    [expr {($slice3_x + $slice_w + $east_margin) / 2.0}]
set half_w   [snap_up [expr {max($slice0_x + $slice_w, $row_s)}] $site_w]

# The notch line carries the origins of u_xor and u_slice0. The slice row
# sits under it across the notch strip, and the south strip takes the rest,
# at least its setting.
set half_h   [snap_up [expr {$south_strip + $slice_h + $notch_strip}] $origin_y]
set slice_y  [snap_up [expr {$half_h - $notch_strip - $slice_h}] $row_h]
set north_y  $half_h
if {$half_h < [expr {max($slice_h, $xor_h)}]} {
  error "outline: the northwest quadrant is lower than the partitions in it"
}

set die_w [expr {2 * $half_w}]
set die_h [expr {2 * $half_h}]

# ----------------------------------------------------------------------------
# Placement rules of the plan
# ----------------------------------------------------------------------------
if {$xor_x < $west_strip - 1e-6 || $slice1_x < $west_strip - 1e-6} {
  error "outline: the west strip is narrower than $west_strip um"
}
if {$slice0_x - $xor_x - $xor_w > $channel + 1e-6} {
  error "outline: the channel between u_xor and u_slice0 is wider than $channel um"
}
if {$slice0_x + $slice_w > $half_w + 1e-6} {
  error "outline: u_slice0 reaches past the notch corner"
}
if {$slice1_x + $slice_w > $half_w} {
  error "outline: u_slice1 reaches past the notch corner"
}
if {!($slice2_x < $half_w && $slice2_x + $slice_w > $half_w)} {
  error "outline: u_slice2 is not under the notch corner"
}
if {$slice3_x < $half_w} {
  error "outline: u_slice3 starts west of the notch corner"
}
if {$slice3_x + $slice_w > $die_w - $core_margin} {
  error "outline: u_slice3 reaches past the east edge"
}
if {$north_y - $slice_y - $slice_h > $channel + 1e-6} {
  error "outline: the notch strip is wider than a channel"
}

set ::outline [dict create \
  die_w $die_w  die_h $die_h  half_w $half_w  half_h $half_h \
  core_margin $core_margin \
  slice_w $slice_w  slice_h $slice_h  xor_w $xor_w  xor_h $xor_h \
  slice_y $slice_y  north_y $north_y \
  u_slice0 [list $slice0_x $north_y] \
  u_slice1 [list $slice1_x $slice_y] \
  u_slice2 [list $slice2_x $slice_y] \
  u_slice3 [list $slice3_x $slice_y] \
  u_xor    [list $xor_x    $north_y]]
