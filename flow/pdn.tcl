# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M5 straps stand 5.4 um apart so that a row ending at a macro halo is never fed over more than about
# 5 um of rail. M6 and M7 keep the platform's sparse pitches, which leave the crossbar its tracks.
# M8 and M9 carry no signals. Every M9 strap is a block pin.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 array breaks the cut spacing rule, and so does the default M8-M9 array.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# Every macro stands upright, so its M4 supply stripes run east-west. The core straps stop at a macro's
# edge, and the macro's own M5, M6 and M7 straps take its current up to the M8 mesh.
# The context macro draws the most current for its size and is small, so it gets the densest grid.
# pdngen warns (PDN-0110) of M4 crossings without a via where an M5 strap overhangs a macro's edge. The
# strap next to it carries that current.
define_pdn_grid -name context -voltage_domains CORE -macro -cells {fakeregfile_64x64} -orient {R0 MY MX R180} -halo 0
add_pdn_stripe -grid context -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid context -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid context -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
add_pdn_connect -grid context -layers {M4 M5}
add_pdn_connect -grid context -layers {M5 M6}
add_pdn_connect -grid context -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid context -layers {M7 M8}

# Over the banks and frame buffers, M6 is the only horizontal layer left to signals, and the crossbar
# buses cross the east bank column on it. Their M6 straps keep the core pitch.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_128x64} -orient {R0 MY MX R180} -halo 0
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.5
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8}
