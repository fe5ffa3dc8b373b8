# Power grid of a hardened partition

# M1 and M2 follow the rails, M5 and M6 straps carry the supplies, and the M6
# straps are the partition's supply pins. Every M5 strap that crosses a macro
# takes vias down to the macro's M4 supply bars.
proc partition_grid {macro_masters} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 \
    -pitch $::strap_pitch_m5 -offset $::strap_offset_m5
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 \
    -pitch $::strap_pitch_m6 -offset $::strap_offset_m6
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
    -halo [concat $::macro_halo $::macro_halo]
  add_pdn_connect -grid sram -layers {M4 M5}
  pdngen
}
