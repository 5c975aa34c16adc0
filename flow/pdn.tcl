# ============================================================================
# pdn.tcl : power grid of rusel_lpd, M1 rails to M9 pins
# ============================================================================

# ---------------------------------------------------------------- connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# Rails on M1 and M2, straps on M5 and M6 over logic and macros, and a mesh
# on M7 to M9. The block's supply pins are its M9 straps. The M5 straps start
# half a pitch in from the west edge: at 0.3 um their via stacks stood beside
# the M4 pins there, and detailed routing could not clear them (run 007).
define_pdn_grid -name core -voltage_domains CORE -pins M9

# M5 at 1.35 um puts a via stack within 0.7 um of every rail end in the 6 um
# rows of the tag channels, where the SRAM clock buffers sit. At 5.4 um the
# rails there dropped 18 mV below M5.
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 1.35 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16  -pitch 5.4  -offset 2.0

# M8 and M9 carry no signals and are 0.4 ohm/sq, so they are filled to 80%
# at the 2.0 um maximum width. The 5 um pitch keeps a VSS strap on x = 24 +
# 40k and a VDD strap on x = 6.4 + 40k, under the bumps.
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 0.4   -pitch 5.0  -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 0.4   -pitch 5.0  -offset 4.0

# pdngen packs V6 cuts 34 nm apart and V8 cuts too close for the deck's
# spacing, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- macro grids
# Macro supply pins are horizontal M4 bars, reached from the M5 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
