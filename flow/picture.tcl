# picture of the placed partition, drawn by openroad from the DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_{R,L}_1x_220121a.lef $platform/lef/fakeram*.lef] {
  read_lef $lef
}
read_def $::env(DEF)
save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.25}] $::env(IMAGE)
