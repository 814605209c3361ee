# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the kit's LEFs and the final DEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF)

# Draw cells, macros, pins and the M7 wires, without the dense lower layers and the supply grid
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5 V6 V7 M8 V8 M9} {
    lappend options [list "Layers/$layer" false]
}
lappend options [list "Nets/Power" false] [list "Nets/Ground" false]
save_image -resolution 0.3 {*}[concat {*}[lmap option $options {list -display_option $option}]] $::env(IMAGE)
puts "Layout picture in $::env(IMAGE)"
