# ==============================================================================
# pdn.tcl : rails, straps and the block's supply pins
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# M8 and M9 carry the chip's grid, so their straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
  lassign $strap width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}

# Default vias between M6 and M7 stand 34 nm apart and those between M8 and M9
# break the wire rules, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The macros' supply stripes run east to west on M4 across the whole outline,
# so every M5 strap that passes over a macro takes vias down to them.
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

# The bearer-state regfiles draw the most current for their area: each takes
# about 13 mA over 8 by 34 um. Their own grid sets M5 straps four times as dense
# as the core's over them and takes each strap up to M6. It has no halo, so the
# rails of the rows beside them keep the core's straps.
lassign $state_m5_strap width pitch offset
define_pdn_grid -name state_macros -macro -cells $state_macro_master -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_stripe -grid state_macros -layer M5 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid state_macros -layers {M4 M5}
add_pdn_connect -grid state_macros -layers {M5 M6}

pdngen
