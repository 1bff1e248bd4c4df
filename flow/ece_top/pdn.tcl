# ============================================================================
# pdn.tcl
# Power grid of the top: rails, straps and the M8/M9 mesh
# ============================================================================
#
# The top's own rows get M1/M2 rails with M5/M6 straps. M7 straps cross the
# partitions' M6 supply pins, and the M8/M9 mesh above takes the bumps
# (50 um pitch for each rail, 16 um pads), so its straps lie close enough
# that every pad covers two or three of its own net.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The M9 straps are the top's supply pins, where the bumps land.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 1.500
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.80 -offset 1.504

# The notch strip holds one M6 pair of the regular pitch, at its foot, so
# its upper rows drew their current down the M5 straps. A second pair just
# under the notch edge, which the M7 straps then reach, halves that path.
set notch_dbu    [[ord::get_db_block] getDbUnitsPerMicron]
set notch_top    [expr {[[[ord::get_db_block] getDieArea] yMax] / 2.0}]
set notch_offset [expr {($notch_top - [[ord::get_db_core] yMin]) / $notch_dbu - 1.6}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.80 -offset $notch_offset -number_of_straps 1

add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.480 -pitch 21.60 -offset 3.000

# M8 and M9 carry no signal, so their straps are packed at half the first
# pitch. The notch strip lies 36 um from the nearest VSS bump.
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 1.525 -pitch 6.25 -offset 2.000
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 1.525 -pitch 6.25 -offset 2.000

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Default V6 and V8 arrays break the cut spacing of the deck, so their
# pitch is set.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Each partition brings its grid up to M6 pins; the top's M7 straps land on
# them where they cross.
define_pdn_grid -name partitions -macro -cells {ece_slice ece_xor} -voltage_domains CORE \
  -halo {2 2 2 2}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
