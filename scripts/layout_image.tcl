# Picture of a layout from its DEF
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The viewer runs the drawing commands once it is up, and closes after them.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  set group 0
  foreach unit {u_decode_core.u_check_array u_decode_core.u_flip_unit u_bit_store u_load_unit u_ch_ingress u_drain_unit u_bm_egress} {
    select -type Inst -name "$unit.*" -highlight $group
    incr group
  }
  save_image -width $::env(IMAGE_WIDTH) $::env(LAYOUT_IMAGE)
} false
