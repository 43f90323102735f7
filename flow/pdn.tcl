# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# met4 straps stop at every macro and its keep-out, so they stand only in the band and the
# channels. met5 straps run across the whole die, over the macros, to the west and east edges
# where the chip grid joins them.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch $::env(PDN_MET4_PITCH) -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch $::env(PDN_MET5_PITCH) -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM SUPPLY BARS
# The macros' own vertical met4 bars take vias from the met5 straps that cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MASTERS) \
  -halo "$::env(MACRO_KEEPOUT) $::env(MACRO_KEEPOUT) $::env(MACRO_KEEPOUT) $::env(MACRO_KEEPOUT)"
add_pdn_connect -grid sram -layers {met4 met5}
