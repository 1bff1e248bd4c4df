# ============================================================================
# macro_place.tcl
# Parity slice macro columns and logic channels
# ============================================================================
# Four columns of two macros stand under the north edge. Each bank has its
# own logic channel, with its depth 0 column on the west side mirrored so
# that its pins face the channel, and its depth 1 column on the east side.
# The same bit of both depths then sits at one height on both sides of the
# channel, where its write data fans out and its read data is merged. The
# two inner columns stand back to back in the middle of the core, and the
# outer ones are flush with the west and east edges. Half 0 is the lower
# macro of each column. Origins are on the M4 track pitch so that the M4
# pins land on tracks.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set x_min [$core xMin]
set x_max [$core xMax]
set x_mid [expr {($x_min + $x_max) / 2}]
set y_max [$core yMax]
set pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]

# The upper macro's lowest pin (rd_out[0]) lies 48 nm above its edge, and
# the lower macro's M4 obstruction fills it to its top edge. Abutted, the
# pin's wire breaks the M4 spacing rule, so the columns keep ten M4 pitches
# between their two macros.
set gap [expr {10 * $pitch}]

set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![regexp {u_mem_b([01])_d([01])_h([01])\.} [$inst getName] -> bank depth half]} {
    utl::error FLW 930 "Macro [$inst getName] is not a parity buffer macro."
  }

  set width  [$master getWidth]
  set height [$master getHeight]
  switch [expr {2 * $bank + $depth}] {
    0 { set x $x_min;                    set orient MY }
    1 { set x [expr {$x_mid - $width}]; set orient R0 }
    2 { set x $x_mid;                    set orient MY }
    3 { set x [expr {$x_max - $width}]; set orient R0 }
  }
  set y [expr {$y_max - (2 - $half) * $height - (1 - $half) * $gap}]
  set y [expr {$y - $y % $pitch}]

  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr placed
}

if {$placed != 8} {
  utl::error FLW 931 "Placed $placed parity buffer macros, expected 8."
}
