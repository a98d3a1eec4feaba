# Picture of the routed block, from the DEF (openroad, offscreen)

set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $build/9_route.def

# Signal layers and macros only: fill, rails and the upper straps would hide the wiring.
set options {}
foreach {control value} {
  Nets/Power false Nets/Ground false Layers/M1 false Layers/M8 false Layers/M9 false
  Layers/V7 false Layers/V8 false "Instances/Physical/Fill cell" false Misc/Instances/Names false
  Misc/Instances/Pins false
} {
  lappend options -display_option [list $control $value]
}
save_image -resolution 0.45 {*}$options $build/layout.png
