# Layout picture

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Leave the grid's wide layers out, so that cells, macros and pins show. A routed layout
# names the layers to hide in PICTURE_HIDDEN, so that its signal wires show too.
set hidden {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9}
if {[info exists ::env(PICTURE_HIDDEN)]} { set hidden $::env(PICTURE_HIDDEN) }
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
set width 1000
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }
save_image -width $width {*}$options $::env(PICTURE_PNG)
