# Picture of the final layout for the README

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DEF_FILE)

# Cells, macros and signal wires. The supply meshes and their M9 pins would
# cover the rest, so they are taken out of this session's copy.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}
save_image -width 640 $::env(IMAGE_FILE)
