# Power grid of the NIU (PDN_TCL)

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# pin bands
# The west and east pins sit on M6 as well as M4, so M6 stripes end short of
# those edges. M5 stripes end there too, since pdngen can't leave them without
# M6 above, and the band's M5 tracks serve the pins' escapes. Routing
# obstructions keep pdngen out of the bands, and pdn_check.tcl removes them
# once the grid is built. Rails in a band are fed along the rows.
set block [ord::get_db_block]
set core [$block getCoreArea]
set band [ord::microns_to_dbu $::env(NIU_PIN_BAND)]
set ::niu_band_obstructions {}
foreach layer {M5 M6} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lappend ::niu_band_obstructions \
    [odb::dbObstruction_create $block $tech_layer [$core xMin] [$core yMin] \
      [expr { [$core xMin] + $band }] [$core yMax]] \
    [odb::dbObstruction_create $block $tech_layer [expr { [$core xMax] - $band }] [$core yMin] \
      [$core xMax] [$core yMax]]
}

# standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.96 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.0

# vias
# The default arrays break the via spacing rules above M6: V6 cuts need 78 nm
# and V8 cuts 114 nm of pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
# The macros' supply rails run on M4 across the whole macro. The core grid's
# M5 stripes cross an 8.36 um macro once or twice, and r08 lost 23 mV on VDD
# between the grid and its worst macro, each macro drawing its Liberty
# power plus the 3 mW of power.macro_mw, about 8.8 mW. M5 stripes at 2.16 um over
# each macro, joined to the M6 stripes above, took that to 16 mV in a probe
# of r08's database (make ir-probe); 1.08 um gave 13 mV but takes twice the
# M5 tracks over the macro rows. These three figures come from the probe as
# it was before its power fix (DR-11), which drew more power than sign-off.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::env(NIU_MACRO) \
  -halo "$::env(NIU_MACRO_HALO) $::env(NIU_MACRO_HALO) $::env(NIU_MACRO_HALO) $::env(NIU_MACRO_HALO)"
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
