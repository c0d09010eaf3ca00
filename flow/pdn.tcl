# supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# standard cell grid
# rails on M1 and M2, straps on M5 to M7, and a mesh on M8 and M9 under the bumps, which feed the block from above
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.384} -pitch {10.8} -offset {2.0}
# the drop to the labeler tables was half lateral, in a mesh 48 um from the bumps, so M8 and M9 take the densest
# pair that the 2 um width limit and the 1 um wide-metal spacing allow, with margin on both
add_pdn_stripe -grid {core} -layer {M8} -width {1.8} -spacing {1.2} -pitch {6.0} -offset {1.5}
add_pdn_stripe -grid {core} -layer {M9} -width {1.8} -spacing {1.2} -pitch {6.0} -offset {1.5}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
# the default via arrays above M6 break the deck's cut spacing
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {core} -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros
# their supply pins run on M4 across the whole macro, so M5 straps over them pick the pins up
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro -cells {fakeram_256x128} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid {macros} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {1.0}
add_pdn_connect -grid {macros} -layers {M4 M5}
add_pdn_connect -grid {macros} -layers {M5 M6}

# labeler macros
# the tables draw six times the power per area of the plane slots (the label slots two and a half), and at the
# core's pitch a table's whole current reached the mesh through one M7 strap, so these take dense straps up to M8
define_pdn_grid -name {labeler} -voltage_domains {CORE} -macro -cells {fakeram7_256x34 fakeregfile_128x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid {labeler} -layer {M5} -width {0.12} -spacing {0.072} -pitch {1.08} -offset {0.5}
add_pdn_stripe -grid {labeler} -layer {M6} -width {0.288} -spacing {0.096} -pitch {2.7} -offset {0.5}
add_pdn_stripe -grid {labeler} -layer {M7} -width {0.544} -spacing {0.384} -pitch {2.7} -offset {0.5}
add_pdn_connect -grid {labeler} -layers {M4 M5}
add_pdn_connect -grid {labeler} -layers {M5 M6}
add_pdn_connect -grid {labeler} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {labeler} -layers {M7 M8} -cut_pitch {0.114 0.114}
