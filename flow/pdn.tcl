# Stage 5: power grid
source [file dirname [info script]]/setup.tcl
open_stage 4_taps 0

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc connect_layers {grid connects} {
  foreach connect $connects {
    lassign $connect lower upper cut_pitch
    if {$cut_pitch eq ""} {
      add_pdn_connect -grid $grid -layers [list $lower $upper]
    } else {
      add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
  }
}

# Rails and straps over the core
define_pdn_grid -name core -voltage_domains CORE -pins $pdn(pin_layers)
foreach layer $pdn(rails) {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
foreach strap $pdn(straps) {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
connect_layers core $pdn(connects)

# Macros and blocks join the straps above their own pins
foreach macro_grid $pdn(macro_grids) {
  lassign $macro_grid name cells connects
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells -halo $pdn(macro_halo)
  connect_layers $name $connects
}

pdngen
save_stage 5_pdn
